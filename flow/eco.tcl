# Timing ECO on the routed database

# One session a mode, at SS and FF, on the parasitics extracted from the routed database:
#   func:  6_2_route.odb -> 6_3_eco.odb   extraction; setup by size and flavour on the extraction alone; clock
#                                         slew; electrical repair (scan_en and scan_mode freed); hold
#   shift: 6_3_eco.odb   -> 6_4_eco.odb   hold, on the func session's extraction; every signal wire removed
# Each session keeps the first route's global-route guides and routes only the changed nets globally, inside
# global_route -start_incremental and -end_incremental, so that the routing stage lays the wires again inside
# the same guides and the parasitics that the ECO repaired against change little (run R2, whose second pass
# routed globally afresh, lost 103 ps of setup between the ECO's estimate and sign-off). The routing stage
# routes every wire anew: detailed routing with the untouched nets' wires kept failed three times: on run R1's
# layout (14,928 nets whose kept wires left their new guides: "checkConnectivity break", "pin not visited"),
# on run R2's with the guides kept as well (over 3 million violations at half of the first pass), and on run
# R12's (run E8: 29,873 of 141,458 nets to route, 4,605,895 violations at the end of the first pass,
# then "checkConnectivity break, net scan_clk" and a crash).
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set session_corners {ss ff}
source flow/backend_libraries.tcl
source flow/clock_tree.tcl
# Hold margin at SS and FF: sign-off also checks TT, which this session does not load, and the routing pass
# after the ECO lays every wire anew (run R3 lost 19 ps at FF on u_config's header registers with 10 ps; in
# run R6, with 15 ps, 60 endpoints ended under 10 ps at FF)
set eco_hold_margin_ps 20
# Hold margin at endpoints whose clock passes a clock net that the func session split, whose wire is a
# placement estimate in both sessions. On run R7's final database (run E5), with the ECO's nets put back to
# their placement estimates, the 20 endpoints at FF that read 14 to 23.5 ps more hold slack than on the final
# extraction all sat behind such nets (u_config's header and rule-slot registers behind their gates): the
# final route gave those clock nets more resistance than the estimate's M5 wire, and with 20 ps they ended
# 3.5 to 8 ps above zero at sign-off. A margin of 30 ps at every endpoint instead found 26,534 endpoints
# under it, against 9,865 at 20 ps, and took the hold buffers from 19,848 to 41,000 (over the 10% limit).
set eco_hold_clock_estimate_margin_ps 35
# Hold margin at the first register of each scan chain. Its SI path runs from the port through hold buffers
# and the port's buffer over about 100 um of wire to the chain head, nets that this session times by their
# placement estimate, and the final route made them faster: on run R9 scan_in[8] to u_jam_ba.abts_queue[2][51]
# SI at FF read +23.7 ps on the shift session's closing parasitics and -1.4 ps on the final extraction (the
# data 24.1 ps earlier, mostly the two long nets; sign-off -6.0 ps); on run R7 the same path read +59.0 and
# +21.3 ps in one session (run E5), 37.7 ps apart. 16 endpoints take the margin, so it costs a few buffers.
set eco_hold_scan_head_margin_ps 50
# Setup margin: routing the ECO's netlist again inside the kept guides left 245 endpoints below zero on run
# R2's layout (run E1, 19 ps on average), and run R3 lost 86 ps or more on the context engine's loop with 20 ps
set eco_setup_margin_ps 40
# Setup margin that hold repair keeps. A net that the repair makes or splits has no extracted parasitics in
# this session, so its wire counts as zero: in run R4 hold repair at a setup margin of 0 put eight buffers on
# the evt_tready input's path, which then missed setup by 37.9 ps at sign-off.
set eco_hold_setup_margin_ps 20
# Clock slew at SS above which a clock net is split in two (sign-off's limit is 60 ps at TT)
set eco_clock_slew_split_ps 60
# Slew and load margins of the electrical repair, in percent: run R3's final route put 71 pins up to 387 ps
# over the 320 ps limit at SS, mostly inputs of repair buffers on long nets
set eco_electrical_margin 20
# Capacitance scale of the SS signal wire for the electrical repair of the nets timed by their placement
# estimate (the repair's second pass). Over the 1,266 nets that run R16's
# second pass estimated, the final extraction's capacitance was 1.17 times the estimate at the median, 1.92
# times at the 90th and 3.46 times at the 99th percentile; over the 509 of them estimated above 10 fF, where
# the wire sets the slew, 1.29, 1.90 and 2.42 times. The two nets that broke the slew limit at R16's sign-off
# read 2.24 times (net18719, 14.0 fF estimated, 31.5 fF laid: 362.2 ps at SS) and 2.48 times (net18420,
# whose repeater legalization then moved 26.1 um). Run R15's 26,764 estimated nets, mostly short, put the
# 99th percentile at 1.73. A third pass on the same scale after legalization (run R17's first try, commit
# 59c1529) found 92 violators among 27,257 estimated nets and put 189 repeaters on them; legalization moved 25
# of those 19 to 76 um off the macros that their nets cross, and the closing view read -156.8 ps of setup at
# SS on a path to u_context.u_way0_bank1's addr_in[7] through them (R16: -29.1 ps), so it is not run.
set eco_estimate_cap_scale 2.5
# Set one corner's signal wire to a layer's resistance and its capacitance times a scale, as set_wire_rc
# -layer does with the scale at 1
proc scale_signal_wire {corner layer_name scale} {
  array set keys [list -corner $corner]
  set scene [sta::parse_scene_or_null keys]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set resistance [est::layer_resistance $layer $scene]
  set capacitance [expr {[est::layer_capacitance $layer $scene] * $scale}]
  est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
  est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
}
set eco_input [expr {$eco_mode eq "func" ? "$build_dir/6_2_route.odb" : "$build_dir/6_3_eco.odb"}]
set eco_output [expr {$eco_mode eq "func" ? "$build_dir/6_3_eco" : "$build_dir/6_4_eco"}]
read_db $eco_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir/eco

