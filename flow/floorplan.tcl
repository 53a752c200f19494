# Floorplan

source flow/libraries.tcl
read_verilog $build_dir/1_synth.v
link_design $design_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure cell and macro area
set cell_area 0.0
set macro_area 0.0
set scan_delta 0.0
set flop_area [[[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] getArea]
set scan_area [[[ord::get_db] findMaster $scan_flop] getArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      set scan_delta [expr {$scan_delta + ($scan_area - $flop_area) / double($dbu * $dbu)}]
    }
  }
}

# The outline is fixed (settings.tcl). The derivation that sized it is kept and printed beside it: size for
# the target utilization of the routed design: repair, the clock trees and hold buffers
# grow the standard cells by the stated factor after this point, taps estimated from the row count
set keepout_area [expr {$keepout_size * $keepout_size}]
set site_width 0.054
set row_height 0.27
set tap_area [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getArea] / double($dbu * $dbu)}]
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {(($cell_area + $scan_delta + $tap_estimate) * $cell_area_growth + $macro_area) / $target_utilization + $keepout_area}]
  set core_width [expr {sqrt($core_area * $aspect_ratio)}]
  set core_height [expr {$core_width / $aspect_ratio}]
  set tap_estimate [expr {($core_height / $row_height) * ($core_width / $tap_distance + 2) * $tap_area}]
}
set core_width [expr {round($core_width / $site_width / 2) * 2 * $site_width}]
set core_height [expr {round($core_height / $row_height / 2) * 2 * $row_height}]
puts [format "Cell area %.1f um2 (scan adds %.1f, taps about %.1f), macro area %.1f um2" \
  $cell_area $scan_delta $tap_estimate $macro_area]
puts [format "Derived core %.3f x %.3f um (for comparison only)" $core_width $core_height]
set core_width $core_width_fixed
set core_height $core_height_fixed
puts [format "Core %.3f x %.3f um (fixed outline)" $core_width $core_height]
initialize_floorplan -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Drop the rows along the south and north edges, whose rails would meet the edge pins and find no strap
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($edge_row_margin * $dbu) || [$box yMax] > round(($core_height - $edge_row_margin) * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# Find a macro by master and hierarchy, never by a list of coordinates
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master at $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place the exchange table: four facing pairs, back to back, flush north and centred
lassign [macro_size [find_macro fakeram_256x128 u_context.u_way0_bank0.*]] table_width table_height
set pair_width [expr {2 * $table_width + $pin_channel}]
set table_x [expr {round(($core_width - 4 * $pair_width) / 2 / 0.048) * 0.048}]
# Start one track pitch low, since place_macro moves the pins up onto the M4 tracks by up to one pitch
set table_y [expr {$core_height - $table_height - 0.048}]
set channels {}
for {set way 0} {$way < 4} {incr way} {
  set x [expr {$table_x + $way * $pair_width}]
  place_macro -macro_name [[find_macro fakeram_256x128 u_context.u_way${way}_bank0.*] getName] \
    -location [list $x $table_y] -orientation MY
  place_macro -macro_name [[find_macro fakeram_256x128 u_context.u_way${way}_bank1.*] getName] \
    -location [list [expr {$x + $table_width + $pin_channel}] $table_y] -orientation R0
  lappend channels [list [expr {$x + $table_width}] $table_y [expr {$x + $table_width + $pin_channel}] $core_height]
}

# Place the counters macro under way 2, bank 0, pins toward way 2's channel. A small gap keeps its pins'
# wires off the lowest read-data pin of the bank above, which broke M4 spacing when the two abutted.
set counters [find_macro fakeram_256x64 u_counters.*]
lassign [macro_size $counters] small_width small_height
place_macro -macro_name [$counters getName] \
  -location [list [expr {$table_x + 2 * $pair_width}] [expr {$table_y - $small_height - $counters_gap}]] -orientation MY

# place the hold pairs at the west (BA) and east (AB) edges, outer macro flush with the edge
lassign $hold_band hold_y hold_top
place_macro -macro_name [[find_macro fakeram_256x64 u_editor_ba.u_hold_even.*] getName] \
  -location [list 0 $hold_y] -orientation MY
place_macro -macro_name [[find_macro fakeram_256x64 u_editor_ba.u_hold_odd.*] getName] \
  -location [list [expr {$small_width + $pin_channel}] $hold_y] -orientation R0
lappend channels [list $small_width $hold_y [expr {$small_width + $pin_channel}] $hold_top]
set east_x [expr {$core_width - 2 * $small_width - $pin_channel}]
place_macro -macro_name [[find_macro fakeram_256x64 u_editor_ab.u_hold_even.*] getName] \
  -location [list $east_x $hold_y] -orientation MY
place_macro -macro_name [[find_macro fakeram_256x64 u_editor_ab.u_hold_odd.*] getName] \
  -location [list [expr {$core_width - $small_width}] $hold_y] -orientation R0
lappend channels [list [expr {$east_x + $small_width}] $hold_y [expr {$east_x + $small_width + $pin_channel}] $hold_top]

# order the south edge pins: link A receive and transmit, tx_clk, link B, each in lane order
proc lane_order {prefix} {
  set names {}
  foreach lane {0 1} {
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
      lappend names ${prefix}_data\[$bit\]
    }
    for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
      lappend names ${prefix}_ctrl\[$bit\]
    }
  }
  return $names
}
set link_a_receive [linsert [lane_order rxa] 36 rxa_clk rxa_valid]
set link_b_receive [linsert [lane_order rxb] 36 rxb_clk rxb_valid]
set south_pins [concat $link_a_receive [lane_order txa] tx_clk $link_b_receive [lane_order txb]]

