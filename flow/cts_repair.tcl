# Repair after the clock trees

# One session a mode, at SS and FF: func repairs setup and hold on 5_1_cts.odb, then shift balances the scan
# clock and repairs hold on the result, so that hold repair sees both modes.
set repair_mode [expr {[info exists ::env(REPAIR_MODE)] ? $::env(REPAIR_MODE) : "func"}]
set session_corners {ss ff}
source flow/backend_libraries.tcl
source flow/clock_tree.tcl
set input_db [expr {$repair_mode eq "func" ? "$build_dir/5_1_cts.odb" : "$build_dir/5_2_cts.odb"}]
set output_db [expr {$repair_mode eq "func" ? "$build_dir/5_2_cts.odb" : "$build_dir/5_cts.odb"}]
read_db $input_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir/cts

# the mode's constraints against the built trees: port delays now refer to the mean arrival
set ::clock_tree_built 1
read_mode_sdc $repair_mode
set_propagated_clock [all_clocks]
if {$repair_mode eq "shift"} {
  # OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, so with scan_en at 1 every gated
  # register is untimed here while sign-off times it (run R1: shift hold -82.9 ps at SS in sign-off, no path in
  # the flow). Free scan_en in this session: the gates then pass scan_clk, the balance below sees the gated
  # sinks, and hold repair sees their D and SI paths.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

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

# Return the register and macro clock pins below a clock mux, by the tree's nets
proc tree_sinks {mux} {
  set pins {}
  lassign [tree_nets [mux_net $mux]] leaves gated trunks
  foreach net [concat $leaves $gated] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_tree_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Return the mean scan_clk arrival at SS below each clock mux
proc shift_means {} {
  sta::worst_slack_cmd max
  set means {}
  dict for {mux pins} $::domain_pins {
    set times {}
    foreach pin $pins {
      set time [pin_clock_arrival $pin scan_clk ss]
      if {$time ne ""} {
        lappend times $time
      }
    }
    dict set means $mux [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }
  return $means
}

# Delay scan_clk ahead of each clock mux until every tree's mean sink arrival at SS agrees in shift mode:
# shift chains cross domains, and each tree keeps its own insertion delay behind scan_clk. The delay sits on
# the mux's scan input only, so the functional clocks are unchanged. Each round adds the buffers that the
# largest step of one buffer leaves short of the latest tree, so no tree overshoots.
set shift_buffers 0
if {$repair_mode eq "shift"} {
  # Buffer the scan clock's long wires from its port to the clock muxes first, so that the balance counts
  # them: no other repair sees them, as scan_clk is parked by case analysis in func and is a clock in shift
  # (run R2: 640 ps of slew at the first balance buffers; on run R2's tree database, after its balance, it
  # inserted 9 buffers in 4 nets and cleared those pins)
  repair_clock_nets
  estimate_parasitics -placement
  set domain_pins {}
  foreach {clock mux} $clock_domains {
    dict set domain_pins $mux [tree_sinks $mux]
  }
  for {set round 0} {$round < 5} {incr round} {
    set means [shift_means]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {mux mean} $means {
      set count [expr {int(($latest - $mean) / $balance_step_ps)}]
      if {$latest - $mean <= $balance_tolerance_ps || $count < 1} continue
      lassign [box_center [[$block findInst $mux.u_cell] getBBox]] x y
      for {set index 0} {$index < $count} {incr index} {
        set scan_input [[$block findInst $mux.u_cell] findITerm B1]
        insert_buffer -buffer_cell $balance_buffer -net [[$scan_input getNet] getName] \
          -load_pins [get_pins $mux.u_cell/B1] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name scan_clk_balance_$shift_buffers
        incr shift_buffers
        incr added
      }
    }
    if {!$added} break
    estimate_parasitics -placement
  }
  dict for {mux mean} [shift_means] {
    puts [format "Shift mean arrival below %s: %.1f ps" $mux $mean]
  }
  puts "Scan clock balance buffers: $shift_buffers"
  detailed_placement
  estimate_parasitics -placement
}
report_corners $report_dir/cts/slack_${repair_mode}_before.txt

# Repair setup (functional mode), then hold, at SS and FF
set_dont_use $repair_dont_use
if {$repair_mode eq "func"} {
  repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100 -max_passes 2000
}
repair_timing -hold -hold_margin $cts_hold_margin_ps -setup_margin $cts_setup_margin_ps

# count the hold buffers, which repair names hold<N>, against the cell area
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Hold buffers: %d, %.1f um2 of %.1f um2 (%.2f%%, limit %.0f%%)" $hold_count $hold_area $cell_area \
  [expr {100 * $hold_area / $cell_area}] [expr {100 * $hold_buffer_share_limit}]]

# legalize and check
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Put the trunk nets on M6 and M7 at double width and spacing; the router keeps leaf nets on the signal layers
if {$repair_mode eq "shift"} {
  set trunk_rule clock_trunk
  set widths {}
  set spacings {}
  foreach layer_name $trunk_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend widths $layer_name:[expr {2 * [$layer getWidth] / double($dbu)}]
    lappend spacings $layer_name:[expr {2 * [$layer getSpacing] / double($dbu)}]
  }
  create_ndr -name $trunk_rule -width $widths -spacing $spacings
  set trunk_count 0
  foreach {clock mux} $clock_domains {
    lassign [tree_nets [mux_net $mux]] leaves gated trunks
    foreach net [concat $leaves $gated $trunks] {
      $net setSigType CLOCK
    }
    foreach net $trunks {
      assign_ndr -ndr $trunk_rule -net [$net getName]
      incr trunk_count
    }
  }
  puts "Trunk nets under $trunk_rule: $trunk_count"
}

# write the checkpoint and its reports
estimate_parasitics -placement
write_db $output_db
report_corners $report_dir/cts/slack_$repair_mode.txt
if {$repair_mode eq "func"} {
  report_trees $report_dir/cts/trees.txt
}
set summary [open $report_dir/cts/summary_$repair_mode.txt w]
puts $summary "scan_clock_balance_buffers $shift_buffers"
puts $summary "hold_buffers $hold_count"
puts $summary [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "hold_buffer_share_pct %.2f" [expr {100 * $hold_area / $cell_area}]]
close $summary
