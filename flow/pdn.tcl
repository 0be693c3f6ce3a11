source flow/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps, and a mesh of M6 to M9
# Stacks straight from the rails to M9 leave the rails unjoined between the M8 straps
# (PDN-0179), so the rails first reach M5 straps. Each layer from M5 up has straps of its
# own, because a stack that skips a layer leaves a pad on it as tall as the strap above,
# over M6's 640 nm width limit, and V7 cuts without M7 enclosure. The M5 straps share the
# mesh's 10.8 um pitch: the rails carry little current between them, and a five times
# finer pitch lowered the drop by only 0.36 points of the supply while it took a sixth of
# M5's tracks. The notch's obstructions cut the mesh to the L. The M9 straps are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The kit's deck wants more cut spacing than pdngen gives on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# Short M5 straps over each memory join its M4 supply stripes to the M6 straps above.
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -pitch 4.32 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
