# Slew and setup ECO on the final route: 6_5_route.odb -> 6_final.odb and .def
#
# The timing ECO repairs slew against the first route's extraction with a 20% margin, and the final route lays
# every wire anew. On run R8 that left one pin over the 320 ps limit at SS: _117239_/B at 322.2 ps, behind an
# AO21x1 of L flavour whose one net the final route laid 20% heavier (23.4 fF against 19.5 fF). This stage
# extracts the final route as the views do, finds every signal input pin whose slew at SS is above the limit
# less a margin, and gives each such pin's driver the next faster flavour of the same cell (R -> L -> SL).
# Flavours of one cell share the footprint and the pin shapes, so the wires stay as they are and nothing is
# routed again. A swap that would take the hold slack through the driver at FF under its margin is undone.
#
# The session reads the functional mode: the shift mode times the same data paths on the same clock tree
# below the clock muxes, and sign-off and the hand-off hold reports judge both modes afterwards.
#
# Three sessions (FINAL_ECO_STEP): 'choose' extracts, times and chooses the swaps, and writes them to
# reports/final_eco/swaps.txt, and what the swaps leave to reports/final_eco/leftovers.txt, without writing a
# database; 'apply' reads the routed database afresh, makes the swaps and writes 6_6_swapped.odb; 'repair'
# mends what the swaps leave on that database by buffers and sizes, routes the nets that it changes, and
# writes 6_final.odb and .def. A database written after extract_parasitics carries wires that the extractor
# has reordered: on run R9's final route, the database that the one-session stage wrote had thousands of
# corner-spacing faults on M2 to M7 in sign-off's routing check and 40 wires missing from its GDS, where the
# routed database read and written with the same swaps and no extraction had none (run R9).
#
# A flavour swap cannot mend a pin whose slew its wire sets, nor a path whose cells are all of SL flavour
# already; the 'repair' session (flow/final_repair.tcl) mends such leftovers.
set final_step [expr {[info exists ::env(FINAL_ECO_STEP)] ? $::env(FINAL_ECO_STEP) : "choose"}]
if {$final_step ni {choose apply repair}} {
  error "FINAL_ECO_STEP is '$final_step', not choose, apply or repair"
}
set session_corners {ss ff}
if {$final_step eq "apply"} {
  set session_corners {ss}
}
source flow/backend_libraries.tcl

if {$final_step eq "apply"} {
  read_db $build_dir/6_5_route.odb
  set block [ord::get_db_block]
  set swap_file $report_dir/final_eco/swaps.txt
  set applied 0
  set input [open $swap_file]
  foreach line [split [read $input] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} {
      error "$swap_file: cannot read the line '$line'"
    }
    lassign $line inst_name from_name to_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$swap_file: no instance $inst_name in the routed database"
    }
    if {[[$inst getMaster] getName] ne $from_name} {
      error "$swap_file: $inst_name is a [[$inst getMaster] getName], not a $from_name"
    }
    set target [[ord::get_db] findMaster $to_name]
    if {$target eq "NULL"} {
      error "$swap_file: no master $to_name"
    }
    $inst swapMaster $target
    incr applied
  }
  close $input
  puts "final ECO: $applied swaps applied from $swap_file"
  write_db $build_dir/6_6_swapped.odb
  exit
}

# Slew at SS above which a pin's driver is swapped, as a share of the limit: on run R8's final route (run E6),
# 6 signal pins lay above 90% of the limit, 2 above 95% and 1 above it, behind 4 drivers of L flavour.
set final_slew_share 0.90
# Hold slack at FF that a swapped driver's paths keep; the faster flavour takes a few picoseconds off them
set final_hold_margin_ps 20
# The cell libraries' max_transition on every input pin, which sign-off's electrical check reads
set final_slew_limit_ps 320.0
# Setup slack at SS under which an endpoint's path gets faster flavours (below, with its reason)
set final_setup_margin_ps 10

if {$final_step eq "repair"} {
  source flow/final_repair.tcl
  exit
}

