# Utilization as the specification defines it

source flow/settings.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
puts "check: reading $check_db"
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells with taps, without fill and decap, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# over the core less the keep-out
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $keepout_size * $keepout_size}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
puts [format "check: cells %.1f um2, macros %.1f um2, core %.1f um2 less keep-out %.1f um2" $cell_area $macro_area \
  $core_area [expr {$keepout_size * $keepout_size}]]

set low [expr {$target_utilization - $utilization_tolerance}]
set high [expr {$target_utilization + $utilization_tolerance}]
set line [format "utilization %.2f%%, target %.0f%% within %.0f points" [expr {100 * $utilization}] \
  [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
if {$utilization < $low || $utilization > $high} {
  puts "check_utilization: FAIL ($line)"
  exit 1
}
puts "check_utilization: PASS ($line)"
