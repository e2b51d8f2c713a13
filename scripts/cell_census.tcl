# ============================================================================
# cell_census.tcl  Cell counts and areas of one database
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Standard cells by threshold and by repair
# ----------------------------------------------------------------------------
# Macros, partitions and cells without a signal pin (taps) are no cells here
set cells 0
set area 0.0
set slvt 0
set hold 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "BLOCK [$inst getName] [$master getName]"
    continue
  }
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} continue

  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp $::env(CHECK_HOLD_PATTERN) [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts "CELLS $cells $area"
puts "SLVT $slvt"
puts "HOLD $hold $hold_area"
puts "DONE"
