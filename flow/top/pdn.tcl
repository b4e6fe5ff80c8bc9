add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The slices' current runs down M7 and M6 into their M5 pins, so M6 straps come every 2.7 um and
# M7 straps every 5.4 um. M6 stays 0.288 um wide, the only width that the wide V5 cut fills.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.9 -pitch 7.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.9 -pitch 7.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the default via arrays break the cut spacing of the deck, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slice brings its supply up to M5 pins, which the M6 straps above join.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells ldr_slice -halo 0
add_pdn_connect -grid slice -layers {M5 M6}

# SRAMS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_2048x39} -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
