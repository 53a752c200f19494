# Hold in one mode at every corner, and the hold-buffer share of cell area

set check_mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
source scripts/load_final.tcl
set hold_dir $report_dir/hold
file mkdir $hold_dir

# write a hold report for each corner
set failures 0
foreach corner $session_corners {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  set worst [lindex [lsort -real [concat 0 [lmap path $paths {get_property $path slack}]]] 0]
  set report [open $hold_dir/${corner}_$check_mode.rpt w]
  puts $report "corner $corner mode $check_mode: worst hold slack $worst ps, [llength $paths] failing endpoints"
  close $report
  report_checks -path_delay min -scenes $corner -group_path_count 20 -fields {slew cap} -digits 1 \
    >> $hold_dir/${corner}_$check_mode.rpt
  puts [format "check: %-3s %-5s worst hold slack %8.1f ps, %d failing endpoints" $corner $check_mode $worst \
    [llength $paths]]
  if {[llength $paths]} {
    incr failures
  }
}

# count the hold buffers against the cell area without fill and decap: repair names its buffers hold<N>, and
# the ECO names the buffers that it puts in front of hold endpoints hold_mend_<mode>_<N> (flow/eco.tcl)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold([0-9]+|_mend_(func|shift)_[0-9]+)$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set share [expr {$hold_area / $cell_area}]
set summary [open $hold_dir/summary_$check_mode.txt w]
puts $summary "hold_buffers $hold_count"
puts $summary [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "hold_buffer_share_pct %.2f" [expr {100 * $share}]]
close $summary
puts [format "check: %d hold buffers, %.1f of %.1f um2 (%.2f%%)" $hold_count $hold_area $cell_area [expr {100 * $share}]]
if {$share > $hold_buffer_share_limit} {
  incr failures
}

if {$failures} {
  puts "check_hold: FAIL ($check_mode: hold misses at $failures corners or hold buffers over [expr {100 * $hold_buffer_share_limit}]% of cell area)"
  exit 1
}
puts "check_hold: PASS ($check_mode: hold met at every corner, hold buffers [format %.2f [expr {100 * $share}]]% of cell area)"
