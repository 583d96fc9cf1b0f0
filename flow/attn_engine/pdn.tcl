# attn_engine power grid: rails on M1 and M2, straps on M5 and M6 over the top's own cells,
# and a grid on M7 to M9 over everything, with pins on M9 under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the upper grid. M7 comes every 5.4 um, since the slices draw nine tenths of
# the engine's power through their M6 pins, and at 10.8 um the slices' pins dropped 2.57% from
# the bumps under the forward workload at 1.25 times (limit 2.4%).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.4 -offset 2.0
set m8_spacing [expr {$m8_rail_pitch / 2 - $power_strap_width}]
add_pdn_stripe -grid core -layer M8 -width $power_strap_width -spacing $m8_spacing -pitch $m8_rail_pitch \
    -offset $m8_offset
# M9 straps stand 2.5 and 7.5 um either side of each bump column, so that every pad covers two
# straps of each rail.
set m9_spacing [expr {$m9_rail_pitch / 2 - $power_strap_width}]
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set m9_offset [expr {fmod([lindex $bump_origin 0] + $m9_rail_pitch / 4 - $core_x0, $m9_rail_pitch / 2)}]
add_pdn_stripe -grid core -layer M9 -width $power_strap_width -spacing $m9_spacing -pitch $m9_rail_pitch \
    -offset [expr {round($m9_offset / 0.004) * 0.004}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias from M6 up need wider cut pitches than pdngen's default, or they break the kit's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 pins meet the M7 straps that cross them. The halo stops the top's own M5 and
# M6 straps short of the slices' edges, where they would break spacing to the slices' M6.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells attn_slice \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories: M5 straps of their own take the M4 rails up to M6. A grid's straps stop at the
# neighbouring memory's halo, which left the rails at the edges facing the next memory of the
# column without a via. So above and below, the halo reaches only to the middle of the gap, and
# the straps of stacked memories meet there.
set stack_halo [expr {$macro_stack_gap / 2}]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [list $macro_halo $stack_halo $macro_halo $stack_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