read_db $build_dir/6_5_route.odb
set block [ord::get_db_block]
set final_dir $report_dir/final_eco
file mkdir $final_dir

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/final.spef
foreach corner $session_corners {
  read_spef -corner $corner $final_dir/final.spef
}
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

# The faster flavour of a master of the kit's cell libraries, or nothing
proc faster_master {master_name} {
  set faster {R L L SL}
  foreach {from to} $faster {
    if {[regsub "_ASAP7_75t_${from}\$" $master_name "_ASAP7_75t_$to" swapped]} {
      return [[ord::get_db] findMaster $swapped]
    }
  }
  return ""
}

# Signal input pins at SS above the share of the limit, worst first: {slew pin driver}
proc slow_pins {} {
  set threshold [expr {$::final_slew_share * $::final_slew_limit_ps}]
  set rows {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $threshold} continue
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      lappend rows [list $slew [get_full_name $pin] [lindex $driver 0]]
    }
  }
  return [lsort -decreasing -real -index 0 $rows]
}

proc hold_slack_ps {pin} {
  set slack [get_property $pin slack_min]
  return [expr {$slack eq "" ? 1e6 : $slack}]
}

# the master of each swapped instance in the routed database, and its last master here
set first_master [dict create]
set report [open $final_dir/slew_swaps.txt w]
puts $report [format "Slew ECO on the final route: signal pins above %.1f ps at SS (%.0f%% of %.0f ps)" \
  [expr {$final_slew_share * $final_slew_limit_ps}] [expr {100 * $final_slew_share}] $final_slew_limit_ps]
set swapped 0
set reasons [dict create]
# A swap changes the driver's input load, so the pins are found again after each round
for {set round 1} {$round <= 3} {incr round} {
  set rows [slow_pins]
  puts $report "round $round: [llength $rows] pins"
  set changed 0
  set handled {}
  foreach row $rows {
    lassign $row slew pin_name driver
    if {$driver eq ""} {
      dict set reasons $pin_name "driven by a port"
      continue
    }
    # a driver of several slow pins is swapped once a round
    if {[get_full_name $driver] in $handled} continue
    lappend handled [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set reasons $pin_name "driven by the macro [$inst getName]"
      continue
    }
    set target [faster_master [$master getName]]
    if {$target eq "" || $target eq "NULL"} {
      dict set reasons $pin_name "driver [$inst getName] ([$master getName]) has no faster flavour"
      continue
    }
    set hold_before [hold_slack_ps $driver]
    if {![dict exists $first_master [$inst getName]]} {
      dict set first_master [$inst getName] [$master getName]
    }
    $inst swapMaster $target
    set hold_after [hold_slack_ps $driver]
    if {$hold_after < $final_hold_margin_ps && $hold_after < $hold_before} {
      $inst swapMaster $master
      dict set reasons $pin_name [format "driver %s kept at %s (hold through it %.1f -> %.1f ps at FF)" \
        [$inst getName] [$master getName] $hold_before $hold_after]
      continue
    }
    set new_slew [get_property [get_pins $pin_name] slew_max]
    puts $report [format "  %s %.1f -> %.1f ps: %s %s -> %s (hold through it %.1f -> %.1f ps at FF)" $pin_name $slew \
      $new_slew [$inst getName] [$master getName] [$target getName] $hold_before $hold_after]
    incr swapped
    incr changed
  }
  if {!$changed} break
}

# Setup on the final route. The timing ECO meets setup on the first route's extraction, and the final route lays
# every wire anew: on run R11 that left 4 endpoints at SS under zero, -14.5 ps at worst, all from
# u_context.wdata_zero[5] through an OA211x2 of L flavour and a chain of L and R buffers to the wd_in pins of the
# way-2 banks, where the ECO's closing report had them met. Each cell on the data path of an endpoint under the
# margin gets the next faster flavour, as above, with the same hold guard at FF on each of its pins. The
# clock network ahead of the startpoint is left as it is.

