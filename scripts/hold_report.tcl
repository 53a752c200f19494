# Hold report for the hand-off

# Load one corner a session: with several corners loaded, the fast corner can take the slow corner's delays.
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set check_mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set session_corners [list $check_corner]
source scripts/load_final.tcl
set report_file [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : \
  "$report_dir/handoff/hold_${check_corner}_$check_mode.rpt"}]

# find the worst hold slack
puts "hold_report: timing hold at $check_corner in $check_mode"
set worst_paths [find_timing_paths -path_delay min -scenes $check_corner]
if {![llength $worst_paths]} {
  error "hold_report: no hold check at $check_corner in $check_mode"
}
set worst [tcl::mathfunc::min {*}[lmap path $worst_paths {get_property $path slack}]]

# list each endpoint under the margin once, at its worst slack
set margin_ps 10
set close {}
foreach path [find_timing_paths -path_delay min -scenes $check_corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin_ps] {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  if {$slack < $margin_ps && (![dict exists $close $endpoint] || $slack < [dict get $close $endpoint])} {
    dict set close $endpoint $slack
  }
}
set close_endpoints [lsort -real -index 1 [lmap {endpoint slack} $close {list $endpoint $slack}]]
puts "hold_report: [llength $close_endpoints] endpoints under $margin_ps ps"

# count the hold buffers, named hold<N> by repair and hold_mend_<mode>_<N> by the ECO, as check_hold.tcl does
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold([0-9]+|_mend_(func|shift)_[0-9]+)$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set share_pct [expr {100 * $hold_area / $cell_area}]
set limit_pct [expr {100 * $hold_buffer_share_limit}]
puts [format "hold_report: %d hold buffers, %.2f%% of cell area" $hold_count $share_pct]

# write the report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Hold, $design_top, corner $check_corner, mode $check_mode"
puts $report "database $check_db"
puts $report "parasitics $spef_dir/${design_top}_$check_corner.spef"
puts $report "constraints $mode_sdc($check_mode)"
puts $report ""
puts $report [format "worst hold slack: %.1f ps" $worst]
puts $report ""
puts $report "endpoints under $margin_ps ps of hold margin: [llength $close_endpoints]"
set width [tcl::mathfunc::max 8 {*}[lmap row $close_endpoints {string length [lindex $row 0]}]]
puts $report [format "%-*s %10s" $width endpoint "slack (ps)"]
foreach row $close_endpoints {
  puts $report [format "%-*s %10.1f" $width {*}$row]
}
puts $report ""
puts $report "hold buffers: $hold_count"
puts $report [format "hold buffer area: %.1f um2" $hold_area]
puts $report [format "standard-cell area: %.1f um2" $cell_area]
puts $report [format "hold buffer share: %.2f%% (limit %.0f%%, %s)" $share_pct $limit_pct \
  [expr {$share_pct <= $limit_pct ? "within" : "over"}]]
close $report
puts "hold_report: wrote $report_file"
