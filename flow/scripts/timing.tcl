# ============================================================================
# timing.tcl  Slow-corner timing of a stage in one mode
# ============================================================================

source flow/scripts/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_dpl"}]
open_stage $stage
estimate_parasitics -placement

set report $build_dir/reports/$stage.$::sdc_mode.rpt
set wns  [sta::worst_slack -max]
set tns  [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 170 [format "%s %s mode %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $level $stage $::sdc_mode $wns $tns $hold]

report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
