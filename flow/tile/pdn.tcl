add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# rails on M1, doubled on M2 where the via stacks to the M5 straps land
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_connect -grid tile -layers {M1 M2}

# Straps, supply pins on M6. The 18 nm rails and their single-cut stacks hold most of the static
# drop, so an M5 pair stands every 2.7 um and no cell is more than 1.35 um of rail from a stack.
# The M6 pairs are centred on the core, so that the rows at both long edges lie near a strap of
# each net.
set core [$block getCoreArea]
set core_height [expr {double([$core dy]) / $units}]
set m6_pitch 5.4
set m6_pair [expr {2 * 0.288 + 0.096}]
set m6_count [expr {int(($core_height - $m6_pair) / $m6_pitch) + 1}]
set m6_offset [expr {round(($core_height - ($m6_count - 1) * $m6_pitch - $m6_pair) / 2 / 0.004) * 0.004}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
