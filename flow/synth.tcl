# Synthesis

source flow/settings.tcl
file mkdir $build_dir $report_dir

# read libraries and macro views
set liberty_files {}
foreach vt $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files [glob $build_dir/lib/asap7sc7p5t_${group}_${vt}VT_SS_*.lib]
  }
}
foreach file $liberty_files {
  yosys read_liberty -lib -overwrite $file
}
foreach macro $macro_masters {
  yosys read_liberty -lib $lib_dir/$macro.lib
}

# read the design
set rtl_files [split [string trim $::env(RTL_FILES)]]
set stub_args {}
if {[info exists ::env(STUB_DIR)] && $::env(STUB_DIR) ne ""} {
  set stub_args [list -y $::env(STUB_DIR) -Y .sv]
}
yosys read_slang --ignore-assertions --top $design_top {*}$stub_args {*}$rtl_files
yosys hierarchy -check -top $design_top

# Elaborate and flatten. Every register is marked keep as soon as it exists, so that no optimization merges
# registers that load the same value: merged, an RTL register kept only another one's name (way_stamp_q as
# way_q's stamp bits, wait_info as ctx_req, a_present as a_pair), and sign-off's rtl check, which pairs the
# final netlist's registers with the RTL's, found no partner for it or for the 2,900 registers behind it
# (run R2). Constant registers are still removed. On run V1 this kept 174 registers more (24,924) and the rtl
# check passed on the stitched placement.
yosys synth -top $design_top -flatten -run begin:coarse
yosys proc
yosys flatten
yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$aldff} {t:$dffsr}
yosys synth -top $design_top -flatten -run coarse:fine
yosys opt -purge

# map small memories to flops, and arithmetic without the stock adder cells
yosys memory_map
yosys opt -full
yosys techmap
yosys opt -fast -purge

# keep register names for equivalence and scan
yosys splitnets
yosys rename -wire t:*DFF*

# map flops
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty [glob $build_dir/lib/asap7sc7p5t_SEQ_RVT_SS_*.lib] {*}$dont_use_args
yosys opt

# map logic, first Vt listed first
set abc_liberty {}
foreach file $liberty_files {
  lappend abc_liberty -liberty $file
}
yosys abc -D $synth_delay_target_ps {*}$abc_liberty {*}$dont_use_args
yosys opt_clean -purge

# tie constants and buffer feedthroughs
yosys hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
yosys setundef -zero
yosys insbuf -buf {*}$synth_buffer
yosys opt_clean -purge
yosys check -assert

# write the netlist and its cell counts
yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
yosys tee -q -o $report_dir/synth_stat.txt stat -top $design_top {*}$abc_liberty
