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

# Split the wide nets of the scan_en and scan_mode buffer trees by location. Both are constants in every mode,
# so no timing repair ever looks at them, and electrical repair sizes them by the wire estimate, which reads
# their wires far lighter than the route lays them: on run R9, net29690 (a BUFx16f to 38 slot-gate SE pins of
# u_config, loads over 57 x 20 um) read 140 ps of slew at SS on the placement estimate and 283 ps on the first
# route's extraction; the ECO's electrical repair, which also sizes by the estimate, left it, and sign-off read
# 326.9 ps on the final route against the 320 ps limit. A net whose loads span over split_span_um (half the
# perimeter of their box) is cut into groups by halving the longer side of the box until a group spans at
# most split_group_span_um and has at most split_group_loads loads; each group of three loads or more gets a
# buffer at its centre and the driver keeps the rest, so no leaf net of these trees stays wide.
set split_span_um 40
set split_group_span_um 25
set split_group_loads 16
set split_buffer BUFx4f_ASAP7_75t_R
proc load_groups {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::split_group_loads && $width + $height <= $::split_group_span_um} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}
proc split_constant_nets {ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set todo {}
  foreach port $ports {
    lappend todo [$block findNet $port]
  }
  set nets {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  set split 0
  set added 0
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]]
    }
    if {[llength $loads] < 2} continue
    set groups [load_groups $loads]
    if {[llength $groups] < 2} continue
    set xs {}
    set ys {}
    foreach load $loads {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $::split_span_um} continue
    incr split
    foreach group $groups {
      if {[llength $group] < 3} continue
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lappend pins [lindex $load 0]
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      set n [llength $group]
      insert_buffer -buffer_cell $::split_buffer -load_pins [get_pins $pins] \
        -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
        -buffer_name constant_split_$added -net_name constant_split_net_$added
      incr added
    }
  }
  puts "GRT: [llength $nets] nets in the trees of $ports, $split of them split by location, $added buffers"
  if {![llength $nets] || [llength $nets] < [llength $ports]} {
    error "split_constant_nets found no tree below $ports"
  }
}

# Free scan_en and scan_mode for electrical repair: both modes hold them by case analysis, and repair leaves a
# net under a constant as it is, so placement's buffer trees on them went unrepaired after the clock muxes
# moved and the trees grew (run R1: 630 ps of slew at scan_en pins, 669 ps at a clock mux's select input).
# The case analysis comes back before timing repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_design
split_constant_nets {scan_en scan_mode}
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100 -max_passes 2000
detailed_placement
global_connect
check_placement -verbose
write_db $build_dir/6_1_grt.odb
