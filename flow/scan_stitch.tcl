# Scan chain stitching

source flow/settings.tcl
set input_db [expr {[info exists ::env(SCAN_INPUT_DB)] ? $::env(SCAN_INPUT_DB) : "$build_dir/4_1_global.odb"}]
set output_db [expr {[info exists ::env(SCAN_OUTPUT_DB)] ? $::env(SCAN_OUTPUT_DB) : "$build_dir/4_2_scan.odb"}]
set output_netlist [file rootname $output_db].v
set chain_list [expr {[info exists ::env(SCAN_CHAIN_LIST)] ? $::env(SCAN_CHAIN_LIST) : "$build_dir/scan_chains.json"}]
set chain_report $report_dir/scan_chains.txt
read_db $input_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir [file dirname $chain_list]

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set domain_order {fab core rxa tx rxb}

# Return the output pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return the name of the input port on a net, or an empty string
proc net_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Return the input pins of a single-input cell (buffer, inverter) or the clock pin of a clock gate
proc pass_through_inputs {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [list [$inst findITerm CLK]]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} $master]} {
    return $inputs
  }
  return {}
}

# Trace a clock net back through buffers, inverters and clock gates to its fcj_clock_mux; return {domain inverted}
proc clock_domain {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] is not driven by a clock mux"
    }
    set inst [$driver getInst]
    if {[regexp {^u_(core|fab|rxa|rxb|tx)_clock_mux\.} [$inst getName] -> domain]} {
      return [list $domain $inverted]
    }
    set inputs [pass_through_inputs $inst]
    if {[llength $inputs] != 1} {
      error "clock net [$net getName] passes through [$inst getName] ([[$inst getMaster] getName])"
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock net [$net getName] is deeper than 64 cells"
}

# Return an instance name as the netlist writes it, without the database's escapes
proc netlist_name {inst} {
  return [string map {\\\[ \[ \\\] \]} [$inst getName]]
}

# Return the Hilbert curve index of a point on a grid of 2^order cells a side
proc hilbert_index {order x y} {
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$s - 1 - ($x & ($s - 1))}]
        set y [expr {$s - 1 - ($y & ($s - 1))}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Shorten a path by reversing stretches of it where two hops cross (2-opt within a window), keeping both ends
proc shorten_path {units window} {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [$unit getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $units]
  for {set pass 0} {$pass < 8} {incr pass} {
    set reversals 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs $j+1]
        set dy [lindex $ys $j+1]
        if {$ab + abs($cx - $dx) + abs($cy - $dy) > abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)} {
          set first [expr {$i + 1}]
          set units [lreplace $units $first $j {*}[lreverse [lrange $units $first $j]]]
          set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
          set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
          set bx $cx
          set by $cy
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          incr reversals
        }
      }
    }
    if {!$reversals} break
  }
  return $units
}

# find the reset synchronizers, which stay out of the chains, as in the scan swap
set reset_sync {}
foreach inst [$block getInsts] {
  if {[string match $scan_exempt_pattern [$inst getName]]} {
    regexp {^(.*)\.stage2} [$inst getName] -> prefix
    dict set reset_sync $prefix.stage1 1
    dict set reset_sync $prefix.stage2 1
  }
}

# collect the scan flops; every other flop must be a reset synchronizer stage
set flops {}
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    regexp {^(.*?)(\$|$)} [$inst getName] -> register
    if {![dict exists $reset_sync $register]} {
      puts "Flop [$inst getName] ($master) is not a scan flop"
      incr unscanned
    }
  }
}
if {$unscanned} {
  error "$unscanned flops outside the reset synchronizers are not scan flops"
}
puts "Scan flops: [llength $flops]"

