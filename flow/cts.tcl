# Clock trees

set session_corners {ss ff}
source flow/backend_libraries.tcl
source flow/clock_tree.tcl
set input_db [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$build_dir/4_place.odb"}]
read_db $input_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir/cts

# functional constraints, ideal clocks
read_mode_sdc func
source $platform_dir/setRC.tcl

# Estimate clock wires on M5: the platform's clock figure assumes 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer

# Take the macros' clock pins off their nets, so that the tree builder makes no macro tree of its own
set root_clocks {}
foreach {clock mux} $clock_domains {
  dict set root_clocks [[mux_net $mux] getName] $clock
}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [dict get $root_clocks [[$iterm getNet] getName]]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_clocks]"

# Give the clock muxes and clock gates SLVT cells of more drive: the wrappers name the weakest RVT ones, and
# the gate of the configuration registers drives some 7,700 of them
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $clock_cell_swaps $name]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $clock_cell_swaps $name]]
  }
}

# Take out the buffers that placement repair put between a clock port and its mux
foreach {clock mux} $clock_domains {
  set port_net [[$block findBTerm $clock] getNet]
  set select [[$block findInst $mux.u_cell] findITerm A1]
  set net [$select getNet]
  while {$net ne $port_net} {
    set buffer [[$net getFirstOutput] getInst]
    set net [[$buffer findITerm A] getNet]
    set removed [[$buffer findITerm Y] getNet]
    $select disconnect
    $select connect $net
    if {[llength [$removed getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $removed
      puts "Removed $clock port buffer"
    }
  }
}

# Return the point of a row nearest to a point, in database units
proc nearest_row_point {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2 * $::dbu)}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y]
    }
  }
  return [lrange $best 1 2]
}

# Move each clock mux to the row nearest its clock port, so that the port drives no long wire and each tree
# starts at the edge. core_clk and fab_clk enter in a pin channel without rows and start at its mouth.
foreach {clock mux} $clock_domains {
  lassign [box_center [[$block findBTerm $clock] getBBox]] port_x port_y
  lassign [nearest_row_point $port_x $port_y] x y
  foreach cell {u_cell u_select} {
    set inst [$block findInst $mux.$cell]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "Clock mux %s placed %.1f um from its port" $mux [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]]
}
detailed_placement -max_displacement {40 20}
puts "Clock muxes moved to their ports"

# Split each clock gate by the location of its registers, one gate per group at the group's centre, so that
# the tree reaches every gate as a leaf and gated registers land at the depth of ungated ones. A single gate
# is one sink to the tree builder, with a subtree of its own below it that put its registers 40 to 140 ps
# ahead of the rest (run B2).
proc split_sinks {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$::gate_group_diameter * $::dbu}]
  if {[llength $sinks] <= $::gate_group_size && $width + $height <= $limit} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}
set gate_clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[box_center [[$iterm getInst] getBBox]]]
    }
  }
  set index 0
  foreach group [split_sinks $sinks] {
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        set input [[$gate findITerm $pin] getNet]
        if {$input ne "NULL"} {
          [$clone findITerm $pin] connect $input
        }
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_clones
    }
    set x 0
    set y 0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    $clone setLocation {*}[nearest_row_point [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    $clone setPlacementStatus PLACED
    incr index
  }
}
detailed_placement -max_displacement {40 20}
puts "Clock gate copies added: $gate_clones"

# Leave the gated nets to their gates: each drives one group of registers, as a leaf buffer would
set gated_nets {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend gated_nets [string map {\\ {}} [[[$gate findITerm GCLK] getNet] getName]]
  }
}
set_cts_config -skip_nets $gated_nets
puts "Gated nets left to their gates: [llength $gated_nets]"

# build the trees from the clock muxes
set_dont_use $repair_dont_use
unset_dont_use $cts_buffers
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -balance_levels \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets

