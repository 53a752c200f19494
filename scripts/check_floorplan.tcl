# Floorplan and scan check of a placed database

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/4_1_global.odb"}]
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set tolerance 0.1

# Record one target's outcome
proc verdict {ok text} {
  if {$ok} {
    puts "  pass: $text"
  } else {
    puts "  FAIL: $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_of {object} {
  set box [expr {[string match *dbSBox* $object] ? $object : [$object getBBox]}]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 "exactly one $master at $pattern (found [llength $found])"
    return {}
  }
  return [lindex $found 0]
}

proc near {a b} {
  return [expr {abs($a - $b) <= $::tolerance}]
}

set core [$block getCoreArea]
set core_width [microns [$core xMax]]
set core_height [microns [$core yMax]]

# flow settings
puts "Flow settings"
verdict [expr {$target_utilization == 0.53}] "target utilization 53% (set to [expr {100 * $target_utilization}]%)"
verdict [expr {$signal_layers eq {M1 M2 M3 M4 M5 M6 M7}}] "signal layers M1 to M7 (set to $signal_layers)"
verdict [expr {$keepout_size == 24.0}] "keep-out 24 x 24 um (set to $keepout_size)"
verdict [expr {$pin_channel >= 14.0}] "pin channels at least 14 um (set to $pin_channel)"
verdict [expr {$scan_chains == 16}] "16 scan chains (set to $scan_chains)"
foreach settings [glob -nocomplain flow/*settings.tcl] {
  if {$settings ne "flow/settings.tcl"} {
    source $settings
  }
}
foreach script [lsort [glob flow/*.tcl]] {
  set text [read [open $script]]
  foreach {line layers} [regexp -all -inline -line {set_routing_layers .*-signal (\S+)} $text] {
    if {[string index $layers 0] eq "\$" && [info exists [string range $layers 1 end]]} {
      set layers [set [string range $layers 1 end]]
    }
    verdict [regexp {^M[1-7]-M[1-7]$} $layers] "$script routes signals on $layers"
  }
}

# Utilization: standard cells with taps, and macros, over the core less the keep-out. The 53% is the routed
# design's; on the placed database the cells are projected to it by the growth that the outline was sized with
# (flow/settings.tcl), and scripts/check_utilization.tcl measures the routed design itself.
puts "Utilization"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_width * $core_height - $keepout_size * $keepout_size}]
set placed_utilization [expr {($cell_area + $macro_area) / $free_area}]
set utilization [expr {($cell_area * $cell_area_growth + $macro_area) / $free_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization %.2f%% projected to the routed design (%.2f%% placed, cells grown by %.2f) within %.0f points of %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * $placed_utilization}] $cell_area_growth [expr {100 * $utilization_tolerance}] \
  [expr {100 * $target_utilization}]]
verdict [near [expr {$core_width / $core_height}] $aspect_ratio] [format "aspect ratio %.3f" [expr {$core_width / $core_height}]]

# keep-out
puts "Keep-out"
set keepout [list 0.0 0.0 $keepout_size $keepout_size]
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ox1 <= $ix1 + 0.001 && $oy1 <= $iy1 + 0.001 && $ox2 >= $ix2 - 0.001 && $oy2 >= $iy2 - 0.001}]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_of $blockage] $keepout]} {
    set placement_blocked 1
  }
}
verdict $placement_blocked "hard placement blockage over the keep-out"
foreach layer_name $signal_layers {
  set routed_block 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq $layer_name \
      && [covers [box_of $obstruction] $keepout]} {
      set routed_block 1
    }
  }
  verdict $routed_block "routing obstruction over the keep-out on $layer_name"
}
# Test cell centres, since global placement leaves cells unlegalized across the keep-out's edge
set intruders {}
foreach inst [$block getInsts] {
  lassign [box_of $inst] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  if {[overlaps [list $x $y $x $y] $keepout] || ([[$inst getMaster] isBlock] && [overlaps [list $x1 $y1 $x2 $y2] $keepout])} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {![llength $intruders]}] "no cell in the keep-out ([llength $intruders] found)"
set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box_of $row] $keepout]} {
    incr rows_inside
  }
}
verdict [expr {!$rows_inside}] "no row in the keep-out ($rows_inside found)"
set wires_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in $signal_layers && [overlaps [box_of $shape] $keepout]} {
        incr wires_inside
      }
    }
  }
}
verdict [expr {!$wires_inside}] "no wire on M1 to M7 in the keep-out ($wires_inside found)"

# macros: orientation and place by rule
puts "Macros"
set table {}
for {set way 0} {$way < 4} {incr way} {
  foreach bank {0 1} {
    dict set table $way $bank [macro fakeram_256x128 u_context.u_way${way}_bank${bank}.*]
  }
}
set table_left [lindex [box_of [dict get $table 0 0]] 0]
set table_right [lindex [box_of [dict get $table 3 1]] 2]
set table_bottom [lindex [box_of [dict get $table 0 0]] 1]
for {set way 0} {$way < 4} {incr way} {
  set bank0 [dict get $table $way 0]
  set bank1 [dict get $table $way 1]
  lassign [box_of $bank0] x1 y1 x2 y2
  lassign [box_of $bank1] u1 v1 u2 v2
  verdict [expr {[$bank0 getOrient] eq "MY" && [$bank1 getOrient] eq "R0"}] "way $way: bank 0 in MY, bank 1 in R0"
  verdict [expr {[near $y2 $core_height] && [near $v2 $core_height]}] "way $way: flush with the north edge"
  verdict [near [expr {$u1 - $x2}] $pin_channel] [format "way %d: pin channel %.3f um" $way [expr {$u1 - $x2}]]
  if {$way < 3} {
    set next [lindex [box_of [dict get $table [expr {$way + 1}] 0]] 0]
    verdict [near $next $u2] "way $way: back to back with way [expr {$way + 1}]"
  }
}
verdict [near $table_left [expr {$core_width - $table_right}]] \
  [format "table centred (%.3f um west, %.3f um east)" $table_left [expr {$core_width - $table_right}]]
set counters [macro fakeram_256x64 u_counters.*]
if {$counters ne ""} {
  lassign [box_of $counters] x1 y1 x2 y2
  verdict [expr {[$counters getOrient] in {R0 MY}}] "counters macro in [$counters getOrient]"
  verdict [expr {[near $y2 [expr {$table_bottom - $counters_gap}]] && $x1 >= $table_left - $tolerance \
    && $x2 <= $table_right + $tolerance}] "counters macro $counters_gap um under the table"
}
foreach {unit edge} {u_editor_ba west u_editor_ab east} {
  set even [macro fakeram_256x64 $unit.u_hold_even.*]
  set odd [macro fakeram_256x64 $unit.u_hold_odd.*]
  if {$even eq "" || $odd eq ""} continue
  lassign [box_of $even] x1 y1 x2 y2
  lassign [box_of $odd] u1 v1 u2 v2
  lassign $hold_band band_bottom band_top
  verdict [expr {[$even getOrient] eq "MY" && [$odd getOrient] eq "R0"}] "$unit hold pair faces its channel"
  verdict [near [expr {$u1 - $x2}] $pin_channel] [format "%s hold channel %.3f um" $unit [expr {$u1 - $x2}]]
  verdict [expr {$y1 >= $band_bottom - $tolerance && $y2 <= $band_top + $tolerance && $v1 >= $band_bottom - $tolerance \
    && $v2 <= $band_top + $tolerance}] "$unit hold pair within y $band_bottom to $band_top"
  if {$edge eq "west"} {
    verdict [near $x1 0] "$unit hold pair flush with the west edge"
  } else {
    verdict [near $u2 $core_width] "$unit hold pair flush with the east edge"
  }
}
foreach {buffer prefix} {u_rx_a rxa u_tx_a txa u_rx_b rxb u_tx_b txb} {
  set lane0 [macro fakeregfile_32x46 $buffer.u_lane0.*]
  set lane1 [macro fakeregfile_32x46 $buffer.u_lane1.*]
  if {$lane0 eq "" || $lane1 eq ""} continue
  lassign [box_of $lane0] x1 y1 x2 y2
  lassign [box_of $lane1] u1 v1 u2 v2
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match ${prefix}_data* [$bterm getName]] || [string match ${prefix}_ctrl* [$bterm getName]]} {
      lappend xs [lindex [box_of $bterm] 0]
    }
  }
  set centre [expr {($x1 + $u2) / 2}]
  verdict [expr {[$lane0 getOrient] eq "MY" && [$lane1 getOrient] eq "R0"}] "$buffer regfiles face their channel"
  verdict [near [expr {$u1 - $x2}] $pin_channel] [format "%s regfile channel %.3f um" $buffer [expr {$u1 - $x2}]]
  verdict [expr {$y2 <= 30.0 && $v2 <= 30.0}] "$buffer regfiles in the south band"
  verdict [expr {[llength $xs] && $centre >= [tcl::mathfunc::min {*}$xs] && $centre <= [tcl::mathfunc::max {*}$xs]}] \
    [format "%s regfiles over their own ports (centre %.1f um)" $buffer $centre]
}

# every macro R0 or MY, fixed, and every narrow gap blocked
set boxes [list $keepout]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    verdict [expr {[$inst getOrient] in {R0 MY} && [$inst isFixed]}] "[$inst getName] fixed in R0 or MY"
    lappend boxes [box_of $inst]
  }
}
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [box_of $blockage]
  }
}
proc blocked {gap} {
  foreach box $::hard {
    if {[covers $box $gap]} {
      return 1
    }
  }
  return 0
}
set open_gaps 0
foreach a $boxes {
  lassign $a ax1 ay1 ax2 ay2
  foreach b $boxes {
    lassign $b bx1 by1 bx2 by2
    set low_y [expr {max($ay1, $by1)}]
    set high_y [expr {min($ay2, $by2)}]
    set low_x [expr {max($ax1, $bx1)}]
    set high_x [expr {min($ax2, $bx2)}]
    if {$bx1 - $ax2 > 0.001 && $bx1 - $ax2 < $pin_channel - 0.001 && $high_y > $low_y && ![blocked [list $ax2 $low_y $bx1 $high_y]]} {
      incr open_gaps
    }
    if {$by1 - $ay2 > 0.001 && $by1 - $ay2 < $pin_channel - 0.001 && $high_x > $low_x && ![blocked [list $low_x $ay2 $high_x $by1]]} {
      incr open_gaps
    }
  }
}
verdict [expr {!$open_gaps}] "every gap under $pin_channel um between macros is blocked ($open_gaps open)"

# pins: sides and order
puts "Pins"
proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [box_of $bterm] x1 y1 x2 y2
  return [expr {($x1 + $x2) / 2}]
}
proc pin_side {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return none
  }
  lassign [box_of $bterm] x1 y1 x2 y2
  if {$y1 <= 0.001} {
    return south
  }
  if {$y2 >= $::core_height - 0.001} {
    return north
  }
  return other
}
set misplaced {}
set layers_off {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $name]
  set want north
  if {[regexp {^(rx[ab]_|tx[ab]_|tx_clk)} $name]} {
    set want south
  }
  if {$side ne $want} {
    lappend misplaced "$name ($side)"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni $signal_layers} {
        lappend layers_off $name
      }
    }
  }
}
verdict [expr {![llength $misplaced]}] "link ports on the south edge, all others on the north ([lrange $misplaced 0 4])"
verdict [expr {![llength $layers_off]}] "signal pins on M1 to M7 ([lrange $layers_off 0 4])"

set tx_clock [pin_x tx_clk]
set order_errors {}
foreach {prefix side} {rxa west txa west rxb east txb east} {
  foreach kind {data ctrl} width {64 8} {
    set last -1.0
    for {set bit 0} {$bit < $width} {incr bit} {
      set x [pin_x ${prefix}_${kind}\[$bit\]]
      if {$x <= $last} {
        lappend order_errors ${prefix}_${kind}\[$bit\]
      }
      if {($side eq "west") != ($x < $tx_clock)} {
        lappend order_errors ${prefix}_${kind}\[$bit\]
      }
      if {$x < $south_pin_start} {
        lappend order_errors ${prefix}_${kind}\[$bit\]
      }
      set last $x
    }
  }
}
if {[pin_x txa_data\[0\]] < [pin_x rxa_data\[63\]] || [pin_x txb_data\[0\]] < [pin_x rxb_data\[63\]]} {
  lappend order_errors "receive before transmit"
}
verdict [expr {![llength $order_errors]}] "south pins from x = $south_pin_start in lane order, link A west of tx_clk ([lrange $order_errors 0 4])"
set west_errors {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[pin_side $name] ne "north"} continue
  set x [pin_x $name]
  if {[regexp {^(cfg_|rst_|scan_in|scan_clk|scan_mode|scan_en)} $name] && $x >= $table_left} {
    lappend west_errors $name
  }
  if {[regexp {^(evt_|scan_out)} $name] && $x <= $table_right} {
    lappend west_errors $name
  }
}
verdict [expr {![llength $west_errors]}] "configuration, resets and scan inputs west of the table, events and scan outputs east ([lrange $west_errors 0 4])"
set channel_left [lindex [box_of [dict get $table 1 0]] 2]
set channel_right [lindex [box_of [dict get $table 1 1]] 0]
foreach clock {core_clk fab_clk} {
  set x [pin_x $clock]
  verdict [expr {[pin_side $clock] eq "north" && $x > $channel_left && $x < $channel_right}] \
    [format "%s in way 1's pin channel (x %.2f um)" $clock $x]
}

# layers above M7 carry supply only
puts "Layers"
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}}]] {
      if {$layer in {M8 M9}} {
        incr high_signal
      }
    }
  }
}
verdict [expr {!$high_signal}] "no signal wire on M8 or M9 ($high_signal nets)"
foreach layer_name {M8 M9} {
  set straps 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} {
          incr straps
        }
      }
    }
  }
  verdict [expr {$straps > 0}] "supply straps on $layer_name ($straps shapes)"
}

# scan: every flop but the reset synchronizers is a scan flop on scan_en
puts "Scan"
set plain {}
set loose {}
set scan_count 0
set scan_enable [$block findNet scan_en]

# Follow a net back through buffers to its source net; repair chains scan_en through about 70 buffers
proc source_net {net} {
  for {set depth 0} {$depth < 4096 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set traced {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_count
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $traced $net]} {
      dict set traced $net [source_net $net]
    }
    if {[dict get $traced $net] ne $scan_enable} {
      lappend loose [$inst getName]
    }
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain [$inst getName]
  }
}
set unexpected {}
foreach name $plain {
  if {![regexp {^(.*)\.stage([12])(\$|$)} $name -> prefix stage]} {
    lappend unexpected $name
    continue
  }
  set partner [expr {$stage == 1 ? "stage2" : "stage1"}]
  set found 0
  foreach other $plain {
    if {[string match "$prefix.$partner*" $other]} {
      set found 1
    }
  }
  if {!$found} {
    lappend unexpected $name
  }
}
verdict [expr {$scan_count > 0 && ![llength $unexpected]}] \
  "$scan_count scan flops, [llength $plain] reset synchronizer flops, no other plain flop ([lrange $unexpected 0 4])"
verdict [expr {![llength $loose]}] "every scan flop enabled by scan_en, through buffers only ([llength $loose] not)"
foreach bus {scan_in scan_out} {
  set unplaced 0
  for {set bit 0} {$bit < $scan_chains} {incr bit} {
    set bterm [$block findBTerm $bus\[$bit\]]
    if {$bterm eq "NULL" || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      incr unplaced
    }
  }
  verdict [expr {!$unplaced}] "$scan_chains $bus pins placed"
}
puts "  note: chain stitching and lockup latches are not checked here"

if {$failures} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
