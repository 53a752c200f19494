# SLVT share of cells

source flow/settings.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
puts "check: reading $check_db"
read_db $check_db

# count logic cells by threshold flavour; taps, fill and decap are no logic
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    puts "check: $name has no threshold flavour"
    exit 1
  }
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts [format "check: %-2s %6d cells (%.2f%%)" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
set share [expr {double([dict get $counts SL]) / max($total, 1)}]

if {!$total || $share > $slvt_share_limit} {
  puts [format "check_slvt: FAIL (SLVT %.2f%% of %d cells, limit %.0f%%)" [expr {100 * $share}] $total [expr {100 * $slvt_share_limit}]]
  exit 1
}
puts [format "check_slvt: PASS (SLVT %.2f%% of %d cells, limit %.0f%%)" [expr {100 * $share}] $total [expr {100 * $slvt_share_limit}]]
