# Picture of the final layout for the README: doc/images/route.png is written by this script (make image)

source flow/settings.tcl
set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$build_dir/6_final.odb"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "doc/images/route.png"}]
read_db $image_db

# Show the macros, the blockages and the clock trunks: the trees are routed on M6 and M7, and every other layer
# and the signal and supply nets are hidden so that the trunks can be seen
set options {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
foreach nets {Signal Power Ground} {
  lappend options -display_option [list Nets/$nets false]
}
save_image -width 1000 {*}$options $image_file
puts "image: wrote $image_file from $image_db"