# The data path of each endpoint under the setup margin at SS: {slack endpoint {output pins after the start}}
proc setup_rows {} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::final_setup_margin_ps] {
    set start [get_full_name [get_property $path_end startpoint]]
    set pins {}
    set seen_start 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {$name eq $start} {
        set seen_start 1
      }
      if {$seen_start && [get_property $pin direction] eq "output"} {
        lappend pins $name
      }
    }
    lappend rows [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] $pins]
  }
  return [lsort -real -index 0 $rows]
}

proc worst_hold_ps {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell] {
    set worst [expr {min($worst, [hold_slack_ps $pin])}]
  }
  return $worst
}

puts $report [format "Setup ECO on the final route: endpoints under %.1f ps at SS" $final_setup_margin_ps]
for {set round 1} {$round <= 6} {incr round} {
  set rows [setup_rows]
  if {![llength $rows]} {
    puts $report "round $round: no endpoint under the margin"
    break
  }
  puts $report [format "round %d: %d endpoints, worst %.1f ps at %s" $round [llength $rows] \
    [lindex $rows 0 0] [lindex $rows 0 1]]
  set changed 0
  set handled {}
  foreach row $rows {
    lassign $row slack endpoint pins
    foreach pin_name $pins {
      set cell [get_cells -of_objects [get_pins $pin_name]]
      set sta_name [get_full_name $cell]
      if {$sta_name in $handled} continue
      lappend handled $sta_name
      set inst [sta::sta_to_db_inst $cell]
      # the database's name, which the apply session finds (the timer's name drops the escapes of [ and ])
      set inst_name [$inst getName]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set target [faster_master [$master getName]]
      if {$target eq "" || $target eq "NULL"} continue
      set hold_before [worst_hold_ps $cell]
      if {![dict exists $first_master $inst_name]} {
        dict set first_master $inst_name [$master getName]
      }
      $inst swapMaster $target
      set hold_after [worst_hold_ps $cell]
      if {$hold_after < $final_hold_margin_ps && $hold_after < $hold_before} {
        $inst swapMaster $master
        puts $report [format "  %s kept at %s (hold at its pins %.1f -> %.1f ps at FF)" $sta_name \
          [$master getName] $hold_before $hold_after]
        continue
      }
      puts $report [format "  %s %s -> %s for %s (%.1f ps; hold at its pins %.1f -> %.1f ps)" $sta_name \
        [$master getName] [$target getName] $endpoint $slack $hold_before $hold_after]
      incr swapped
      incr changed
    }
  }
  if {!$changed} {
    puts $report "round $round: no cell left to swap"
    break
  }
}
set rows [setup_rows]
puts $report [format "after the setup swaps: %d endpoints under the margin%s" [llength $rows] \
  [expr {[llength $rows] ? [format ", worst %.1f ps at %s" [lindex $rows 0 0] [lindex $rows 0 1]] : ""}]]

# What the swaps leave, for the repair session: signal pins above the share and endpoints under the margin
set leftovers [open $final_dir/leftovers.txt w]
foreach row [setup_rows] {
  puts $leftovers [list setup [lindex $row 1] [format %.1f [lindex $row 0]]]
}
set rows [slow_pins]
foreach row $rows {
  puts $leftovers [list slew [lindex $row 1] [format %.1f [lindex $row 0]]]
}
close $leftovers
puts $report "after the swaps: [llength $rows] pins above the share"
foreach row $rows {
  lassign $row slew pin_name driver
  set reason [expr {[dict exists $reasons $pin_name] ? [dict get $reasons $pin_name] : "its driver was swapped"}]
  puts $report [format "  %s %.1f ps: %s" $pin_name $slew $reason]
}
puts $report "drivers swapped: $swapped"
close $report
puts [read [open $final_dir/slew_swaps.txt]]
report_check_types -max_slew -violators

# the swaps for the apply session; this session's database is not written (see the head of this file)
set swaps [open $final_dir/swaps.txt w]
dict for {inst_name from_name} $first_master {
  set to_name [[[$block findInst $inst_name] getMaster] getName]
  if {$to_name ne $from_name} {
    puts $swaps [list $inst_name $from_name $to_name]
  }
}
close $swaps
