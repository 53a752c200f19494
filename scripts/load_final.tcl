# Final layout with extracted parasitics

# One mode a session, at SS, TT and FF unless the caller names its corners
if {![info exists session_corners]} {
  set session_corners {ss tt ff}
}
source flow/backend_libraries.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : "$build_dir/views"}]
puts "check: reading $check_db"
read_db $check_db

# each corner's SPEF, then the mode's constraints against the built trees
foreach corner $session_corners {
  puts "check: reading $spef_dir/${design_top}_$corner.spef"
  read_spef -corner $corner $spef_dir/${design_top}_$corner.spef
}
set ::clock_tree_built 1
puts "check: reading the $check_mode constraints"
read_mode_sdc $check_mode
set_propagated_clock [all_clocks]
if {$check_mode eq "shift"} {
  # OpenSTA passes no clock edge through an ICG whose SE pin is held at 1: free scan_en, so that the gated
  # registers are timed in shift mode as sign-off times them
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
