# ============================================================================
# link.tcl  Top netlist linked to the kit and partition abstracts
# ============================================================================

source flow/scripts/load.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition $partition_masters {
  read_lef $view_dir/$partition.lef
}

read_verilog $build_dir/1_synth.v
link_design tp_top

write_db $build_dir/1_synth.odb
