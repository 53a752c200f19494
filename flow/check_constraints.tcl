# Constraint check of one mode

source flow/libraries.tcl
set mode $::env(MODE)
read_db $::env(CHECK_ODB)
file mkdir $report_dir

# read the mode's constraints; a name that matches nothing stops the check
tee -quiet -file $report_dir/check_${mode}_sdc.log "read_sdc constraints/$mode.sdc"
set sdc_log [read [open $report_dir/check_${mode}_sdc.log]]
if {[regexp -line {^.*(Warning|Error|not found).*$} $sdc_log line]} {
  error "constraints/$mode.sdc: $line"
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every gated register unclocked in
# shift. Free scan_en here so that the gated registers are clocked and checked; sign-off times the held mode itself.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# every endpoint constrained, every register clocked
tee -quiet -file $report_dir/check_${mode}_setup.log {check_setup -verbose}
set findings [read [open $report_dir/check_${mode}_setup.log]]
if {[string trim $findings] ne ""} {
  puts $findings
  error "check_setup in $mode mode is not clean"
}
puts "Constraints of $mode mode: every endpoint constrained"
