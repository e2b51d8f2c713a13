# ============================================================================
# synth_canonicalize.tcl  Black-box parameter clean-up for tp_top
# ============================================================================

# The RTL overrides no parameter of a partition, but the front end copies
# every parameter value onto the black-box instances, and the netlist readers
# of OpenROAD and OpenSTA reject a parameter on a cell. The names are read
# from the instances themselves.
set partitions {t:tp_slice t:tp_alloc}
set names {}
foreach line [split [tee -q -s result.string dump {*}$partitions] "\n"] {
  if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name] && $name ni $names} {
    lappend names $name
  }
}
foreach name $names {
  setparam -unset $name {*}$partitions
}