# Drive each mux output from a large buffer beside the mux: the mux is an RVT AND-OR cell, and the tree's
# root lies at the middle of its sinks. The tree builder skips a net that has a buffer already, so this
# follows the tree.
foreach {clock mux} $clock_domains {
  lassign [[$block findInst $mux.u_cell] getLocation] x y
  insert_buffer -buffer_cell $cts_root_buffer -net [[mux_net $mux] getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${clock}_root
}

# Give the far sinks of each core and fab tree net buffers of their own, one per group of at most twice the
# buffer distance across, with a repeater every twice that distance on the way. The builder's upper levels
# leave single nets that reach 100 to 190 um from their driver: on run R19's tree stage one such net of the
# gate tree (clkbuf_2_1_0_clk_core, 13 sinks over 183 um) put its far leaves on the west side 70 ps after
# its near ones, and the registers behind their clock gates came out the latest of the core tree.
proc bisect_sinks {sinks limit} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || $width + $height <= $limit} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect_sinks [lrange $sorted $half end] $limit]]
}
set reach [expr {$cts_buffer_distance * $dbu}]
set reach_buffer [lindex $cts_buffers end]
set reach_buffers 0
foreach clock $balanced_clocks {
  lassign [tree_nets [mux_net [dict get $clock_domains $clock]]] leaves gated trunks
  foreach net [concat $trunks $leaves] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} continue
    lassign [box_center [[$driver getInst] getBBox]] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [box_center [[$iterm getInst] getBBox]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
      }
    }
    if {![llength $far]} continue
    foreach group [bisect_sinks $far [expr {2 * $reach}]] {
      set pins {}
      set x 0
      set y 0
      foreach sink $group {
        lappend pins [lindex $sink 0]
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set stages [expr {max(1, int(ceil($distance / (2.0 * $reach))))}]

      # Place the group's buffer first, then each repeater in front of the last one, back towards the driver. A
      # lone sink takes no buffer of its own, which would only add a stage beside it.
      set loads [get_pins $pins]
      set last [expr {[llength $group] > 1 ? $stages : $stages - 1}]
      for {set stage $last} {$stage >= 1} {incr stage -1} {
        set share [expr {double($stage) / $stages}]
        lassign [nearest_row_point [expr {$driver_x + ($x - $driver_x) * $share}] \
          [expr {$driver_y + ($y - $driver_y) * $share}]] row_x row_y
        insert_buffer -buffer_cell $reach_buffer -net [$net getName] -load_pins $loads \
          -location [list [expr {$row_x / double($dbu)}] [expr {$row_y / double($dbu)}]] \
          -buffer_name clkbuf_reach_${reach_buffers}_
        set buffer [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
        set loads [get_pins [[$buffer getInst] getName]/A]
        incr reach_buffers
      }
    }
  }
}
detailed_placement -max_displacement {40 20}
puts "Tree buffers added for far sinks: $reach_buffers"

# Clock each macro from its own buffer at the row nearest its clock pin, fed from the net that feeds the
# nearest leaf buffer of its own tree ahead of any clock gate, so that the macro is clocked with the registers
# around it. A table macro's clock pin lies at its north end, some 80 um from the nearest row, and a leaf net
# of the tree would reach it with a slow edge.
set leaf_drivers {}
foreach {clock mux} $clock_domains {
  lassign [tree_nets [mux_net $mux]] leaves gated trunks
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
      dict lappend leaf_drivers $clock $driver
    }
  }
}
set index 0
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry iterm clock
  lassign [box_center [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach driver [dict get $leaf_drivers $clock] {
    lassign [box_center [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set leaf [$best getInst]
  set feed [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[nearest_row_point $pin_x $pin_y]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $iterm $clock]
  incr index
}
detailed_placement

# propagate the built trees
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# report the macro clock arrivals against the mean of their domains at SS
set means {}
foreach {clock mux} $clock_domains {
  lassign [arrival_summary [clock_sink_arrivals $clock ss]] sinks low high mean skew
  dict set means $clock $mean
}
foreach entry $macro_buffers {
  lassign $entry buffer iterm clock
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts [format "Macro clock %s at %.1f ps, mean of %s %.1f ps" $pin_name \
    [pin_clock_arrival [get_pins $pin_name] $clock ss] $clock [dict get $means $clock]]
}
report_trees $report_dir/cts/trees_initial.txt

# Move a late macro's feed up its tree, one buffer level at a time, while that brings its arrival nearer the
# domain's mean: a table macro's clock pin lies 80 um from the nearest row, so its buffer can land far from
# its leaf. The stage from feed to macro pin keeps its own delay, so the arrival moves with the feed's.
proc feed_arrival {net clock} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_macro_* [[$iterm getInst] getName]] == 0} {
      set time [pin_clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock ss]
      if {$time ne ""} {
        return $time
      }
    }
  }
  return ""
}
set moved 0
foreach entry $macro_buffers {
  lassign $entry buffer iterm clock
  set input [$buffer findITerm A]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set offset [expr {[pin_clock_arrival [get_pins $pin_name] $clock ss] - [feed_arrival [$input getNet] $clock]}]
  set target [dict get $means $clock]
  set best_net [$input getNet]
  set best_error [expr {abs([feed_arrival $best_net $clock] + $offset - $target)}]
  set net $best_net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set time [feed_arrival $net $clock]
    if {$time eq ""} break
    set error [expr {abs($time + $offset - $target)}]
    if {$error < $best_error} {
      set best_net $net
      set best_error $error
    }
  }
  if {$best_net ne [$input getNet]} {
    $input disconnect
    $input connect $best_net
    incr moved
  }
}
puts "Macro clock feeds moved up their trees: $moved"
estimate_parasitics -placement

