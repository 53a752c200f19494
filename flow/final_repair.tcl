# Repair session of the final-route ECO (FINAL_ECO_STEP=repair, sourced by flow/final_eco.tcl):
# 6_6_swapped.odb -> 6_final.odb and .def
#
# The 'choose' session lists in reports/final_eco/leftovers.txt what its flavour swaps leave: signal pins
# above the slew share at SS and endpoints under the setup margin at SS. Unless one of them misses (a pin over
# the 320 ps limit, an endpoint under zero), this session writes the swapped database as the final one.
# Otherwise it mends them on the swapped database, timed by the choose session's extraction of the final
# route (a flavour swap keeps every wire, so that extraction holds):
#   slew:  repair_design with the slew margin that the share leaves (10% under the 320 ps limit), which
#          buffers the nets of the listed pins, where the wire sets the slew, and resizes their drivers;
#   setup: repair_timing -setup to the same margin as the swaps, by sizes and buffers;
#   hold:  repair_timing -hold, against what the two repairs may take from the fast paths at FF.
# The new and resized cells are legalized with every other cell held; the nets whose pins, cells or global
# routes changed lose their wires, are routed globally inside global_route -start_incremental and
# -end_incremental and then in detail, the other wires staying as they are; fill goes back in. The stage
# stops on any router violation. Nets that the repairs make are timed by their placement estimate, on the
# wire of M2 at SS, as in the timing ECO (flow/eco.tcl).
#
# Knobs for scratch runs on other databases (FINAL_REPAIR_INPUT, FINAL_REPAIR_SLEW_MARGIN, _SETUP_MARGIN_PS,
# _HOLD_MARGIN_PS); make signoff sets none of them.

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set final_dir $report_dir/final_eco
set repair_input [env_or FINAL_REPAIR_INPUT $build_dir/6_6_swapped.odb]
# the share's complement, in percent: the pins that the choose session lists
set repair_slew_margin [env_or FINAL_REPAIR_SLEW_MARGIN [expr {round(100 * (1.0 - $final_slew_share))}]]
set repair_setup_margin_ps [env_or FINAL_REPAIR_SETUP_MARGIN_PS $final_setup_margin_ps]
# Hold slack at SS and FF that the repair keeps; sign-off also reads TT, which lies between the two
set repair_hold_margin_ps [env_or FINAL_REPAIR_HOLD_MARGIN_PS 5]
# Setup slack that the hold repair keeps: the setup repair's margin (with 0, a scratch run on run R21's global
# route took setup at SS from +0.2 to -15.3 ps in the hold repair)
set repair_hold_setup_margin_ps $repair_setup_margin_ps

read_db $repair_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set leftover_file $final_dir/leftovers.txt
set leftover_slew 0
set leftover_setup 0
set failing 0
set input [open $leftover_file]
foreach line [split [read $input] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3 || [lindex $line 0] ni {slew setup} || ![string is double -strict [lindex $line 2]]} {
    error "$leftover_file: cannot read the line '$line'"
  }
  lassign $line kind name value
  incr leftover_$kind
  if {($kind eq "slew" && $value > $final_slew_limit_ps) || ($kind eq "setup" && $value < 0)} {
    incr failing
  }
}
close $input
set report [open $final_dir/repair.txt w]
fconfigure $report -buffering line
puts $report "Repair on the final route: the swaps leave $leftover_slew pins above the slew share and $leftover_setup\
  endpoints under the setup margin, $failing of them over the slew limit or under zero"
# The repair runs only where the swaps leave a miss: a pin over the limit or an endpoint under zero. It then
# works to the margins, so that the near misses on the same nets and paths are mended too.
if {!$failing} {
  puts $report "nothing to repair: the swapped database is the final one"
  close $report
  puts [read [open $final_dir/repair.txt]]
  write_def $build_dir/6_final.def
  write_db $build_dir/6_final.odb
  return
}

# Fill goes before the parasitics are read: an instance removed after them leaves the estimator with nets
# marked changed, on which repair_design stops (EST-0104, inconsistent parasitics state)
remove_fillers

# the choose session's extraction, with a placement estimate underneath for the nets that the repairs make
source $platform_dir/setRC.tcl
set_wire_rc -corner ss -signal -layer M2
set_wire_rc -clock -layer $clock_wire_layer
proc estimate_and_read_extraction {} {
  estimate_parasitics -placement
  foreach corner $::session_corners {
    read_spef -corner $corner $::final_dir/final.spef
  }
}
estimate_and_read_extraction
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

proc worst_slacks {} {
  set values {}
  foreach corner $::session_corners {
    foreach side {max min} {
      set worst 1e6
      foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 \
          -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
      }
      lappend values [format "%s %s %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst]
    }
  }
  return [join $values ", "]
}
# Signal input pins whose slew at SS is above a threshold, worst first: {slew pin driver}
proc slow_pins_over {threshold_ps} {
  set rows {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $threshold_ps} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        lappend rows [list $slew [get_full_name $pin] [expr {$driver eq "" ? "port" : [get_full_name [lindex $driver 0]]}]]
      }
    }
  }
  return [lsort -decreasing -real -index 0 $rows]
}
proc slow_pin_count {threshold_ps} {
  return [llength [slow_pins_over $threshold_ps]]
}
set share_ps [expr {$final_slew_limit_ps * (1.0 - $repair_slew_margin / 100.0)}]
puts $report [format "before: %s; %d signal pins above %.1f ps" [worst_slacks] [slow_pin_count $share_ps] $share_ps]