# Spread pins evenly over a span of the edge, on the vertical pin layer's tracks
proc spread_pins {names x_start x_end y} {
  set count [llength $names]
  set pitch [expr {($x_end - $x_start) / $count}]
  set index 0
  foreach name $names {
    set x [expr {$x_start + ($index + 0.5) * $pitch}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    incr index
  }
  return $pitch
}
set south_pitch [spread_pins $south_pins $south_pin_start [expr {$core_width - 2.0}] 0]
puts [format "South edge: %d pins at %.3f um pitch" [llength $south_pins] $south_pitch]

# place the elastic buffers' regfile pairs facing a channel just north of their own ports
proc port_span {names} {
  set xs {}
  foreach name $names {
    set bterm [[ord::get_db_block] findBTerm $name]
    lappend xs [expr {[[$bterm getBBox] xCenter] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set buffers [list u_rx_a [lane_order rxa] u_tx_a [lane_order txa] u_rx_b [lane_order rxb] u_tx_b [lane_order txb]]
foreach {buffer ports} $buffers {
  set lane0 [find_macro fakeregfile_32x46 $buffer.u_lane0.*]
  lassign [macro_size $lane0] regfile_width regfile_height
  lassign [port_span $ports] span_start span_end
  set pair [expr {2 * $regfile_width + $pin_channel}]
  set x [expr {round((($span_start + $span_end) / 2 - $pair / 2) / 0.048) * 0.048}]
  place_macro -macro_name [$lane0 getName] -location [list $x $regfile_band_y] -orientation MY
  place_macro -macro_name [[find_macro fakeregfile_32x46 $buffer.u_lane1.*] getName] \
    -location [list [expr {$x + $regfile_width + $pin_channel}] $regfile_band_y] -orientation R0
  lappend channels [list [expr {$x + $regfile_width}] $regfile_band_y [expr {$x + $regfile_width + $pin_channel}] \
    [expr {$regfile_band_y + $regfile_height}]]
}

# fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# north edge: configuration, resets and scan inputs west of the table, events and scan outputs east of it
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names $name\[$bit\]
  }
  return $names
}
set west_names [concat [bus cfg_tdata 64] [bus cfg_tkeep 8] cfg_tlast cfg_tvalid cfg_tready \
  rst_core_n rst_fab_n rst_rxa_n rst_rxb_n rst_tx_n scan_clk scan_mode scan_en [bus scan_in 16]]
set east_names [concat [bus evt_tdata 64] [bus evt_tkeep 8] evt_tlast evt_tvalid evt_tready [bus scan_out 16]]
spread_pins $west_names 1.0 [expr {$table_x - 1.0}] $core_height
spread_pins $east_names [expr {$table_x + 4 * $pair_width + 1.0}] [expr {$core_width - 1.0}] $core_height

# bring core_clk and fab_clk in side by side at the centre of way 1's pin channel
set clock_x [expr {$table_x + $pair_width + $table_width + $pin_channel / 2}]
spread_pins {core_clk fab_clk} [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}] $core_height

# keep-out at the south-west corner: no cells and no wires on the signal layers
set keepout [odb::dbBlockage_create $block 0 0 [expr {round($keepout_size * $dbu)}] [expr {round($keepout_size * $dbu)}]]
foreach layer_name $signal_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    0 0 [expr {round($keepout_size * $dbu)}] [expr {round($keepout_size * $dbu)}]
}

# Block every gap under the channel width between two obstacles (macros, keep-out) or an obstacle and the edge
set obstacles [list [list 0 0 $keepout_size $keepout_size]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set gaps 0
set gap_boxes {}
proc block_gap {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  incr ::gaps
  lappend ::gap_boxes [list $x1 $y1 $x2 $y2]
}
foreach a $obstacles {
  lassign $a ax1 ay1 ax2 ay2
  foreach b $obstacles {
    lassign $b bx1 by1 bx2 by2
    set gap_x [expr {$bx1 - $ax2}]
    set gap_y [expr {$by1 - $ay2}]
    set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    if {$gap_x > 0 && $gap_x < $pin_channel && $overlap_y > 0} {
      block_gap $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]
    }
    if {$gap_y > 0 && $gap_y < $pin_channel && $overlap_x > 0} {
      block_gap [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1
    }
  }
  if {$ax1 > 0 && $ax1 < $pin_channel} {
    block_gap 0 $ay1 $ax1 $ay2
  }
  if {$ax2 < $core_width && $core_width - $ax2 < $pin_channel} {
    block_gap $ax2 $ay1 $core_width $ay2
  }
  if {$ay1 > 0 && $ay1 < $pin_channel} {
    block_gap $ax1 0 $ax2 $ay1
  }
}
puts "Blocked $gaps gaps under $pin_channel um"

# Keep logic out of the pin channels and their mouths; repair buffers may still go there
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set mouth [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round(max(0, $y1 - $mouth_depth) * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(min($core_height, $y2 + $mouth_depth) * $dbu)}]]
  $mouth setSoft
}

