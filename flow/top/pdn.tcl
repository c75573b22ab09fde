add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_connect -grid top -layers {M1 M2}

# band and strips, cut away over the tiles
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M7 straps over everything, and the mesh that the bumps feed
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: supply pins on M6 under the M7 straps
define_pdn_grid -name tiles -macro -cells qdc_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: turned on their side, so their M4 supply shapes run upright and meet the M6 straps
define_pdn_grid -name rams -macro -cells fakeram7_2048x39 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid rams -layers {M4 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078

pdngen
