// ============================================================================
// tp_slice_hash.sv  H3 hash of a page address
// ============================================================================

module tp_slice_hash (
  input  logic [43:0] page,
  output logic [5:0]  hash,
  output logic [11:0] tag,
  output logic [7:0]  select
);

  function automatic logic [43:0] mask(input int index);
    case (index)
      0:       mask = 44'h176a838bb89;
      1:       mask = 44'h766db4055c9;
      2:       mask = 44'hbcd4b083882;
      3:       mask = 44'h214491e56fc;
      4:       mask = 44'h2ddf4b4c539;
      5:       mask = 44'h57cc304de1c;
      6:       mask = 44'hee29f1cb787;
      7:       mask = 44'h90946ccf7cd;
      8:       mask = 44'h94f0be2e629;
      9:       mask = 44'hbae0f64f94c;
      10:      mask = 44'hd10bbe1af86;
      11:      mask = 44'h6a768e9d42f;
      12:      mask = 44'hf48c7c56b3d;
      13:      mask = 44'h441817ef3f4;
      14:      mask = 44'h8adbd92a3cb;
      15:      mask = 44'hdb5da9a5e99;
      16:      mask = 44'h64bfe255e98;
      17:      mask = 44'h8e1b625f829;
      18:      mask = 44'hd76071f4aab;
      19:      mask = 44'h9ddde3128ca;
      20:      mask = 44'haa127249af7;
      21:      mask = 44'hecbc9032c6f;
      22:      mask = 44'h5662b539fdd;
      23:      mask = 44'he236b5a7563;
      24:      mask = 44'hf0b7b689b16;
      25:      mask = 44'h9bf4c9e0841;
      default: mask = 44'h0;
    endcase
  endfunction

  logic [25:0] parity;

  always_comb begin
    for (int i = 0; i < 26; i++) begin
      parity[i] = ^(page & mask(i));
    end
  end

  assign hash   = parity[5:0];
  assign select = parity[25:18];

  // Tag 12'hFFF marks an empty way
  assign tag = (parity[17:6] == 12'hFFF) ? 12'hFFE : parity[17:6];

endmodule
