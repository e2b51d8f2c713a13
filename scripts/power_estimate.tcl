# ============================================================================
# power_estimate.tcl  Workload power of one stage database at TT
# ============================================================================

set level        $::env(POWER_LEVEL)
set out          $::env(POWER_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Typical libraries
# ----------------------------------------------------------------------------
# The memories are read from run-time copies without internal power and
# without the arcs to their outputs (power_estimate.py)
source $platform_dir/liberty_suppressions.tcl
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach lib $::env(POWER_MACRO_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------
# Every stage read here follows the tree
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc constraints/$level.sdc
if {![llength [all_clocks]]} {
  utl::error FLW 355 "constraints/$level.sdc defines no clock"
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
switch $::env(POWER_PARASITICS) {
  spef      { read_spef $::env(POWER_SPEF) }
  global    { estimate_parasitics -global_routing }
  placement { estimate_parasitics -placement }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_power -digits 4 > $out/power.rpt

# Origin of each pin's activity as the power run uses it. A pin that the
# propagation never reaches reads unknown and counts as zero activity.
set origins [dict create]
set pins [concat [get_pins -hierarchical *] [get_ports *]]
foreach pin $pins {
  dict incr origins [lindex [get_property $pin activity] 2]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set scene   [sta::cmd_scene]
set figures [open $out/figures.txt w]
foreach group {total sequential combinational clock macro pad} \
        {internal switching leakage total} [sta::design_power $scene] {
  foreach key {internal switching leakage total} {
    puts $figures [format "%s_%s_mw %.6f" $group $key [expr {[set $key] * 1e3}]]
  }
}
puts $figures "pins [llength $pins]"
dict for {origin count} $origins {
  puts $figures "origin_$origin $count"
}
close $figures

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
# Each instance takes the group that report_power gives it: memories, then
# cells whose every output is on a clock network, then registers, then the
# rest. Physical cells have no signal pins and are left out.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

set tsv [open $out/instances.tsv w]
puts $tsv "instance\tcell\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach inst [get_cells *] {
  if {![llength [get_pins -of_objects $inst]]} continue
  set name    [get_full_name $inst]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set clocked [llength $outputs]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clocked 0
    }
  }
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    set group macro
  } elseif {$clocked} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } else {
    set group combinational
  }
  set milliwatts [lmap watts [sta::instance_power $inst $scene] {expr {$watts * 1e3}}]
  puts $tsv [format "%s\t%s\t%s\t%.9f\t%.9f\t%.9f\t%.9f" $name [get_property $inst ref_name] $group {*}$milliwatts]
}
close $tsv