# group the flops by clock domain
set domain_nets {}
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $domain_nets $clock_net]} {
    dict set domain_nets $clock_net [clock_domain $clock_net]
  }
  lassign [dict get $domain_nets $clock_net] domain inverted
  if {$inverted} {
    error "flop [$inst getName] is clocked on the falling edge of $domain"
  }
  set domain_of($inst) $domain
  set inverts($inst) [expr {[$inst findITerm QN] ne "NULL"}]
  dict lappend domain_flops $domain $inst
}
foreach domain $domain_order {
  if {![dict exists $domain_flops $domain]} {
    error "no scan flop in the $domain domain"
  }
  puts [format "Domain %-5s %6d flops" $domain [llength [dict get $domain_flops $domain]]]
}

# Find the fcj_sync first stages by name. None may end a chain or a domain's stretch of one, where the scan
# output or a lockup latch would read it as a second load, nor start one.
set first_stage {}
foreach inst $flops {
  if {[regexp {\.stage1(\\\[[0-9]+\\\])?\$} [$inst getName]]} {
    dict set first_stage $inst 1
  }
}
puts "Synchronizer first stages: [dict size $first_stage]"

# Return a path with its ends moved off synchronizer first stages
proc ends_off_first_stages {units} {
  foreach end {0 1} {
    set units [lreverse $units]
    set index 0
    while {$index < [llength $units] && [dict exists $::first_stage [lindex $units $index]]} {
      incr index
    }
    if {$index == [llength $units]} {
      error "a domain holds synchronizer first stages alone"
    }
    if {$index > 0} {
      set units [linsert [lreplace $units $index $index] 0 [lindex $units $index]]
    }
  }
  return $units
}

# Order each domain along a Hilbert curve over the core, flops without a position by name
set core [$block getCoreArea]
set order 10
set span [expr {max([$core dx], [$core dy])}]
set chain_sequence {}
set last_point {}
foreach domain $domain_order {
  set keyed {}
  set unplaced 0
  foreach inst [dict get $domain_flops $domain] {
    if {[$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set cell_x [expr {min((1 << $order) - 1, ($x - [$core xMin]) * (1 << $order) / $span)}]
      set cell_y [expr {min((1 << $order) - 1, ($y - [$core yMin]) * (1 << $order) / $span)}]
      lappend keyed [list [hilbert_index $order $cell_x $cell_y] [$inst getName] $inst]
    } else {
      lappend keyed [list 0 [$inst getName] $inst]
      incr unplaced
    }
  }
  if {$unplaced} {
    puts "Domain $domain: $unplaced flops have no position and are ordered by name"
  }
  set units {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend units [lindex $item 2]
  }
  set units [ends_off_first_stages [shorten_path $units 60]]

  # Walk the domain from whichever end lies nearer the previous domain's last flop
  if {[llength $last_point]} {
    lassign [[lindex $units 0] getLocation] head_x head_y
    lassign [[lindex $units end] getLocation] tail_x tail_y
    lassign $last_point last_x last_y
    if {abs($tail_x - $last_x) + abs($tail_y - $last_y) < abs($head_x - $last_x) + abs($head_y - $last_y)} {
      set units [lreverse $units]
    }
  }
  lappend chain_sequence {*}$units
  set last_point [[lindex $chain_sequence end] getLocation]
}

# Cut the sequence into chains whose lengths differ by one flop at most, never next to a synchronizer first stage
set total [llength $chain_sequence]
set short_length [expr {$total / $scan_chains}]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set remaining [expr {$total - $start}]
  set chains_left [expr {$scan_chains - $chain}]
  set long_needed [expr {$remaining - $chains_left * $short_length}]
  if {$long_needed >= $chains_left} {
    set lengths [list [expr {$short_length + 1}]]
  } elseif {$long_needed > 0} {
    set lengths [list $short_length [expr {$short_length + 1}]]
  } else {
    set lengths [list $short_length]
  }
  set cut {}
  foreach length $lengths {
    set last [lindex $chain_sequence [expr {$start + $length - 1}]]
    set next [lindex $chain_sequence [expr {$start + $length}]]
    if {![dict exists $first_stage $last] && ($next eq "" || ![dict exists $first_stage $next])} {
      set cut $length
      break
    }
  }
  # Where both lengths end next to a first stage, bring the nearest other flop of the domain to the cut. A
  # domain never begins or ends on a first stage, so the flop moved stays inside its domain.
  if {$cut eq ""} {
    set cut [lindex $lengths 0]
    set last_index [expr {$start + $cut - 1}]
    if {[dict exists $first_stage [lindex $chain_sequence $last_index]]} {
      set from $last_index
      while {$from > $start && [dict exists $first_stage [lindex $chain_sequence $from]]} {
        incr from -1
      }
      set moved [lindex $chain_sequence $from]
      set chain_sequence [linsert [lreplace $chain_sequence $from $from] $last_index $moved]
    }
    set next_index [expr {$last_index + 1}]
    if {$next_index < $total && [dict exists $first_stage [lindex $chain_sequence $next_index]]} {
      set from $next_index
      while {$from < $total - 1 && [dict exists $first_stage [lindex $chain_sequence $from]]} {
        incr from
      }
      set moved [lindex $chain_sequence $from]
      set chain_sequence [linsert [lreplace $chain_sequence $from $from] $next_index $moved]
    }
    set last [lindex $chain_sequence $last_index]
    set next [lindex $chain_sequence $next_index]
    if {[dict exists $first_stage $last] || ($next ne "" && [dict exists $first_stage $next])} {
      error "chain $chain can only end next to a synchronizer first stage"
    }
    puts "Chain $chain: flops moved to keep its end off synchronizer first stages"
  }
  lappend chains [lrange $chain_sequence $start [expr {$start + $cut - 1}]]
  incr start $cut
}
if {$start != $total} {
  error "chains hold $start of $total flops"
}

