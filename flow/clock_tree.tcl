# Clock tree walks and arrivals

# Return the latest (max) or earliest (min) arrival in ps of a rising clock edge at a clock pin at one corner,
# or an empty string where none of the clocks reaches it
proc pin_clock_arrival {pin clock_names corner {side max}} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> tag_corner clock]} continue
    if {$tag_corner ne $corner || $clock ni $clock_names} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Return {pin_name arrival_ps} for the rising active edge at every register and macro clock pin that the
# clocks reach at one corner, late (max) or early (min). Clock gates are no sinks.
proc clock_sink_arrivals {clock_names corner {side max}} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_names]] {
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    set time [pin_clock_arrival $pin $clock_names $corner $side]
    if {$time ne ""} {
      dict set arrivals [get_full_name $pin] $time
    }
  }
  return $arrivals
}

# Return {sinks min max mean skew} in ps of one arrival dict
proc arrival_summary {arrivals} {
  set times [dict values $arrivals]
  if {![llength $times]} {
    return {0 0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list [llength $times] $low $high $mean [expr {$high - $low}]]
}

# Group the clocks as the trees are judged: core_clk and fab_clk as one set, every other clock alone
proc clock_tree_groups {} {
  set groups [list $::balanced_clocks]
  foreach {clock mux} $::clock_domains {
    if {$clock ni $::balanced_clocks} {
      lappend groups [list $clock]
    }
  }
  return $groups
}

# Return the output net of a clock mux
proc mux_net {mux} {
  return [[[[ord::get_db_block] findInst $mux.u_cell] findITerm Y] getNet]
}

# Return the centre of a box
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tell whether an instance is a buffer of the tree
proc is_tree_buffer {inst} {
  return [expr {[[$inst getMaster] getName] in [concat $::cts_buffers $::balance_buffer]}]
}

# Return {leaf_nets gated_nets trunk_nets} of the tree below a root net. Leaf nets reach registers, macros or
# clock gates, and gated nets lie behind a clock gate.
proc tree_nets {root} {
  set leaves {}
  set gated {}
  set trunks {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net behind_gate
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $behind_gate]
          }
        }
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        incr sinks
        set gated_net [[$inst findITerm GCLK] getNet]
        if {$gated_net ne "NULL"} {
          lappend pending [list $gated_net 1]
        }
      } else {
        incr sinks
      }
    }
    if {$behind_gate} {
      lappend gated $net
    } elseif {$sinks} {
      lappend leaves $net
    } else {
      lappend trunks $net
    }
  }
  return [list $leaves $gated $trunks]
}

# Report skew and insertion delay of each tree at a corner
proc report_trees {file_name} {
  set report [open $file_name w]
  puts $report [format "%-18s %-6s %6s %9s %9s %9s %8s" clocks corner sinks first_ps last_ps mean_ps skew_ps]
  foreach group [clock_tree_groups] {
    foreach corner $::session_corners {
      lassign [arrival_summary [clock_sink_arrivals $group $corner]] sinks low high mean skew
      puts $report [format "%-18s %-6s %6d %9.1f %9.1f %9.1f %8.1f" [join $group +] $corner $sinks $low $high $mean $skew]
    }
  }
  close $report
  puts [read [open $file_name]]
}
