#!/usr/bin/env tclsh
# Liberty model arcs

source flow/settings.tcl
source flow/backend_settings.tcl
if {[llength $argv] != 1} {
  puts "usage: tclsh scripts/check_models.tcl FOLDER"
  exit 2
}
set model_dir [lindex $argv 0]

# Ports whose arcs each mode's model must keep: inputs need a setup and a hold arc, outputs a clock-to-output
# arc, each on the clock that the mode's constraints give the port. evt_tkeep is tied to ones and has none.
set required_arcs {
  shift input scan_clk {scan_in}
  shift output scan_clk {scan_out}
  func input rxa_clk {rxa_data rxa_ctrl rxa_valid}
  func input rxb_clk {rxb_data rxb_ctrl rxb_valid}
  func input fab_clk {cfg_tdata cfg_tkeep cfg_tlast cfg_tvalid evt_tready}
  func output tx_clk {txa_data txa_ctrl txb_data txb_ctrl}
  func output fab_clk {cfg_tready evt_tdata evt_tlast evt_tvalid}
}
set chain_ports {scan_in scan_out}

# Read one model into ::types (bus type name to bit range), ::buses (bus name to type), ::pins and ::arcs
# (pin name to a list of timing_type and related_pin pairs). Return an error message, or "" when it reads.
proc read_model {file_name} {
  array unset ::types
  array unset ::buses
  array unset ::pins
  array unset ::arcs
  set channel [open $file_name]
  set text [read $channel]
  close $channel

  # join continued lines, keeping line numbers for messages
  set lines {}
  set pending ""
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {$pending eq ""} {
      set start $number
    }
    if {[regexp {^(.*)\\\s*$} $line -> head]} {
      append pending $head " "
      continue
    }
    lappend lines $start "$pending$line"
    set pending ""
  }
  if {$pending ne ""} {
    return "$file_name:$start: continued line runs past the end"
  }

  # walk the groups
  set stack {}
  set in_comment 0
  set cells {}
  foreach {number line} $lines {
    set line [string trim $line]
    if {$in_comment} {
      if {[string first "*/" $line] < 0} continue
      set line [string trim [string range $line [expr {[string first "*/" $line] + 2}] end]]
      set in_comment 0
    }
    regsub -all {/\*.*?\*/} $line "" line
    if {[regexp {^(.*?)/\*} $line -> head]} {
      set line [string trim $head]
      set in_comment 1
    }
    if {$line eq ""} continue
    set group [lindex $stack end]
    set kind [lindex $group 0]

    if {$line eq "\}"} {
      if {![llength $stack]} {
        return "$file_name:$number: closing brace outside every group"
      }
      if {$kind eq "timing"} {
        foreach pin [timing_pins $stack] {
          lappend ::arcs($pin) [list [dict get [lindex $group 2] timing_type] [dict get [lindex $group 2] related_pin]]
        }
      }
      set stack [lrange $stack 0 end-1]
      continue
    }

    # group opening: name (argument) and a brace
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> name argument]} {
      if {$name eq "cell"} {
        lappend cells $argument
      }
      if {$name eq "pin"} {
        set ::pins($argument) 1
      }
      lappend stack [list $name $argument [dict create timing_type "" related_pin "" bus_type "" bit_from "" bit_to ""]]
      continue
    }

    # simple attribute: name : value ;
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> name value]} {
      if {[llength $stack] && [dict exists [lindex $group 2] $name]} {
        lset stack end 2 [dict replace [lindex $group 2] $name $value]
        set group [lindex $stack end]
      }
      if {$kind eq "type" && $name in {bit_from bit_to}} {
        set ::types([lindex $group 1]) [list [dict get [lindex $group 2] bit_from] [dict get [lindex $group 2] bit_to]]
      }
      if {$kind eq "bus" && $name eq "bus_type"} {
        set ::buses([lindex $group 1]) $value
      }
      continue
    }

    # complex attribute: name (values) ;
    if {[regexp {^(\w+)\s*\(.*\)\s*;?$} $line]} continue
    return "$file_name:$number: cannot parse \"$line\""
  }
  if {[llength $stack]} {
    return "$file_name: the file ends inside group [lindex $stack end 0] ([lindex $stack end 1])"
  }
  if {$in_comment} {
    return "$file_name: the file ends inside a comment"
  }
  if {$cells ne [list $::design_top]} {
    return "$file_name: holds cells {$cells} instead of the one cell $::design_top"
  }
  return ""
}