# Extract the routed wires with the kit's rules file, as the views do; the same RC serves both corners.
set spef_file $report_dir/eco/routed.spef
if {$eco_mode eq "func"} {
  file delete -force {*}[glob -nocomplain $report_dir/eco/merged_*.spef $report_dir/eco/estimate_*.spef \
    $report_dir/eco/refooted_*.spef $report_dir/eco/repaired_*.spef $report_dir/eco/balanced_*.spef \
    $report_dir/eco/balance_estimate_*.spef $report_dir/eco/*_end_*.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file
}
# The shift session reads the func session's extraction, with the nets that the func session made or changed
# timed by their placement estimate
if {$eco_mode eq "shift"} {
  set spef_file $report_dir/eco/func_end_%C.spef
}
# The setup repair below reads the extraction alone. The estimate that the later repairs need comes after it.
# Nets that the repairs make are estimated with the wire of M2, the most resistive signal layer (1.43 times
# the platform's signal resistance per micron, 1.06 times its capacitance): on run R6's first route, over 293
# sampled nets of 2 to 8 pins and over 40 um, the extracted wire was 1.10 times the placement estimate at the
# median and 1.56 times at the 90th percentile, and the one net that broke the slew limit at sign-off (375 ps
# at six loads of an electrical-repair buffer, 111 um apart) carried 38.1 fF of wire.
# M2 is the pessimistic side for setup and slew, which SS judges, and the optimistic side for hold, which FF
# judges: on run R7's final database (run E5) the shift-mode path from scan_in[8] through two hold buffers and
# the port buffer, whose nets run about 100 um from the port to the chain's first register, read 22.7 ps at FF
# with the ECO's nets estimated on M2 and -12.3 ps on the final extraction (sign-off -13.6 ps). With the
# platform's signal wire it read 1.9 ps, and over 8,691 func endpoints under 40 ps the estimate was above the
# extraction by more than 0.5 ps at 620 endpoints, against 1,007 with M2. So SS estimates signal nets on M2,
# and FF keeps the platform's signal wire.
# Clock nets are estimated with the wire of the layer that the tree stage built the trees against.
source $platform_dir/setRC.tcl
set_wire_rc -corner ss -signal -layer M2
set_wire_rc -clock -layer $clock_wire_layer
proc read_extraction {} {
  foreach corner $::session_corners {
    read_spef -corner $corner [string map [list %C $corner] $::spef_file]
  }
}
# Estimate every net from its placement, then read the extraction over it. The estimate stays with the repair,
# so each net that the repair makes or changes gets a placement estimate; with the extraction alone such a net
# had no wire at all. In run R4 the electrical repair hung BUFx2 cells on 95 to 129 um nets that it took for
# bare, and 84 pins of them and their like missed the 320 ps slew limit at sign-off. On R4's first route the
# estimate gave the repair's new nets 12 to 20 fF of wire, and left 14 pins over the limit against 40 (the
# tie-high net's 8 aside).
proc estimate_and_read_extraction {} {
  estimate_parasitics -placement
  read_extraction
}
if {$eco_mode eq "func"} {
  read_extraction
} else {
  estimate_and_read_extraction
}
set ::clock_tree_built 1
read_mode_sdc $eco_mode
set_propagated_clock [all_clocks]
if {$eco_mode eq "shift"} {
  # OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, so with scan_en at 1 every gated
  # register is untimed here while sign-off times it (run R1: shift hold -82.9 ps at SS in sign-off, no path
  # here). Free scan_en in this session: the gates then pass scan_clk, and both the D and SI paths are timed.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Report worst slack and failing endpoints at each corner
proc report_corners {file_name} {
  set report [open $file_name w]
  puts $report [format "%-6s %10s %8s %10s %8s" corner setup_wns failing hold_wns failing]
  foreach corner $::session_corners {
    set values {}
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]
      set wns 0.0
      foreach path_end $paths {
        set wns [expr {min($wns, [get_property $path_end slack])}]
      }
      lappend values $wns [llength $paths]
    }
    puts $report [format "%-6s %10.1f %8d %10.1f %8d" $corner {*}$values]
  }
  close $report
  puts [read [open $file_name]]
}
report_corners $report_dir/eco/slack_${eco_mode}_before.txt
tee -quiet -file $report_dir/eco/electrical_${eco_mode}_before.txt {report_check_types -max_slew -max_capacitance -violators}

# Record every instance, its master and place, and every net's pins, to find what the repair touched
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# The signal nets of two pins or more on the cells that the repair gave a master of another width, or that
# moved. Such a cell moves when the changes are legalized, its pins leave the global-route cells that its nets'
# guides cover, and the incremental global route guides those nets anew, on whatever layers it finds free. On
# run R12 the setup repair took place14314 from BUFx5 to BUFx12f and place13769 from BUFx6f to BUFx12f; both
# moved by one or two rows, and the incremental global route moved their input nets from a 66 um trunk on M6 to
# M2, M3 and M4. The ECO timed both nets with their first-route extraction (188 and 234 ps at the far pins at
# SS), and the final route, inside the new guides, gave them twice the resistance and 40% more capacitance:
# 476 and 409 ps, over the 320 ps limit (R12's sign-off). These nets are timed by their placement estimate,
# on M2 at SS, as the nets that the repair makes are.
proc refooted_nets {} {
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before_insts $name]} continue
    lassign [dict get $::before_insts $name] master_name location
    set before_master [[ord::get_db] findMaster $master_name]
    if {[[$inst getMaster] getWidth] == [$before_master getWidth] && [$inst getLocation] eq $location} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      dict set names [$net getName] 1
    }
  }
  return [dict keys $names]
}

# The nets that the session times by their placement estimate: every signal net that the repairs made or gave
# other pins, and the nets of cells of another width or place (refooted_nets)
proc estimated_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]} {
      dict set names $name 1
    }
  }
  foreach name [refooted_nets] {
    dict set names $name 1
  }
  return [dict keys $names]
}

# Keep the first route's guides: the global router starts from them, and routes only the nets that change
set_routing_layers -signal $route_signal_layers -clock [join $trunk_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $guides]
}
set before_guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_guides [$net getName] [net_guides $net]
}
global_route -start_incremental

# Repair with the routing's cells
remove_fillers
set_dont_use $repair_dont_use

# Balance the core and fab trees again on the first route's extraction. The tree stage balances them on a
# placement estimate that takes every clock wire for M5, and the router lays them otherwise: on run R15 the
# core and fab skew went from 101.2 ps at SS after the tree stage to 173.6 ps on the first route's extraction
# (the rest of the ECO and the final route then moved it to 167.4 ps at sign-off), while the spread between
# the 1st and 99th percentile stayed at 86 ps. The ends moved: four table macros' clocks came 40 to 60 ps
# earlier (clknet_macro_3, 81 um on M6: 1.07 kOhm extracted, 3.8 kOhm in the placement estimate that this session writes), and the 67 registers behind
# one fab branch 47 ps later (net28534, 119 um between two pins: 32.7 fF routed against 20.4 fF estimated,
# its guides running 40 um past both ends). Two mends, each on the extraction and judged by the common skew:
#   1. a domain whose root carries the tree stage's balance buffers loses them from the root's end while the
#      common skew that the removal predicts (each removed buffer's measured delay off every sink of the
#      domain) falls by more than the balance tolerance;
#   2. a buffer-driven clock net whose latest sink lies more than the balance tolerance below the group's 1st
#      percentile (after mend 1's shift) is delayed: by balance buffers in front of its driver, one a step,
#      where the driver alone takes a short feed; otherwise by a slower flavour of the driver, which keeps its
#      footprint and both nets' extraction (a pad there would put a trunk net's pins, and with them every
#      sink below it, on the placement estimate).
# The nets whose pins change (the root's net, each pad's nets) are timed by their placement estimate from here
# on, as a split clock net's are. Their sinks do not take the split nets' hold margin: each of these nets
# spans a few microns (a pad sits at its driver, and the root's net runs from the mux to the next buffer),
# where the estimate's error is a fraction of a picosecond. On R15's first route the margin on the sinks below
# the fab root's net put 6,885 endpoints between 20 and 35 ps of hold slack into the ECO's last hold mend
# (2,941 on R15), whose 8,584 buffers then failed to legalize (DPL-0036).
set balance_nets {}
# Each register and macro clock pin of some clocks, by the name that clock_sink_arrivals gives it (a name with
# brackets is no pattern for get_pins)
proc clock_sink_pins {clock_names} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_names]] {
    dict set pins [get_full_name $pin] $pin
  }
  return $pins
}
proc balance_clock_trees {} {
  set block [ord::get_db_block]
  set report [open $::report_dir/eco/clock_balance.txt w]
  set pin_objects [clock_sink_pins $::balanced_clocks]
  set arrivals [clock_sink_arrivals $::balanced_clocks ss]
  lassign [arrival_summary $arrivals] sinks low high mean skew
  puts $report [format "extraction: %d sinks, first %.1f, last %.1f, skew %.1f ps at SS" $sinks $low $high $skew]

  # 1. the root balance buffers of each domain, from the root's end
  set shifted $arrivals
  foreach clock $::balanced_clocks {
    set mux [dict get $::clock_domains $clock]
    set chain {}
    set net [mux_net $mux]
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ${clock}_balance_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      lappend chain $next
      set net [[$next findITerm Y] getNet]
    }
    if {![llength $chain]} continue
    set own [dict keys [clock_sink_arrivals $clock ss]]
    # a buffer's delay: from its input to the input that it drives
    set delays {}
    foreach buffer $chain {
      set input_time [pin_clock_arrival [get_pins [$buffer getName]/A] $clock ss]
      set load ""
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
        }
      }
      lappend delays [expr {[pin_clock_arrival [get_pins [$load getName]/A] $clock ss] - $input_time}]
    }
    set best 0
    set best_skew [lindex [arrival_summary $shifted] 4]
    set shift 0.0
    for {set count 1} {$count <= [llength $chain]} {incr count} {
      set shift [expr {$shift + [lindex $delays end-[expr {$count - 1}]]}]
      set trial $shifted
      foreach pin_name $own {
        dict set trial $pin_name [expr {[dict get $shifted $pin_name] - $shift}]
      }
      set trial_skew [lindex [arrival_summary $trial] 4]
      if {$trial_skew < $best_skew - $::balance_tolerance_ps} {
        set best $count
        set best_skew $trial_skew
        set best_shift $shift
      }
    }
    puts $report [format "%s: %d root balance buffers, delays %s ps; %d removed" $clock [llength $chain] \
      [join [lmap delay $delays {format %.1f $delay}] " "] $best]
    if {!$best} continue
    foreach pin_name $own {
      dict set shifted $pin_name [expr {[dict get $shifted $pin_name] - $best_shift}]
    }
    foreach buffer [lrange $chain end-[expr {$best - 1}] end] {
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm Y] getNet]
      set loads {}
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $buffer
      foreach iterm $loads {
        $iterm connect $input_net
      }
      odb::dbNet_destroy $output_net
      lappend ::balance_nets [$input_net getName]
    }
  }

  # 2. early nets
  set times [lsort -real [dict values $shifted]]
  set early_limit [lindex $times [expr {int(0.01 * ([llength $times] - 1))}]]
  set latest_on {}
  dict for {pin_name time} $shifted {
    set net [get_nets -of_objects [dict get $pin_objects $pin_name]]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set key [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $latest_on $key] || [lindex [dict get $latest_on $key] 0] < $time} {
      dict set latest_on $key [list $time $pin_name]
    }
  }
  set pads 0
  dict for {name latest} $latest_on {
    lassign $latest time sink
    set driver [$block findInst $name]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set deficit [expr {$early_limit - $time}]
    if {$deficit <= $::balance_tolerance_ps} continue
    # the feed: pads go in front of a driver whose input net it has alone, from a driver within 10 um (a pad
    # of the tree stage); a shared or long feed is a trunk whose extraction stays, so the driver takes a
    # slower flavour of its own footprint instead, and its nets keep their extraction
    set feed [[$driver findITerm A] getNet]
    set loads 0
    set feed_driver NULL
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set feed_driver [$iterm getInst]
      }
    }
    set near 0
    if {$feed_driver ne "NULL"} {
      lassign [box_center [$driver getBBox]] x y
      lassign [box_center [$feed_driver getBBox]] fx fy
      set near [expr {abs($x - $fx) + abs($y - $fy) < 10 * $::dbu}]
    }
    set count [expr {int($deficit / $::balance_step_ps + 0.5)}]
    if {$loads == 1 && $near && $count >= 1} {
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $::balance_buffer -net [[[$driver findITerm A] getNet] getName] \
          -load_pins [get_pins $name/A] -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
          -buffer_name eco_clock_pad_$pads
        incr pads
      }
      lappend ::balance_nets [$feed getName]
      puts $report [format "%s: latest sink %.1f ps, 1st percentile %.1f ps: %d pads" $name $time $early_limit $count]
      continue
    }
    # the slowest flavour that leaves the net's latest sink no later than the 1st percentile and the tolerance,
    # by the change that each flavour makes to the timed arrival
    set sink_pin [dict get $pin_objects $sink]
    set clocks $::balanced_clocks
    sta::worst_slack_cmd max
    set before [pin_clock_arrival $sink_pin $clocks ss]
    set original [[$driver getMaster] getName]
    regexp {^(.*_)([A-Z]+)$} $original -> stem flavour
    set chosen $original
    foreach vt $::vt_tags {
      set master $stem$vt
      if {$master eq $original || [[ord::get_db] findMaster $master] eq "NULL"} continue
      replace_cell [get_cells $name] $master
      sta::worst_slack_cmd max
      set after [pin_clock_arrival $sink_pin $clocks ss]
      if {$time + $after - $before <= $early_limit + $::balance_tolerance_ps} {
        set chosen $master
        set delta [expr {$after - $before}]
        break
      }
    }
    if {$chosen ne [[$driver getMaster] getName]} {
      replace_cell [get_cells $name] $chosen
    }
    if {$chosen ne $original} {
      puts $report [format "%s: latest sink %.1f ps, 1st percentile %.1f ps: %s to %s, %+.1f ps" $name $time \
        $early_limit $original $chosen $delta]
    } else {
      replace_cell [get_cells $name] $original
      puts $report [format "%s: latest sink %.1f ps, 1st percentile %.1f ps: kept" $name $time $early_limit]
    }
  }
  # the pads' nets, which are estimated
  foreach inst [$block getInsts] {
    if {[string match eco_clock_pad_* [$inst getName]]} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
      lappend ::balance_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  lassign [arrival_summary $shifted] sinks low high mean skew
  puts $report [format "predicted after the shift and %d pads (pads not counted): first %.1f, last %.1f, skew %.1f ps" \
    $pads $low $high $skew]
  close $report
  puts [read [open $::report_dir/eco/clock_balance.txt]]
}
if {$eco_mode eq "func"} {
  balance_clock_trees
  set balance_nets [lsort -unique $balance_nets]
  set names_file [open $report_dir/eco/balance_nets.txt w]
  puts -nonewline $names_file [join $balance_nets \n]
  close $names_file
  if {[llength $balance_nets]} {
    # the estimate is written as balance_estimate_CORNER.spef, one file a corner
    estimate_parasitics -placement -spef_file $report_dir/eco/balance_estimate.spef
    foreach corner $session_corners {
      exec python3 flow/spef_merge.py [string map [list %C $corner] $spef_file] \
        $report_dir/eco/balance_estimate_$corner.spef $report_dir/eco/balance_nets.txt \
        $report_dir/eco/balanced_$corner.spef >@ stdout 2>@ stderr
    }
    set spef_file $report_dir/eco/balanced_%C.spef
    read_extraction
  }
  lassign [arrival_summary [clock_sink_arrivals $balanced_clocks ss]] sinks low high mean skew
  set report [open $report_dir/eco/clock_balance.txt a]
  puts $report [format "after the balance: first %.1f, last %.1f, skew %.1f ps at SS" $low $high $skew]
  close $report
  report_corners $report_dir/eco/slack_func_balanced.txt
}

if {$eco_mode eq "func"} {
  # Setup first, by cell size and threshold voltage alone, which keep every net's pins, and on the extraction
  # alone, so that each resized cell's nets keep their extracted wire. On run R6's first route this repair
  # took setup from -122.8 to +25.7 ps at SS (395 cells resized), and reading the extraction again after it
  # gave the same +25.7 ps. In run R6 the same repair ran after the electrical repair, with every net that
  # any repair touched estimated from placement: it stopped at +40.0 ps on that estimate after 139 resizes,
  # and the final route missed by 105.4 ps. A buffer, clone, pin swap or removed buffer makes or changes nets
  # that have at best a placement estimate here: in run R4, where such nets had no wire at all, the repair
  # hung a clone 80 um from its driver's buffer, and the context engine's loop went from +49.6 ps on the
  # session's estimate to -141.6 ps at sign-off.
  repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal
  report_corners $report_dir/eco/slack_func_sized.txt
  tee -quiet -file $report_dir/eco/paths_func_sized.txt {report_checks -path_delay max -group_path_count 20 \
    -endpoint_path_count 1 -format end -digits 1}
  tee -quiet -append -file $report_dir/eco/paths_func_sized.txt {report_checks -path_delay max -digits 1 \
    -fields {cap fanout}}
  estimate_and_read_extraction
}

# Split the clock nets whose sinks see too slow an edge. Sign-off limits the clock slew to 60 ps at TT; on a
# leaf net the slew is mostly the wire's, so SS reads only a little above TT (run R4: 75.9 against 71.3 ps on
# its worst net), and a gate copy's net reads higher at SS (87.0 against 68.5 ps). In run R4 every net over
# 55 ps at TT was over 60 ps at SS, 53 nets in all. The net's driver is copied, the sinks sorted along the
# net's longer side are cut in two groups (split_point), the copy is placed at the centre of the group on the
# far side from the driver, and those sinks are moved to it. Both drivers hang from the same input nets, so
# both halves keep the tree's arrival within a few picoseconds.
proc sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc sink_centre {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  return [list [expr {round($sx / [llength $sinks])}] [expr {round($sy / [llength $sinks])}]]
}
# The largest distance (Manhattan) of a group's sinks from its centre, where split_clock_net puts its driver
proc sink_reach {sinks} {
  lassign [sink_centre $sinks] cx cy
  set reach 0
  foreach sink $sinks {
    set reach [expr {max($reach, abs([lindex $sink 1] - $cx) + abs([lindex $sink 2] - $cy))}]
  }
  return $reach
}
# The index in the sorted sinks at which they are cut: of the cuts that leave two sinks or more on each side,
# the one whose groups' larger reach (sink_reach) is least, and of equal ones the one nearest the median.
# The cut at the median alone left clknet_leaf_23_clk_fab_regs's driver with three sinks at x = 151 um and
# eight at x = 196 to 205 um: from the centre of its group the three lay 36 um away, and they read 82.2,
# 52.2 and 61.2 ps of clock slew at TT at the sign-off of runs R15 (the driver unmoved), R16 and R17, against
# a limit of 60 ps.
proc split_point {sorted} {
  set count [llength $sorted]
  set best [expr {$count / 2}]
  set best_reach [expr {max([sink_reach [lrange $sorted 0 [expr {$best - 1}]]], \
    [sink_reach [lrange $sorted $best end]])}]
  for {set cut 2} {$cut <= $count - 2} {incr cut} {
    set reach [expr {max([sink_reach [lrange $sorted 0 [expr {$cut - 1}]]], [sink_reach [lrange $sorted $cut end]])}]
    if {$reach < $best_reach || ($reach == $best_reach && abs($cut - $count / 2) < abs($best - $count / 2))} {
      set best $cut
      set best_reach $reach
    }
  }
  return $best
}
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[sink_point $iterm]]
    }
  }
  if {[llength $sinks] < 4} {
    puts "ECO: clock net [$net getName] has [llength $sinks] sinks and is not split"
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [split_point $sorted]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  # the driver keeps the half on its own side
  set driver_coordinate [lindex [$driver_inst getLocation] [expr {$axis - 1}]]
  set moved [expr {$driver_coordinate <= [lindex $sorted $half $axis] ? $high : $low}]
  set kept [expr {$driver_coordinate <= [lindex $sorted $half $axis] ? $low : $high}]
  lassign [sink_centre $moved] cx cy
  # The driver moves to the centre of the half that it keeps. Left where it stood, it kept sinks up to the
  # far end of its half: on run R15 clkbuf_leaf_23_clk_fab_regs (x = 202.5 um) kept 12 sinks from x = 150.6 to
  # 204 um, and the three westmost read 82.2 ps of clock slew at TT at sign-off (limit 60 ps).
  lassign [sink_centre $kept] kx ky
  $driver_inst setLocation $kx $ky
  set name [$driver_inst getName]_split
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lappend ::split_drivers $driver_inst $copy
  return 1
}

if {$eco_mode eq "func"} {
  set slow_clock_nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $eco_clock_slew_split_ps} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[lsearch -exact $slow_clock_nets $net] < 0} {
        lappend slow_clock_nets $net
      }
    }
  }
  set split 0
  set split_drivers {}
  foreach net $slow_clock_nets {
    incr split [split_clock_net $net]
  }
  puts "ECO: [llength $slow_clock_nets] clock nets over $eco_clock_slew_split_ps ps at SS, $split split"

  # Time the nets on each split driver's pins (the nets above and both halves below) by their placement
  # estimate, the rest by the extraction: the estimate is written to a file and merged into a copy of the
  # extraction. read_spef drops every parasitic that it does not read, so with the extraction alone the new
  # halves had no wire, and in run R6 the hold repair saw a leaf buffer's clock 25 ps earlier than the final
  # route gave it (a split net of 9.0 fF, its pins alone, routed to 22.3 fF; the estimate gives it 16.7 fF of
  # wire); four endpoints then missed hold by up to 8.8 ps at FF. Reading the extraction again also keeps the
  # repair from stopping on the split nets (EST-0104).
  set names {}
  foreach inst $split_drivers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $names [$net getName]] < 0} {
        lappend names [$net getName]
      }
    }
  }
  # the list is written when nothing is split too: the shift session reads it
  set names_file [open $report_dir/eco/split_nets.txt w]
  puts -nonewline $names_file [join $names \n]
  close $names_file
  if {$split} {
    # the estimate is written as estimate_CORNER.spef, one file a corner
    estimate_parasitics -placement -spef_file $report_dir/eco/estimate.spef
    foreach corner $session_corners {
      exec python3 flow/spef_merge.py [string map [list %C $corner] $spef_file] \
        $report_dir/eco/estimate_$corner.spef $report_dir/eco/split_nets.txt $report_dir/eco/merged_$corner.spef \
        >@ stdout 2>@ stderr
    }
    set spef_file $report_dir/eco/merged_%C.spef
    read_extraction
  }
}

# The registers and macros whose clock passes a net on a split driver's pins: from each such net that carries
# a clock (a clock net, or one that reaches a clock pin; a gate's enable net is left out) through the clock
# buffers, inverters and gates below it to the clock pins of the cells that they clock
proc clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}
proc estimated_clock_sinks {} {
  set block [ord::get_db_block]
  set names_file [open $::report_dir/eco/split_nets.txt]
  set todo {}
  foreach name [split [string trim [read $names_file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "split_nets.txt names $name, which the database does not have"
    }
    set clocked [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_pin $iterm]} {
        set clocked 1
      }
    }
    if {$clocked} {
      lappend todo $net
    }
  }
  close $names_file
  set seen {}
  set sinks {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [clock_pin $iterm])} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {[clock_pin $iterm]} {
        # as OpenSTA names it, without the database's escapes
        dict set sinks [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  puts "ECO: [dict size $sinks] cells clocked through [dict size $seen] nets below the split clock drivers"
  return $sinks
}
set clock_estimate_sinks [estimated_clock_sinks]
# The first register of each scan chain, whose SI path comes from a scan_in port, is mended to its own margin
proc scan_head_sinks {} {
  set block [ord::get_db_block]
  set heads {}
  foreach port [$block getBTerms] {
    if {![string match {scan_in*} [$port getName]]} continue
    set todo [list [$port getNet]]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend todo [$out getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          dict set heads [string map {\\ {}} [$inst getName]] 1
        }
      }
    }
  }
  puts "ECO: [dict size $heads] scan chain heads take their own hold margin"
  if {[dict size $heads] != 16} {
    error "the scan_in ports reach [dict size $heads] SI pins, not 16"
  }
  return $heads
}
set scan_heads [scan_head_sinks]

# Electrical repair of the nets that the session times by their placement estimate (estimated_nets), with
# the SS wire's capacitance scaled by eco_estimate_cap_scale, on a copy of the session's base SPEF
# (unscaled_spef_file) with those nets' scaled estimate merged in; afterwards the same nets, and those that
# the repair made, are read on their unscaled estimate. The tag names the files: TAG_func.txt lists the nets,
# estimate_TAG_CORNER.spef and TAG_CORNER.spef hold the estimate and the merge, and
# electrical_func_TAG.txt the violators that the repair leaves on the scaled wire.
proc repair_estimated_scaled {tag} {
  set dir $::report_dir/eco
  set names [estimated_nets]
  set names_file [open $dir/${tag}_func.txt w]
  puts -nonewline $names_file [join $names \n]
  close $names_file
  puts "ECO: [llength $names] nets timed by their placement estimate for the electrical repair '$tag'"
  scale_signal_wire ss M2 $::eco_estimate_cap_scale
  # the estimate is written as estimate_TAG_CORNER.spef, one file a corner
  estimate_parasitics -placement -spef_file $dir/estimate_$tag.spef
  foreach corner $::session_corners {
    exec python3 flow/spef_merge.py [string map [list %C $corner] $::unscaled_spef_file] \
      $dir/estimate_${tag}_$corner.spef $dir/${tag}_func.txt $dir/${tag}_$corner.spef >@ stdout 2>@ stderr
  }
  set ::spef_file $dir/${tag}_%C.spef
  estimate_and_read_extraction
  repair_design -slew_margin $::eco_electrical_margin -cap_margin $::eco_electrical_margin
  tee -quiet -file $dir/electrical_func_$tag.txt {report_check_types -max_slew -max_capacitance -violators}
  set_wire_rc -corner ss -signal -layer M2
  set names [estimated_nets]
  set names_file [open $dir/${tag}_repaired_func.txt w]
  puts -nonewline $names_file [join $names \n]
  close $names_file
  estimate_parasitics -placement -spef_file $dir/estimate_${tag}_repaired.spef
  foreach corner $::session_corners {
    exec python3 flow/spef_merge.py [string map [list %C $corner] $::unscaled_spef_file] \
      $dir/estimate_${tag}_repaired_$corner.spef $dir/${tag}_repaired_func.txt \
      $dir/${tag}_repaired_$corner.spef >@ stdout 2>@ stderr
  }
  set ::spef_file $dir/${tag}_repaired_%C.spef
  estimate_and_read_extraction
}
if {$eco_mode eq "func"} {
  # scan_en and scan_mode are constants in both modes: free them for electrical repair alone
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
  set_false_path -from [get_ports {scan_en scan_mode}]
  # First on the extraction: a net whose loads the setup repair enlarged keeps its guides when its pins stay in
  # their global-route cells, and the extraction is its wire. On run R13c place16849 (BUFx3) drove 202 um of
  # first-route wire to two loads that the setup repair took from BUFx2 to BUFx6f; the placement estimate gave
  # the net less wire than that, the repair saw it under the limit, and the final route, inside the same
  # guides, gave 359 ps at SS.
  repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
  # Then with the nets of cells of another width or place, and every net that a repair made or gave other
  # pins, on their placement estimate (refooted_nets, estimated_nets), merged into a copy of the session's
  # SPEF: a net whose pins left their cells is guided anew, on layers that the extraction does not know.
  # This repair sees those nets at SS with their wire's capacitance scaled by eco_estimate_cap_scale, and
  # buffers them by the same wire (repair_estimated_scaled): on run R15 the one net that broke the slew limit
  # at sign-off (net19783, 143 um from a BUFx16f whose driver the repair had moved) read 27.9 fF and 253 ps on
  # the unscaled estimate and was laid with 54.4 fF (489.5 ps at place12804/A), so a 20% slew margin on the
  # estimate does not hold the tail. The later repairs read the same nets on the unscaled estimate.
  set unscaled_spef_file $spef_file
  repair_estimated_scaled refooted
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  # Setup again by size and flavour: the electrical repair's buffers lengthen some paths. On run R6's first
  # route its buffers on a reset synchronizer's enable net to the editor's clock gates took those paths from
  # over +25 ps to -6.4 ps. The nets of cells resized here are estimated from placement.
  repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal
}
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_hold_setup_margin_ps

# Hold endpoints that the repair leaves (RSZ-0064): on run R6's first route it left 12 SI pins, up to 15.7 ps
# short at FF, each with one hold buffer; a second repair_timing -hold reached +7.0 ps and then inserted and
# removed buffers for over 370 iterations on one pin. Each endpoint under the margin gets a buffer in front of
# its pin, one at a time, while its setup slack keeps the repair's setup margin and 40 ps for the buffer (on
# that layout: 847 buffers, hold +20.0 ps at SS and FF on the ECO's parasitics). An endpoint clocked below a
# split clock driver keeps the larger margin, and a chain head's SI pin its own.
proc mend_hold {margin_ps clock_margin_ps head_margin_ps setup_margin_ps} {
  set mended 0
  set skipped {}
  for {set round 0} {$round < 8} {incr round} {
    set pins {}
    foreach corner $::session_corners {
      # every endpoint under the two common margins, and the chain heads' SI pins under their own. Each
      # query's path ends are read before the next query, which frees them (run R10: signal 11 in
      # get_property on a path end of the first query read after the second).
      set head_pins [get_pins [lmap head [dict keys $::scan_heads] {string cat $head /SI}]]
      foreach query [list [list -slack_max [expr {max($margin_ps, $clock_margin_ps)}]] \
          [list -to $head_pins -slack_max $head_margin_ps]] {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 {*}$query] {
          set name [get_full_name [get_property $path_end endpoint]]
          regsub {/[^/]*$} $name {} inst
          if {[dict exists $::scan_heads $inst] && [string match */SI $name]} {
            set endpoint_margin $head_margin_ps
          } elseif {[dict exists $::clock_estimate_sinks $inst]} {
            set endpoint_margin $clock_margin_ps
          } else {
            set endpoint_margin $margin_ps
          }
          if {[get_property $path_end slack] >= $endpoint_margin} {
            continue
          }
          if {[lsearch -exact $pins $name] < 0 && [lsearch -exact $skipped $name] < 0} {
            lappend pins $name
          }
        }
      }
    }
    if {![llength $pins]} break
    foreach name $pins {
      set setup [get_property [get_pins $name] slack_max]
      puts "ECO: hold round $round, $name: hold [get_property [get_pins $name] slack_min], setup $setup"
      if {$setup ne "" && $setup < $setup_margin_ps + 40} {
        lappend skipped $name
        continue
      }
      # The buffer goes on the load pin, or for a macro's pin on the net's driver: the rows stop short of a
      # macro's pin edge, and on run R6's first route a buffer put at a hold macro's wd_in[4] pin was
      # legalized 21.6 um away, below the macro, and took the path to -11.4 ps. Without -buffer_name the
      # command crashes in odb's name maker (signal 11, seen in a scratch session).
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          set iterm $driver
        }
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      insert_buffer -buffer_cell $::hold_mend_buffer -load_pins [list $name] \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name hold_mend_${::eco_mode}_$mended -net_name hold_mend_net_${::eco_mode}_$mended
      incr mended
    }
  }
  puts "ECO: $mended buffers in front of hold endpoints, [llength $skipped] endpoints left for their setup slack"
}
set hold_mend_buffer BUFx2_ASAP7_75t_R
mend_hold $eco_hold_margin_ps $eco_hold_clock_estimate_margin_ps $eco_hold_scan_head_margin_ps \
  $eco_hold_setup_margin_ps

