# ============================================================================
# pdn.tcl  Partition power grid on M1 to M5
# ============================================================================

source flow/scripts/load.tcl
open_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap offset
# ----------------------------------------------------------------------------
# A strap that ends partly over a macro's M4 supply straps gets no via there.
# The offset (the first strap's centre) is chosen on the track grid so that
# every strap either crosses a macro's supply straps whole or misses them.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_left  [[$block getCoreArea] xMin]
set strap_width   0.12
set strap_spacing 0.072
set pitch      [expr {round($strap_pitch * $dbu)}]
set width      [expr {round($strap_width * $dbu)}]
set second     [expr {round(($strap_width + $strap_spacing) * $dbu)}]
set strap      [list 0 $width $second [expr {$second + $width}]]
set supply_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend supply_ends [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
    }
  }
}

set strap_offset {}
for {set offset 0} {$offset < $pitch} {incr offset 48} {
  set grazed 0
  foreach end $supply_ends {
    set position [expr {($end - $core_left - $offset + $width / 2) % $pitch}]
    if {($position > [lindex $strap 0] && $position < [lindex $strap 1]) ||
        ($position > [lindex $strap 2] && $position < [lindex $strap 3])} {
      set grazed 1
    }
  }
  if {!$grazed && ($strap_offset eq {} ||
                   abs($offset - $pitch / 2) < abs($strap_offset - $pitch / 2))} {
    set strap_offset $offset
  }
}
if {$strap_offset eq {}} {
  utl::error FLW 160 "no strap offset clears the macros' supply straps"
}
utl::info FLW 161 "M5 strap offset [expr {double($strap_offset) / $dbu}] um"

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# The M5 straps are the partition's supply pins, which the top's grid joins
# from M6
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {double($strap_offset) / $dbu}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro's M4 straps join the M5 straps that pass over it
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 3_pdn
