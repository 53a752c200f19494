# Picture of the final layout for the README: doc/images/route.png is written by this script (make image)

source flow/settings.tcl
set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$build_dir/6_final.odb"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "doc/images/route.png"}]
read_db $image_db
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image_file
puts "image: wrote $image_file from $image_db"