# Find the net that the scan enable reaches. SE pins may sit behind the placer's buffers, which chain up to
# some 40 deep on the untimed scan enable.
set scan_enable_nets {}
foreach inst $flops {
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    error "flop [$inst getName] has no scan enable"
  }
  dict set scan_enable_nets $net 1
}
foreach net [dict keys $scan_enable_nets] {
  set first_net [$net getName]
  for {set depth 0} {$depth < 256 && [net_input_port $net] eq ""} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan enable net $first_net has no driver"
    }
    set inputs [pass_through_inputs [$driver getInst]]
    if {[llength $inputs] != 1 || [string match INV* [[[$driver getInst] getMaster] getName]]} {
      error "scan enable net $first_net is driven by [[$driver getInst] getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {[net_input_port $net] ne "scan_en"} {
    error "SE pins on net $first_net do not come from scan_en"
  }
}

# Return the net that an instance output drives, creating it if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Replace the cell that drives a scan output (the tie-off buffer from synthesis) by an AND with scan_en, and
# return the gate's chain input. Held at 0 outside shift, scan_out then reads 0 as in the RTL, and no functional
# path runs from a chain's last flop, whatever its domain, to a port that the functional constraints refer to core_clk.
proc scan_output_gate {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_out\[$index\]] getNet]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$index]
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$old getMaster] getName]]} {
      error "scan_out\[$index\] is driven by [$old getName] ([[$old getMaster] getName])"
    }
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ::old_inputs [$iterm getNet]
      }
    }
    lassign [$old getLocation] x y
    odb::dbInst_destroy $old
  } else {
    set box [[$block findBTerm scan_out\[$index\]] getBBox]
    set x [$box xMin]
    set y [expr {[$box yMin] - 2 * [[$gate getMaster] getHeight]}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm Y] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  return [$gate findITerm A]
}