# Pad an early macro's clock with buffers ahead of its own buffer, one a round, until it reaches its
# domain's mean within the balance tolerance
set padding 0
for {set round 0} {$round < 12} {incr round} {
  sta::worst_slack_cmd max
  set added 0
  foreach entry $macro_buffers {
    lassign $entry buffer iterm clock
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set time [pin_clock_arrival [get_pins $pin_name] $clock ss]
    if {[dict get $means $clock] - $time <= $balance_step_ps / 2} continue
    lassign [box_center [$buffer getBBox]] x y
    insert_buffer -buffer_cell $balance_buffer -net [[[$buffer findITerm A] getNet] getName] \
      -load_pins [get_pins [$buffer getName]/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_clock_pad_$padding
    incr padding
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
puts "Macro clock padding buffers: $padding"
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $macro_buffers {
  lassign $entry buffer iterm clock
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts [format "Macro clock %s at %.1f ps after balance, mean of %s %.1f ps" $pin_name \
    [pin_clock_arrival [get_pins $pin_name] $clock ss] $clock [dict get $means $clock]]
}

# Pad each early clock gate's clock input with buffers, one a round, until the mean arrival of its registers
# reaches its domain's mean within half a buffer step: the tree builder takes a gate for a sink and hangs
# its registers below it, so gated registers landed 50 to 80 ps ahead of ungated ones.
proc gate_sinks {gate} {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
set means {}
foreach {clock mux} $clock_domains {
  lassign [arrival_summary [clock_sink_arrivals $clock ss]] sinks low high mean skew
  dict set means $clock $mean
}
set gate_domains {}
foreach {clock mux} $clock_domains {
  lassign [tree_nets [mux_net $mux]] leaves gated trunks
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        dict set gate_domains $inst [list $clock [gate_sinks $inst]]
      }
    }
  }
}
set gate_padding 0
for {set round 0} {$round < 6} {incr round} {
  sta::worst_slack_cmd max
  set added 0
  dict for {gate entry} $gate_domains {
    lassign $entry clock pins
    set times {}
    foreach pin $pins {
      set time [pin_clock_arrival $pin $clock ss]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    if {[dict get $means $clock] - $mean <= $balance_step_ps / 2} continue
    set clock_pin [$gate findITerm CLK]
    lassign [box_center [$gate getBBox]] x y
    insert_buffer -buffer_cell $balance_buffer -net [[$clock_pin getNet] getName] \
      -load_pins [get_pins [$gate getName]/CLK] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name gate_clock_pad_$gate_padding
    incr gate_padding
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
puts "Clock gate padding buffers: $gate_padding"
detailed_placement
estimate_parasitics -placement
report_trees $report_dir/cts/trees_gates.txt

# Delay the root of the earlier of core_clk and fab_clk while that narrows their common spread of sink
# arrivals at SS. Matching their means alone can leave two trees of equal mean and 60 ps of skew each 108 ps
# apart together.
proc balance_state {} {
  set means {}
  foreach clock $::balanced_clocks {
    lassign [arrival_summary [clock_sink_arrivals $clock ss]] sinks low high mean skew
    dict set means $clock $mean
  }
  lassign [arrival_summary [clock_sink_arrivals $::balanced_clocks ss]] sinks low high mean skew
  lassign $::balanced_clocks first second
  puts [format "Mean arrival %s %.1f ps, %s %.1f ps, common skew %.1f ps" $first [dict get $means $first] \
    $second [dict get $means $second] $skew]
  return [list [expr {[dict get $means $first] - [dict get $means $second]}] $skew]
}
proc remove_balance_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}
set inserted {}
lassign [balance_state] difference skew
set earlier [lindex $balanced_clocks [expr {$difference < 0 ? 0 : 1}]]
set mux [dict get $clock_domains $earlier]
lassign [box_center [[$block findInst $mux.u_cell] getBBox]] x y
while {[llength $inserted] < 40} {
  set name ${earlier}_balance_[llength $inserted]
  insert_buffer -buffer_cell $balance_buffer -net [[mux_net $mux] getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name
  foreach iterm [[mux_net $mux] getITerms] {
    if {[$iterm isInputSignal] && [string match $name* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  lappend inserted $buffer
  estimate_parasitics -placement
  set previous $skew
  lassign [balance_state] difference skew
  if {$skew >= $previous} {
    remove_balance_buffer [lindex $inserted end]
    set inserted [lrange $inserted 0 end-1]
    estimate_parasitics -placement
    lassign [balance_state] difference skew
    break
  }
}
puts "Balance buffers inserted: [llength $inserted]"

# legalize the tree and write the checkpoint
detailed_placement
estimate_parasitics -placement
write_db $build_dir/5_1_cts.odb
report_trees $report_dir/cts/trees_built.txt
set summary [open $report_dir/cts/trees_summary.txt w]
puts $summary "balance_buffers [llength $inserted]"
puts $summary "macro_clock_buffers [llength $macro_buffers]"
close $summary
