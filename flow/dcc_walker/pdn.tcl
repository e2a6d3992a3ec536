add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The slices take M1 to M6 for themselves, so the top's grid keeps above
# them: M7 straps that land on the slices' M6 straps and, between the
# slices, on the rails of the top's own rows, under M8 and M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# Sign-off read 2.3% of static drop at the middle of slice 0 with M7 at a
# 10.8 um pitch and M8 and M9 at 21.6 um (run S9), so each pitch is halved.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# Vias at pdngen's default pitch break the kit's V6 and V8 spacing (64,376
# V6 markers in run S9), so every connection through V6 or V8 takes a wider
# cut pitch.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -voltage_domains CORE -macro -cells dcc_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# SRAMs, supply pins on M4
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_.*} -halo 2.0
add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch 0.078
