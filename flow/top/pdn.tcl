add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_connect -grid top -layers {M1 M2}

# Bands, channels and strips, cut away over the macros. The M5 and M7 straps repeat every 9 um,
# a twentieth of the column pitch, and their offsets put one M5 pair and one M7 strap of each net
# into every channel beside an SRAM. With the 10.8 um pitch of the tile some channels had one net
# only, and pdngen carried their M6 straps over the tile to the next M7 strap of that net, where the
# via arrays broke the V6 spacing. The M7 offset also keeps the straps clear of the tile's own M6
# wiring near its east edge.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 9.0 -offset 3.824
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M7 straps over everything, and the mesh that the bumps feed
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.956 -pitch 9.0 -offset 1.92

# The tiles draw nine tenths of the current at about 3 W/mm2, and the thin M8 and M9 carry it from
# the bumps, so both take their widest strap (2 um) at the closest pitch that the spacing allows.
# At 1.6 um every 10 um the tiles' centres dropped 2.44% (run top-route-14).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing. Every M6 to
# M7 array takes the same pitch, because the top and the tile grids both drop vias onto the tile's
# straps, and arrays of two pitches that overlap there break the V6 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: supply pins on M6 under the M7 straps. The halo keeps the top's M5 and M6 straps 0.5 um
# clear of the tile, where its edge pins are reached, and no M6 strap runs along its edge. Over the
# tiles a second M7 pair, joined to the M8 mesh, stands 2.25 um from the top's strap of the same net,
# so that the tile's M6 straps, where the static drop of run top-route-5 lay, meet their net on M7
# within 3.4 um in place of 4.5 um.
define_pdn_grid -name tiles -macro -cells qdc_tile -voltage_domains CORE -grid_over_boundary -halo 0.5
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 3.956 -pitch 9.0 -offset 0.402
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMs upright: their M4 supply pins run east to west across the macro, so M5 straps cross
# every one of them and M6 carries them to the M7 straps.
define_pdn_grid -name rams -macro -cells fakeram7_2048x39 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078

pdngen
