# Global route

set session_corners {ss ff}
source flow/backend_libraries.tcl
read_db $build_dir/5_cts.odb
set block [ord::get_db_block]
file mkdir $report_dir/route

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

# first global route
global_route -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners $report_dir/route/slack_grt_before.txt

# Repair setup against the global routes' parasitics, which are much worse than the placement estimate that
# the tree stage repaired against. Hold is repaired at the tree stage and by the ECO on the routed layout, not
# here: in run R2 hold repair at this stage ran 30 minutes and added 22 buffers. Incremental routing during repair stopped on a wrapped edge
# usage (GRT-0229, usage 65535), and a second global route in the same session kept the old routes of moved
# cells, so the routing stage routes the repaired design afresh.
set_dont_use $repair_dont_use

# Free scan_en and scan_mode for electrical repair: both modes hold them by case analysis, and repair leaves a
# net under a constant as it is, so placement's buffer trees on them went unrepaired after the clock muxes
# moved and the trees grew (run R1: 630 ps of slew at scan_en pins, 669 ps at a clock mux's select input).
# The case analysis comes back before timing repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100 -max_passes 2000
detailed_placement
global_connect
check_placement -verbose
write_db $build_dir/6_1_grt.odb
