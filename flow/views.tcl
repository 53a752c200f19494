# Hand-off views

# Write each corner's and mode's views in a session of their own: with several corners loaded, a model takes
# the slow corner's clock-to-output at the fast one too.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set session_corners [list $view_corner]
source flow/backend_libraries.tcl
set view_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/6_final.odb"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
read_db $view_db
file mkdir $view_dir

# Extract parasitics with the kit's one rules file in the functional session; the same RC serves every
# corner's SPEF. VIEW_SPEF names parasitics extracted elsewhere instead.
set spef_file $view_dir/${design_top}_$view_corner.spef
if {[info exists ::env(VIEW_SPEF)]} {
  file copy -force $::env(VIEW_SPEF) $spef_file
} elseif {$view_mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file
}
read_spef $spef_file

# Drop the ports' driving cells while the model is written: the model would count them into every arc.
rename set_driving_cell sdc_set_driving_cell
set driving_cells {}
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
set ::clock_tree_built 1
read_mode_sdc $view_mode
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, so with scan_en held every gated
# register is unclocked and the chains that start or end on one get scan_in and scan_out pins without arcs.
# Free scan_en while the shift model is written, as sign-off times shift mode. Its paths stay false, as with
# the value held, and its input delay stays the mode's, so that the SDC below is the mode's own again.
if {$view_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# the mode's timing model
write_timing_model -library_name ${design_top}_${view_mode}_$view_corner -cell_name $design_top \
  $view_dir/${design_top}_${view_mode}_$view_corner.lib
puts "views: wrote ${design_top}_${view_mode}_$view_corner.lib"

# hold scan_en again
if {$view_mode eq "shift"} {
  unset_path_exceptions -from [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_en]
}

# The abstract, netlist and constraints are the same at every corner: write them with the slow one
if {$view_corner eq "ss"} {
  foreach arguments $driving_cells {
    set_driving_cell {*}$arguments
  }
  write_sdc -no_timestamp $view_dir/${design_top}_$view_mode.sdc
  puts "views: wrote ${design_top}_$view_mode.sdc"
  if {$view_mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
    write_verilog -remove_cells [concat [lsearch -all -inline $fill_cells FILLER*] [lsearch -all -inline $fill_cells DECAP*]] \
      $view_dir/$design_top.v
    puts "views: wrote $design_top.lef and $design_top.v"
  }
}
