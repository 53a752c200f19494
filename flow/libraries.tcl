# Thionville-FCJ libraries for OpenROAD sessions

source flow/settings.tcl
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

# timing views, slow and fast, with the macros' typical view at both
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $build_dir/lib/asap7sc7p5t_${group}_${vt}VT_$corner_tag($corner)_*.lib]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
