# ============================================================================
# synth_canonicalize.tcl  Black-box parameter clean-up for tp_top
# ============================================================================

# The front end copies every parameter value onto the black-box instances,
# the top's WAYS among them, and the netlist readers of OpenROAD and OpenSTA
# reject a parameter on a cell. The partitions are synthesized with the same
# WAYS (flow/ways.mk), so the values can go. The names are read from the
# instances themselves.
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
