# Placement

# Run in two sessions: global placement from the power grid (PLACE_STOP=global), then, after the scan chains
# are stitched on that placement, repair and legalization from the stitched database (PLACE_START=scan)
source flow/libraries.tcl
set start_from [expr {[info exists ::env(PLACE_START)] ? $::env(PLACE_START) : "pdn"}]
set stop_after [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : "detail"}]
read_db [expr {$start_from eq "scan" ? "$build_dir/4_2_scan.odb" : "$build_dir/3_pdn.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Legalize the cells that scan stitching added and connect their supplies, so that the grid check below
# sees them on the rails
if {$start_from eq "scan"} {
  detailed_placement
  global_connect
}
file mkdir $report_dir

# read the functional constraints; a name that matches nothing stops the run
tee -quiet -file $report_dir/place_sdc.log {read_sdc constraints/func.sdc}
set sdc_log [read [open $report_dir/place_sdc.log]]
if {[regexp -line {^.*(Warning|Error|not found).*$} $sdc_log line]} {
  error "constraints/func.sdc: $line"
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# check the macros: inside the core, on the grid, R0 or MY, no overlap with each other or the keep-out
set core [$block getCoreArea]
set keepout_dbu [expr {round($keepout_size * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_errors 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Macro $name lies outside the core"
    incr macro_errors
  }
  if {[$box xMin] % [[ord::get_db_tech] getManufacturingGrid] || [$box yMin] % [[ord::get_db_tech] getManufacturingGrid]} {
    puts "Macro $name is off the manufacturing grid"
    incr macro_errors
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "Macro $name has orientation [$inst getOrient]"
    incr macro_errors
  }
  if {![$inst isFixed]} {
    puts "Macro $name is not fixed"
    incr macro_errors
  }
  if {[$box xMin] < $keepout_dbu && [$box yMin] < $keepout_dbu} {
    puts "Macro $name overlaps the keep-out"
    incr macro_errors
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "Macro $name overlaps [$other getName]"
      incr macro_errors
    }
  }
}
if {$macro_errors} {
  error "$macro_errors macro placement errors"
}
puts "Macros: [llength $macros] legal"

# check the supplies: every supply pin on its net, and each net's grid connected
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# check that every endpoint is constrained
tee -quiet -file $report_dir/place_check_setup.log {check_setup -verbose}
if {[file size $report_dir/place_check_setup.log] > 0} {
  puts [read [open $report_dir/place_check_setup.log]]
  error "check_setup found unconstrained or unclocked logic"
}

# cells that repair may not choose
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}

# global placement, timing-driven
if {$start_from ne "scan"} {
  # Give every constant load a tie cell of its own before placement: synthesis leaves one tie-high cell for
  # the whole design, and in run R4 it drove 377 pins over 243 x 200 um at 526 ps of slew
  foreach {cell pin} [concat $synth_tie_high $synth_tie_low] {
    repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$cell/$pin] 0]
  }
  set_placement_padding -global -left 0 -right 0
  global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

  # legalize once, because global placement can leave a cell across the keep-out's edge
  detailed_placement
  write_db $build_dir/4_1_global.odb
  if {$stop_after eq "global"} {
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
    exit
  }
}

# Free scan_en and scan_mode for electrical repair alone: both modes hold them by case analysis, so repair would
# leave their nets, which reach every scan flop, clock mux and reset synchronizer, unbuffered (1.3 ns of slew on
# scan_mode after routing in run B2). Their own paths are cut in this session. They are held at 0 again before
# setup repair: with scan_en free, each chain's last flop reaches its scan output through the output's gate, a
# path that no mode times, and in run P8 such paths from other clock domains (-590 ps at scan_out[14]) were the
# worst that setup repair saw, and it stopped after 16 buffers with 440 core_clk endpoints still failing.
# buffer_ports comes after they are freed: it skips a port under a constant, and with scan_en at 0 every
# scan_out port is one (run R3's sign-off: 16 scan outputs driven by their gates with no port buffer).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 2000

# Legalize, letting a cell move up to 100 um: repair can drop a wire buffer over a table macro, 42 um from the
# nearest row, beyond the legalizer's default reach
detailed_placement -max_displacement {100 100}
optimize_mirroring

# Repair setup again against a global route's parasitics: the placement estimate is optimistic on the long
# wires between the table macros and the units (run P9a: +0.1 ps after repair on the estimate, -141.7 ps on the
# global route of the same placement). Nets of over 1000 pins, the ideal clock nets, are not routed here.
global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 1000
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 2000
detailed_placement -max_displacement {100 100}
optimize_mirroring
global_connect
check_placement -verbose
write_db $build_dir/4_place.odb
