# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps up to M7 for the bands and the centre, then the M8 and M9
# mesh that the bumps feed
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The four slices draw about 270 mW through M7 and M8, which cost 0.4 ohm a
# square, and the south band packs its registers and hold buffers under the
# M5 and M6 straps. At pitches of 10.8 and 21.6 um the drop reached 1.54% at
# the sensor and then 1.56% in the south band, against 1.5%, so every core
# strap up to M7 runs at the slices' pitch of 5.4 um, and M8 and M9 at 10.8.
# M7 carries few signals and M8 and M9 none.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# vias above M6 at the spacing the deck asks for, not pdngen's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name slices -macro -cells acl_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# action memories: M4 supply bars under the M5 straps
define_pdn_grid -name actions -macro -cells fakeram7_2048x39 -voltage_domains CORE -halo 2.0
add_pdn_connect -grid actions -layers {M4 M5}

# sensor: its own M8 pair straight down to its M7 pins, clear of the core
# straps below M8 so that nothing crosses its M6 signal pins
define_pdn_grid -name sensor -macro -cells tvsensor -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 4.0 -pitch 24.0 -offset 8.0
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
