source flow/common.tcl
source [expr {[info exists ::env(DESIGN_CONFIG)] ? $::env(DESIGN_CONFIG) : "flow/murcia_lbs.cfg.tcl"}]
set build $::env(BUILD_DIR)

load_libraries $cfg(corners) $cfg(vts)
load_block_views $cfg(corners)
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# The kit gives M8 and M9 no resistance, and the grid analysis stops on them (PSM-0021). They take
# the extraction rules' values before anything reads the grid.
set_layer_rc -layer M8 -resistance $pdn(m8_resistance)
set_layer_rc -layer M9 -resistance $pdn(m9_resistance)

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAPS
# M7 wires must lie on tracks at the layer's width, and one track in three is reserved for the
# other planes, so each M7 strap is one free track wide: VDD on the first free track of a group
# and VSS on the second. The offset is taken from the track grid. The straps carry the partitions'
# current from M8 down to their M6 pins, so they are dense. They run to the die's edge: ended at
# the last M8 strap, they left the outer V7 cuts without their M7 end enclosure (V7.M7.EN.1).
set m7        [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_step   [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_width  [um [$m7 getWidth]]
set core_lx   [[$block getCoreArea] xMin]
set group     [expr {$floorplan(blocked_every) * $m7_step}]
set first     [expr {[lindex $m7_tracks 0] + $m7_step}]
while {$first - [$m7 getWidth] / 2 < $core_lx} {
    incr first $group
}
# pdngen measures a strap's offset to its centre line.
set m7_offset  [um [expr {$first - $core_lx}]]
set m7_spacing [um [expr {$m7_step - [$m7 getWidth]}]]
set m7_pitch   [um [expr {$group * round($pdn(m7_pitch) * $dbu / $group)}]]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing 0.072 -pitch $pdn(m5_pitch) -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing 0.096 -pitch $pdn(m6_pitch) -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -spacing $pdn(m8_spacing) -pitch $pdn(m8_pitch) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -spacing 1.6 -pitch $pdn(m9_pitch) -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(cut_m6_m7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_m8_m9)

# PARTITIONS
# Their supply pins are M6 straps, reached by the M7 straps that cross them. The halos of two
# neighbours overlap by 2 um, so the plain channels get no grid of their own below M7. At half a
# channel pdngen kept an M5 strap between them and could not repair the M6 channel (PDN-0179).
# Above and below, the halo is half the keep-out: the rows end at the keep-out, and a halo of the
# whole keep-out cut the M5 straps short of the last row's rail, which then drew its current along
# M1 and M2 from the far end of the strip (18 mV at TT).
set channel_halo [expr {$floorplan(channel) / 2 + 1.0}]
set row_halo [expr {$floorplan(keepout) / 2}]
define_pdn_grid -name partitions -macro -instances $floorplan(partitions) -grid_over_boundary \
    -halo [list $channel_halo $row_halo $channel_halo $row_halo] -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $pdn(cut_m6_m7)
add_pdn_connect -grid partitions -layers {M7 M8}

# BANK MACROS
# Their M4 supply rails are joined by M5 straps of their own, which the core grid's M6 crosses.
define_pdn_grid -name banks -macro -cells $floorplan(macro) -grid_over_boundary \
    -halo [lrepeat 4 $floorplan(keepout)] -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width $pdn(m5_width) -spacing 0.072 -pitch $pdn(macro_m5_pitch) -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen -failed_via_report $build/pdn_failed_vias.rpt

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/pdn_$net.rpt
}

write_stage $build/3_pdn.odb
