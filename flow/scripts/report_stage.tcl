# ============================================================================
# report_stage.tcl - cell counts, utilization and slack of one stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if { [lindex [split $stage _] 0] >= 3 } {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# cells by kind
set counts [dict create cells 0 flops 0 slvt 0 taps 0 macros 0 buffers 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    dict incr counts macros
    set macro_area [expr { $macro_area + $area }]
  } elseif { [string match TAPCELL* $name] } {
    dict incr counts taps
    set cell_area [expr { $cell_area + $area }]
  } elseif { ![string match FILL* $name] && ![string match DECAP* $name] } {
    dict incr counts cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_SL $name] } { dict incr counts slvt }
    if { [regexp {^(SDF|DFF)} $name] } { dict incr counts flops }
    if { [regexp {^(BUF|HB)} $name] } { dict incr counts buffers }
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]

puts [format "stage            %s" $stage]
puts [format "core             %.3f x %.3f um" [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
puts [format "cells            %d (flops %d, buffers %d, taps %d, macros %d)" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros]]
puts [format "slvt share       %.1f%%" [expr { 100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells]) }]]
puts [format "cell area        %.0f um2 (taps included)" $cell_area]
puts [format "macro area       %.0f um2" $macro_area]
puts [format "utilization      %.1f%%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# slack
# Setup binds at the slow corner and hold at the fast one.
report_worst_slack -max -digits 1
report_tns -max -digits 0
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
