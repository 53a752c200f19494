# Placement reports

source flow/libraries.tcl
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl

# Estimate congestion by a global route of the signal nets. The clock nets have no tree yet, and their thousands of
# pins would hold the router for many minutes, so nets of over 1000 pins are left out of this estimate.
set_routing_layers -signal $routing_layers -clock $routing_layers
file delete $report_dir/place_congestion.rpt
tee -file $report_dir/place_route.log {
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $report_dir/place_congestion.rpt \
    -skip_large_fanout_nets 1000 -verbose
}
estimate_parasitics -global_routing

# report slack per clock at SS, ideal clocks, with scan flops, clock gates, derates and uncertainty
set timing [open $report_dir/place_timing.txt w]
puts $timing [format "%-12s %10s %12s %10s" group wns_ps tns_ps failing]
foreach group [list core_clk fab_clk rxa_clk rxb_clk tx_clk [list {path delay}]] {
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_group $group -group_path_count 100000 -endpoint_path_count 1 -corner ss] {
    set slack [get_property $path_end slack]
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  puts $timing [format "%-12s %10.1f %12.1f %10d" [string map {" " _} $group] $wns $tns $failing]
}
close $timing
tee -quiet -file $report_dir/place_paths.txt {
  report_checks -path_delay max -corner ss -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew}
}

# report size, utilization and threshold mix
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $keepout_size * $keepout_size}]
set route_log [read [open $report_dir/place_route.log]]
set overflow [lindex [regexp -inline -line {^Total\s+.*$} $route_log] 0]
set summary [open $report_dir/place_summary.txt w]
puts $summary "placed_cells $cells"
puts $summary "tap_cells $taps"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
puts $summary "route_usage_and_overflow $overflow"
puts $summary "congestion_report [expr {[file exists $report_dir/place_congestion.rpt] ? "place_congestion.rpt" : "none"}]"
close $summary
puts [read [open $report_dir/place_summary.txt]]
puts [read [open $report_dir/place_timing.txt]]

# picture of the placement, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1400 -display_option {Nets/Power false} $report_dir/place.png
