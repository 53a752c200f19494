# Clock tree skew and insertion delay

set check_mode func
source scripts/load_final.tcl
source flow/clock_tree.tcl

# judge each tree at every corner, core_clk and fab_clk as one set of sinks
set failures 0
puts [format "%-18s %-6s %6s %9s %9s %8s" clocks corner sinks first_ps last_ps skew_ps]
foreach group [clock_tree_groups] {
  foreach corner $session_corners {
    lassign [arrival_summary [clock_sink_arrivals $group $corner]] sinks low high mean skew
    set verdict ok
    if {!$sinks || $skew > $skew_limit_ps || $high > $insertion_limit_ps} {
      set verdict FAIL
      incr failures
    }
    puts [format "%-18s %-6s %6d %9.1f %9.1f %8.1f  %s" [join $group +] $corner $sinks $low $high $skew $verdict]
  }
}

if {$failures} {
  puts "check_clock_tree: FAIL ($failures trees over $skew_limit_ps ps of skew or $insertion_limit_ps ps of insertion delay, or without sinks)"
  exit 1
}
puts "check_clock_tree: PASS (skew at most $skew_limit_ps ps, insertion delay at most $insertion_limit_ps ps)"