# Record every instance, its master and place, every net's pins and guides, to find what the repairs touch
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
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $guides]
}
set before_nets {}
set before_guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
  dict set before_guides [$net getName] [net_guides $net]
}

set_routing_layers -signal $route_signal_layers -clock [join $trunk_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set_dont_use $repair_dont_use

repair_design -slew_margin $repair_slew_margin -cap_margin 0
puts $report [format "after the slew repair: %s; %d signal pins above %.1f ps" [worst_slacks] \
  [slow_pin_count $share_ps] $share_ps]
# the pins that the slew repair leaves over the limit, by name, the first 20
foreach row [lrange [slow_pins_over $final_slew_limit_ps] 0 19] {
  lassign $row slew pin_name driver
  puts $report [format "  over the limit after the slew repair: %s %.1f ps, driven by %s" $pin_name $slew $driver]
}
# The resizer rebuffers a net along its global route. The routed database keeps the guides of the route, and
# where a net's guides do not reach all its pins the resizer stops with RSZ-0074 ("Failed to build tree from
# global routes"). Such a net is set dont_touch, so that it keeps its wire, and the repair runs again, at most
# ten times; the flags are cleared afterwards.
set untouchable {}
proc repair_with_guides {command} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    if {$attempt > 10 || $message ne "RSZ-0074" ||
        ![regexp {Failed to build tree from global routes for pin '.*' and net '([^']+)' at grid} $output -> net_name]} {
      error "repair: $message"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || $net_name in $::untouchable} {
      error "repair: RSZ-0074 on net '$net_name', which cannot be set dont_touch"
    }
    puts $::report "  RSZ-0074 on net $net_name: set dont_touch, repair again"
    lappend ::untouchable $net_name
    $net setDoNotTouch 1
  }
}
repair_with_guides [list repair_timing -setup -setup_margin $repair_setup_margin_ps -repair_tns 100 \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal]
puts $report "after the setup repair: [worst_slacks]"
repair_with_guides [list repair_timing -hold -hold_margin $repair_hold_margin_ps \
  -setup_margin $repair_hold_setup_margin_ps]
puts $report "after the hold repair: [worst_slacks]"
foreach net_name $untouchable {
  [$block findNet $net_name] setDoNotTouch 0
}

# Legalize: only the cells that are new, or whose master differs, may move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {100 100}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# the changes, the first 100 of each kind listed
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    if {[incr added] <= 100} {
      puts $report "  added [$inst getName] ([[$inst getMaster] getName])"
    }
  } elseif {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    if {[incr resized] <= 100} {
      puts $report "  [$inst getName]: [lindex [dict get $before_insts $name] 0] -> [[$inst getMaster] getName]"
    }
  }
}
file delete -force $final_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $final_dir/congestion.rpt
if {[file exists $final_dir/congestion.rpt]} {
  set congested [regexp -all -line {^violation type} [read [open $final_dir/congestion.rpt]]]
  if {$congested} {
    error "the repair's incremental global route left $congested congested cells"
  }
}

# Remove the wires of every net whose pins, cells or guides changed
set rerouted {}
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
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "net $name has no global-route guide after the repair"
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
puts $report "$added cells added, $resized resized, [llength $rerouted] nets to route again"

# Detailed route of the nets without wires. A pin that the router finds without an access point (DRT-1231)
# lies on a net that kept its wire: that net loses its wire too, and the route runs again, up to four times.
# The error that the router raises carries its code alone, so the message is read from the router's output.
proc route_details {} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::final_dir/repair_drc.rpt -droute_end_iter 64 -verbose 1} \
    message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error "Pin $pin_name does not have access point (DRT-1231)"
    }
    error $message
  }
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch route_details message]} break
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error "detailed route of the repair: $message"
  }
  # the router names the pin as the database names its instance, escaped brackets included
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst [$block findInst $inst_name]
  set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $term_name] getNet]}]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "detailed route of the repair: $message"
  }
  puts $report "route attempt $attempt: $pin_name without an access point, its net [$net getName] loses its wire"
  odb::dbWire_destroy [$net getWire]
}
set antenna_nets [check_antennas -report_file $final_dir/repair_antenna.rpt]
if {[string is integer -strict $antenna_nets] && $antenna_nets > 0} {
  repair_antennas -iterations 5
  route_details
  check_antennas -report_file $final_dir/repair_antenna.rpt
}
set violations 0
if {[file exists $final_dir/repair_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [read [open $final_dir/repair_drc.rpt]]]
}
puts $report "detailed route violations: $violations"
close $report
puts [read [open $final_dir/repair.txt]]
if {$violations} {
  write_db $build_dir/6_final.failed.odb
  error "the repair's detailed route left $violations violations"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
write_def $build_dir/6_final.def
write_db $build_dir/6_final.odb
