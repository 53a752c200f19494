# Thionville-FCJ libraries and scenes for back-end sessions

source flow/settings.tcl
source flow/backend_settings.tcl
set_thread_count $flow_threads

# physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
source $platform_dir/liberty_suppressions.tcl

# Return the cell libraries of one corner. The flow keeps unpacked copies of the slow and fast views;
# the typical view is read from the kit as shipped.
proc corner_libraries {corner} {
  set files {}
  foreach vt $::vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set pattern asap7sc7p5t_${group}_${vt}VT_$::corner_tag($corner)_nldm_*.lib
      set found [lsort [glob -nocomplain $::build_dir/lib/$pattern]]
      if {![llength $found]} {
        set found [lsort [glob $::lib_dir/$pattern $::lib_dir/$pattern.gz]]
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# Timing views of the session's corners, one corner each; the macros have one typical view for all. A session
# reads one mode: the port budgets that the constraints compute need each corner's timing when they are read.
if {![info exists session_corners]} {
  set session_corners $corners
}
define_corners {*}$session_corners
foreach corner $session_corners {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Read one mode's constraints
proc read_mode_sdc {mode} {
  read_sdc $::mode_sdc($mode)
}
