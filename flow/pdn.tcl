# Power grid

source flow/libraries.tcl
read_db $build_dir/2_floorplan.odb

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and the kit's M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513

# mesh from the block pins on M9 down to M6
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 4.0

# Space the vias above M6 as the DRC deck wants: the default arrays between M6 and M7 and between M8 and M9
# break its cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids: M5 straps across each macro's M4 supply pins, joined to the M6 straps. A regfile draws its
# 0.8 mW through pins 6 um long between the core grid's M7 straps 21.6 um apart: its grid adds M6 and M7 straps
# over the macro, joined to the M8 straps, so that its current rises next to it (static drop 6.2% -> 1.6% on
# run R1's layout with the M8 and M9 pitch below).
define_pdn_grid -name regfiles -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} \
  -orient {R0 MY}
add_pdn_stripe -grid regfiles -layer M5 -width $m5_width -spacing $m5_spacing -pitch 2.7 -offset 0.5
add_pdn_stripe -grid regfiles -layer M6 -width $m6_width -spacing $m6_spacing -pitch 2.7 -offset 0.5
add_pdn_stripe -grid regfiles -layer M7 -width $m7_width -spacing 0.5 -pitch 3.0 -offset 0.8
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid regfiles -layers {M7 M8}

define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -orient {R0 MY}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch 2.7 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build_dir/3_pdn.odb