# Return the pins that a timing group applies to: its pin, or every bit of its bus
proc timing_pins {stack} {
  set owner [lindex $stack end-1]
  if {[lindex $owner 0] eq "pin"} {
    return [list [lindex $owner 1]]
  }
  if {[lindex $owner 0] eq "bus"} {
    return [bus_bits [lindex $owner 1]]
  }
  return {}
}

# Return the bit names of a bus, or {} when its type is unknown
proc bus_bits {bus} {
  if {![info exists ::buses($bus)] || ![info exists ::types($::buses($bus))]} {
    return {}
  }
  lassign $::types($::buses($bus)) from to
  if {![string is integer -strict $from] || ![string is integer -strict $to]} {
    return {}
  }
  set bits {}
  for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return $bits
}

# Return 1 when the pin has an arc of one of the timing types on the clock
proc has_arc {pin timing_types clock} {
  if {![info exists ::arcs($pin)]} {
    return 0
  }
  foreach arc $::arcs($pin) {
    lassign $arc timing_type related_pin
    if {$timing_type in $timing_types && $related_pin eq $clock} {
      return 1
    }
  }
  return 0
}

set failures 0
foreach mode $flow_modes {
  foreach corner $view_corners {
    set file_name $model_dir/${design_top}_${mode}_$corner.lib
    if {![file readable $file_name]} {
      puts "check_models: $file_name is missing"
      incr failures
      continue
    }
    puts "check_models: reading $file_name"
    set message [read_model $file_name]
    if {$message ne ""} {
      puts "check_models: $message"
      incr failures
      continue
    }

    foreach {rule_mode direction clock ports} $required_arcs {
      if {$rule_mode ne $mode} continue
      foreach port $ports {
        # the port's pins: each bit of a bus, or the port itself
        if {[info exists ::buses($port)]} {
          set bits [bus_bits $port]
          if {![llength $bits]} {
            puts "check_models: $file_name: bus $port has no bit range"
            incr failures
            continue
          }
        } elseif {[info exists ::pins($port)]} {
          set bits [list $port]
        } else {
          puts "check_models: $file_name: no pin or bus $port"
          incr failures
          continue
        }
        if {$port in $chain_ports && [llength $bits] != $scan_chains} {
          puts "check_models: $file_name: $port has [llength $bits] bits for $scan_chains chains"
          incr failures
        }

        # every bit's arcs
        set missing {}
        foreach bit $bits {
          if {![info exists ::pins($bit)]} {
            lappend missing "$bit (no pin)"
            continue
          }
          if {$direction eq "input"} {
            if {![has_arc $bit {setup_rising setup_falling} $clock]} {
              lappend missing "$bit (setup)"
            }
            if {![has_arc $bit {hold_rising hold_falling} $clock]} {
              lappend missing "$bit (hold)"
            }
          } elseif {![has_arc $bit {rising_edge falling_edge} $clock]} {
            lappend missing "$bit (clock to output)"
          }
        }
        set kinds [expr {$direction eq "input" ? "setup and hold" : "clock-to-output"}]
        set complete [expr {[llength $bits] - [llength [lsort -unique [lmap item $missing {lindex $item 0}]]]}]
        puts "check_models: $mode $corner $port: $complete of [llength $bits] pins with $kinds arcs on $clock"
        if {[llength $missing]} {
          puts "check_models: $mode $corner $port lacks: [join $missing {, }]"
          incr failures
        }
      }
    }
  }
}

if {$failures} {
  puts "check_models: FAIL ($failures findings in $model_dir)"
  exit 1
}
puts "check_models: PASS ([expr {[llength $flow_modes] * [llength $view_corners]}] models in $model_dir)"
