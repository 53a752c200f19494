# Global and detailed route
#
# ROUTE_PASS first:  6_1_grt.odb -> 6_2_route.odb, the layout that the timing ECO extracts and repairs
# ROUTE_PASS final:  6_4_eco.odb -> 6_5_route.odb: detailed routing of every net, inside the guides that the
#                    ECO's incremental global route kept or made, then fill; the slew ECO (final_eco.tcl) then
#                    writes 6_final.odb and .def

set route_pass [expr {[info exists ::env(ROUTE_PASS)] ? $::env(ROUTE_PASS) : "first"}]
set session_corners {ss ff}
source flow/backend_libraries.tcl
set route_input [expr {$route_pass eq "first" ? "$build_dir/6_1_grt.odb" : "$build_dir/6_4_eco.odb"}]
set route_output [expr {$route_pass eq "first" ? "$build_dir/6_2_route" : "$build_dir/6_5_route"}]
read_db $route_input
set block [ord::get_db_block]
set report_dir $report_dir/route_$route_pass
file mkdir $report_dir

# functional constraints against the built trees
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Report worst and total slack at each corner
proc report_corners {file_name} {
  set report [open $file_name w]
  puts $report [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $::session_corners {
    set values {}
    foreach side {max min} {
      set wns 0.0
      set tns 0.0
      foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path_end slack]
        set wns [expr {min($wns, $slack)}]
        set tns [expr {$tns + $slack}]
      }
      lappend values $wns $tns
    }
    puts $report [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner {*}$values]
  }
  close $report
  puts [read [open $file_name]]
}

# Route signals on M2 to M7 and the clock trunks on M6 and M7; M8 and M9 carry only the grid
set_routing_layers -signal $route_signal_layers -clock [join $trunk_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$route_pass eq "first"} {
  # global route of the repaired design
  file delete -force $report_dir/congestion.rpt
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report_dir/congestion.rpt
  estimate_parasitics -global_routing
  report_corners $report_dir/slack_grt.txt

  # Stop where congestion remains: detailed routing starts only from a global route without overflow
  set congested 0
  if {[file exists $report_dir/congestion.rpt]} {
    set congested [regexp -all -line {^violation type} [read [open $report_dir/congestion.rpt]]]
  }
  puts "Congested global-route cells: $congested"
  if {$congested} {
    error "global route left $congested congested cells, see $report_dir/congestion.rpt"
  }
} else {
  # The ECO kept every guide that it did not change: route every net inside its guides
  set unrouted 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "Nets to route: $unrouted; nets without a guide: $unguided"
  if {$unguided} {
    error "$unguided nets have no global-route guide"
  }
}

# detailed route
proc route_details {} {
  detailed_route -output_drc $::report_dir/drc.rpt -droute_end_iter 64 -verbose 1
}
route_details

# Check antennas on the routed wires, and repair and route again only where the check finds any: the kit's
# technology LEF states no antenna rules. On global routes alone the check ran past five minutes.
set antenna_nets [check_antennas -report_file $report_dir/antenna.rpt]
if {[string is integer -strict $antenna_nets] && $antenna_nets > 0} {
  repair_antennas -iterations 5
  route_details
  check_antennas -report_file $report_dir/antenna.rpt
}

# count the router's remaining violations and save the routed database
set violations 0
if {[file exists $report_dir/drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [read [open $report_dir/drc.rpt]]]
}
puts "Detailed route violations: $violations"
set summary [open $report_dir/summary.txt w]
puts $summary "drc_violations $violations"
close $summary
if {$violations} {
  write_db $route_output.failed.odb
  error "detailed route left $violations violations"
}

# the final pass fills every free site, keeping the taps
if {$route_pass eq "final"} {
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
write_db $route_output.odb