# Cut the rows at the keep-out and the blocked gaps, so that no tap or endcap lands there
proc cut_rows_at {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] bx1 by1 bx2 by2
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= $by1 || [$rbox yMin] >= $by2 || [$rbox xMax] <= $bx1 || [$rbox xMin] >= $bx2} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$rbox yMin]
    set pieces [list [list [$rbox xMin] [expr {$bx1 - ($bx1 - [$rbox xMin]) % $step}]] \
      [list [expr {$bx2 + (($step - ($bx2 - [$rbox xMin]) % $step) % $step)}] [$rbox xMax]]]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece x1 x2
      set sites [expr {($x2 - $x1) / $step}]
      if {$sites * $step < $::pin_channel * $dbu} continue
      odb::dbRow_create $block ${name}_$index $site $x1 $y $orient HORIZONTAL $sites $step
      incr index
    }
  }
}
cut_rows_at [list 0 0 $keepout_size $keepout_size]
foreach box $gap_boxes {
  cut_rows_at $box
}

# taps, keeping the rows inside the pin channels
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$pin_channel - 2 * $macro_halo}]

# Replace every flop but the reset synchronizers by its scan twin under the same name. SDFH has only QN, like DFFHQN,
# so the data pins carry over. SE joins scan_en, and SI takes the flop's own QN until the chains are stitched, so
# that no crossing reaches a synchronizer through its scan input meanwhile.
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
set reset_sync {}
foreach inst [$block getInsts] {
  if {[string match $scan_exempt_pattern [$inst getName]]} {
    regexp {^(.*)\.stage2} [$inst getName] -> prefix
    dict set reset_sync $prefix.stage1 1
    dict set reset_sync $prefix.stage2 1
  }
}
set swapped 0
set exempt 0
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  regexp {^(.*?)(\$|$)} [$inst getName] -> register
  if {[dict exists $reset_sync $register]} {
    incr exempt
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$twin findITerm $pin] connect [dict get $nets $pin]
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Scan swap: $swapped flops to $scan_flop, $exempt reset synchronizer flops kept"

# write the checkpoint
file mkdir $report_dir
write_db $build_dir/2_floorplan.odb
set report [open $report_dir/floorplan.txt w]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report "scan_flops $swapped"
puts $report "reset_sync_flops $exempt"
puts $report "gap_blockages $gaps"
close $report