# stitch
set report [open $chain_report w]
set json [open $chain_list w]
puts $json "\{\n  \"design\": \"$design_top\",\n  \"chains\": \["
set lockups 0
set total_wire 0.0
set old_inputs {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in_net [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$scan_in_net eq "NULL"} {
    error "port scan_in\[$chain\] has no net"
  }
  set previous_net $scan_in_net
  set previous {}
  set segments {}
  set chain_lockups {}
  set wire 0.0
  set names {}
  set position 0
  foreach inst $members {
    # Put a lockup latch behind the last flop of a domain, clocked like that flop, so that the next domain's
    # first flop takes the value half a cycle later and the trees' insertion difference cannot race the shift.
    if {[llength $previous] && $domain_of($previous) ne $domain_of($inst)} {
      if {[dict exists $first_stage $previous]} {
        error "chain $chain leaves the $domain_of($previous) domain on first stage [$previous getName]"
      }
      set latch_name scan_lockup_${chain}_[llength $chain_lockups]
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [output_net $latch Q]
      lappend chain_lockups [list $latch_name $position $domain_of($previous) $domain_of($inst)]
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    if {[llength $previous]} {
      lassign [$previous getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      set wire [expr {$wire + (abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
    }
    if {![llength $segments] || [lindex $segments end 0] ne $domain_of($inst)} {
      lappend segments [list $domain_of($inst) 0]
    }
    lset segments end 1 [expr {[lindex $segments end 1] + 1}]
    lappend names [format "      {\"name\": \"%s\", \"domain\": \"%s\", \"inverts\": %s}" \
      [netlist_name $inst] $domain_of($inst) [expr {$inverts($inst) ? "true" : "false"}]]
    set previous_net [output_net $inst [expr {$inverts($inst) ? "QN" : "Q"}]]
    set previous $inst
    incr position
  }

  # drive the scan output from the last flop, through its gate
  if {[dict exists $first_stage $previous]} {
    error "chain $chain ends on first stage [$previous getName]"
  }
  [scan_output_gate $chain] connect $previous_net
  lappend lengths [llength $members]
  set total_wire [expr {$total_wire + $wire}]

  # chain list entry
  set lockup_items {}
  foreach item $chain_lockups {
    lassign $item latch_name before from to
    lappend lockup_items [format "{\"name\": \"%s\", \"before\": %d, \"from\": \"%s\", \"to\": \"%s\"}" $latch_name $before $from $to]
  }
  puts $json "    \{\"index\": $chain, \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\","
  puts $json "     \"length\": [llength $members], \"lockups\": \[[join $lockup_items {, }]\],"
  puts $json "     \"flops\": \[\n[join $names ",\n"]\n     \]\}[expr {$chain < $scan_chains - 1 ? "," : ""}]"

  # chain report
  set order_text {}
  foreach segment $segments {
    lappend order_text "[lindex $segment 0]([lindex $segment 1])"
  }
  puts $report [format "chain %2d  length %4d  wire %7.1f um  domains %s" $chain [llength $members] $wire [join $order_text " > "]]
  puts $report [format "          first %s" [netlist_name [lindex $members 0]]]
  puts $report [format "          last  %s" [netlist_name [lindex $members end]]]
  foreach item $chain_lockups {
    lassign $item latch_name before from to
    puts $report [format "          lockup %s between flops %d and %d, %s to %s, clocked by %s" $latch_name \
      [expr {$before - 1}] $before $from $to [[[[$block findInst $latch_name] findITerm CLK] getNet] getName]]
  }
}
puts $json "  \]\n\}"
close $json

# Remove the tie cells that held the scan outputs low, once nothing else reads them
foreach net [lsort -unique $old_inputs] {
  set driver [net_driver $net]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
  } elseif {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    puts "Removing [[$driver getInst] getName], which fed the scan outputs alone"
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# summary
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts $report [format "\nchains %d  flops %d  lengths %d to %d  lockup latches %d  wire %.0f um (flop to flop, Manhattan)" \
  $scan_chains $total $shortest $longest $lockups $total_wire]
close $report
puts [read [open $chain_report]]
if {$longest - $shortest > 1} {
  error "chain lengths differ by [expr {$longest - $shortest}] flops"
}

# legalize the lockup latches and scan-out gates, and connect their supplies
detailed_placement
global_connect

write_db $output_db
write_verilog $output_netlist