# Legalize the changes: only the cells that are new, or whose master or place differs from the reference (a
# dict of instance name to {master location}), may move. The repairs place a repeater on its net's route,
# which may cross an SRAM: one such repeater lay more than 27 um (the legalizer's default reach) from any free
# site, and legalization failed (DPL-0036). The reach is 100 um; a cell finds its nearest free site first, so
# only such cells go further. Cells moved more than 10 um are listed, and their number is returned.
proc legalize_changes {reference} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [lindex [dict get $reference $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $reference $name] 1] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set unheld_locations {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      dict set unheld_locations [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement -max_displacement {100 100}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set far_moves 0
  dict for {name location} $unheld_locations {
    set inst [$::block findInst $name]
    set moved [expr {(abs([lindex [$inst getLocation] 0] - [lindex $location 0]) \
      + abs([lindex [$inst getLocation] 1] - [lindex $location 1])) / double($::dbu)}]
    if {$moved > 10.0} {
      incr far_moves
      puts [format "ECO: legalization moved %s (%s) %.1f um" $name [[$inst getMaster] getName] $moved]
    }
  }
  puts "ECO: $far_moves cells moved more than 10 um by legalization"
  return $far_moves
}
legalize_changes $before_insts
file delete -force $report_dir/eco/congestion_$eco_mode.rpt
global_route -end_incremental -congestion_report_file $report_dir/eco/congestion_$eco_mode.rpt
if {[file exists $report_dir/eco/congestion_$eco_mode.rpt]} {
  set congested [regexp -all -line {^violation type} [read [open $report_dir/eco/congestion_$eco_mode.rpt]]]
  if {$congested} {
    error "the ECO's incremental global route left $congested congested cells"
  }
}

# Remove the wires of every net whose pins, cells or guides changed (the shift session then removes the rest)
set changed 0
set reguided 0
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    incr added
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set record [expr {[dict exists $before_insts [$inst getName]] ? [dict get $before_insts [$inst getName]] : {}}]
      if {$record eq "" || [lindex $record 1] ne [$inst getLocation] || [lindex $record 0] ne [[$inst getMaster] getName]} {
        set touched 1
        break
      }
    }
  }
  if {!$touched && [dict get $before_guides $name] ne [net_guides $net]} {
    set touched 1
    incr reguided
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "net $name has no global-route guide after the ECO"
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "ECO: $added cells added, $changed nets touched, $reguided of them for new guides alone"
report_corners $report_dir/eco/slack_${eco_mode}_repaired.txt
# The same figures on the session's parasitics (the extraction, and for the shift session the func session's
# estimates), with every net that this session made or gave other pins timed by its placement estimate.
# So are the nets of cells given a master of another width or moved (refooted_nets); a cell swapped to another
# flavour of the same width keeps its place and its nets their extracted wire. The func session writes
# these parasitics for the shift session.
set names [estimated_nets]
set names_file [open $report_dir/eco/changed_nets_$eco_mode.txt w]
puts $names_file [join $names \n]
close $names_file
set base_spef [expr {$eco_mode eq "func" ? "$report_dir/eco/routed.spef" : "$report_dir/eco/func_end_%C.spef"}]
estimate_parasitics -placement -spef_file $report_dir/eco/estimate_${eco_mode}_end.spef
foreach corner $session_corners {
  exec python3 flow/spef_merge.py [string map [list %C $corner] $base_spef] \
    $report_dir/eco/estimate_${eco_mode}_end_$corner.spef $report_dir/eco/changed_nets_$eco_mode.txt \
    $report_dir/eco/${eco_mode}_end_$corner.spef >@ stdout 2>@ stderr
}
set spef_file $report_dir/eco/${eco_mode}_end_%C.spef
puts "ECO: [llength $names] nets made or changed, timed by their placement estimate"
estimate_and_read_extraction
report_corners $report_dir/eco/slack_${eco_mode}_reread.txt
set summary [open $report_dir/eco/summary_$eco_mode.txt w]
puts $summary "cells_added $added"
puts $summary "nets_touched $changed"
puts $summary "nets_reguided $reguided"
close $summary

# The shift session removes every signal wire; the guides stay
if {$eco_mode eq "shift"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect
check_placement -verbose
write_db $eco_output.odb
