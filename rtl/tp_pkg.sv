// ============================================================================
// tp_pkg.sv  Build parameters shared by every level
// ============================================================================

package tp_pkg;

  // Shadow-tag ways, 12 to 16
  localparam int WAYS = 16;

endpackage
