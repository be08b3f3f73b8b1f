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
# and VSS on the second. The offset is taken from the track grid. Over the partitions and the bank
# macros the blocks' own grids take their place. Elsewhere they run to the die's edge: ended at the
# last M8 strap, they left the outer V7 cuts without their M7 end enclosure (V7.M7.EN.1).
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

# M8 STRAPS
# The bumps feed the M9 straps at points power(spacing) apart along each strap, in rows across the
# die. The M8 pitch is the whole fraction of the row spacing nearest to pdn(m8_pitch), and a VSS
# and VDD strap pair straddles each row, so that every feed point has M8 of both nets under it.
# With the rows between two VDD straps, VDD read 8 mV more than VSS at the bank macros.
set core_h    [um [[$block getCoreArea] dy]]
set row_step  [expr {$core_h / max(1, round($core_h / $power(spacing)))}]
set m8_pitch  [expr {round($dbu * $row_step / round($row_step / $pdn(m8_pitch))) / double($dbu)}]
set m8_offset [expr {fmod($row_step / 2 - ($pdn(m8_width) + $pdn(m8_spacing)) / 2, $m8_pitch)}]
if {$m8_offset < $pdn(m8_width) / 2} {
    set m8_offset [expr {$m8_offset + $m8_pitch}]
}
set m8_offset [expr {round($dbu * $m8_offset) / double($dbu)}]

# BLOCK M7 STRAPS
# The partitions and the bank macros have grids of their own with a strap pair every
# pdn(block_m7_every) groups, in place of the core's straps. pdngen measures a block grid's offsets
# from the block's own outline, so each block takes the offset of the first free track after its
# left edge.
set block_m7_pitch [um [expr {$pdn(block_m7_every) * $group}]]

proc block_m7_offset {inst} {
    set left  [[$inst getBBox] xMin]
    set first [lindex $::m7_tracks 0]
    set track [expr {int(ceil(double($left - $first) / $::m7_step))}]
    while {$track % $::floorplan(blocked_every) != 1} {
        incr track
    }
    return [um [expr {$first + $track * $::m7_step - $left}]]
}

# define_pdn_grid takes -instances as regular expressions, and a bank macro's name alone also
# matches its tie cells.
proc instance_pattern {name} {
    return "^[string map {. \\.} $name]\$"
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing 0.072 -pitch $pdn(m5_pitch) -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing 0.096 -pitch $pdn(m6_pitch) -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -spacing $pdn(m8_spacing) -pitch $m8_pitch \
    -offset $m8_offset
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

# The IR analysis draws each partition pin's current at the pin's middle. With a strap every
# 1.344 um most of that current ran along the M6 pin itself, so the M7 straps over a partition
# take every group of free tracks. The top routes almost nothing there but the reserved third.
foreach name $floorplan(partitions) {
    define_pdn_grid -name $name -macro -instances [instance_pattern $name] -grid_over_boundary \
        -halo [list $channel_halo $row_halo $channel_halo $row_halo] -voltage_domains CORE
    add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing $m7_spacing -pitch $block_m7_pitch \
        -offset [block_m7_offset [$block findInst $name]]
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $pdn(cut_m6_m7)
    add_pdn_connect -grid $name -layers {M7 M8}
}

# BANK MACROS
# Their M4 supply rails are joined by M5 straps of their own, and these by M6 and M7 straps of
# their own up to the core's M8. Each macro draws about 7.4 mW at sign-off, which the strip's M6
# every 10.8 um and M7 every 1.344 um could not carry within the top's share.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(macro)} {
        continue
    }
    set name [string map {. _} [$inst getName]]
    define_pdn_grid -name $name -macro -instances [instance_pattern [$inst getName]] -grid_over_boundary \
        -halo [lrepeat 4 $floorplan(keepout)] -voltage_domains CORE
    add_pdn_stripe -grid $name -layer M5 -width $pdn(macro_m5_width) -spacing 0.072 -pitch $pdn(macro_m5_pitch) \
        -offset 0.5
    add_pdn_stripe -grid $name -layer M6 -width $pdn(macro_m6_width) -spacing 0.096 -pitch $pdn(macro_m6_pitch) \
        -offset 0.5
    add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing $m7_spacing -pitch $block_m7_pitch \
        -offset [block_m7_offset $inst]
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $pdn(cut_m6_m7)
    add_pdn_connect -grid $name -layers {M7 M8}
}

pdngen -failed_via_report $build/pdn_failed_vias.rpt

# M7 END STUBS
# Where a block grid ends an M7 strap inside an M8 strap of the same net, pdngen fills the
# overlap with V7 cuts to within 2 nm of the strap's end, and the deck wants 11 nm of M7 there
# (V7.M7.EN.1). Each M7 strap end inside the die is lengthened by 50 nm.
set die  [$block getDieArea]
set stub [expr {round(0.05 * $dbu)}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set stubs {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} {
                continue
            }
            if {[$box yMin] > [$die yMin]} {
                lappend stubs [list [$box xMin] [expr {[$box yMin] - $stub}] [$box xMax] [$box yMin]]
            }
            if {[$box yMax] < [$die yMax]} {
                lappend stubs [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $stub}]]
            }
        }
        foreach box $stubs {
            odb::dbSBox_create $swire $m7 {*}$box STRIPE
        }
    }
}

# V7 CUTS ON AN M8 EDGE
# The deck wants every V7 cut inside M7 and M8, and as tall as the M8 strap it meets. Where a bank
# macro's grid ends its M7 straps 17 nm inside the core's VSS M8 strap above the strip, pdngen still
# puts a one-cut via in that sliver, which stands 15 nm out of the M8 strap (V7.AUX.1, CR2: 302
# vias). Such vias are removed: the bank's M7 straps keep their full-height vias to the M8 straps
# over the strip, and the partitions' M7 straps reach the same M8 strap through vias of their own.
set m8 [$tech findLayer M8]
foreach net_name {VDD VSS} {
    set m8_boxes {}
    set v7_boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[$via getBottomLayer] eq $m7 && [$via getTopLayer] eq $m8} {
                    lappend v7_boxes $box
                }
            } elseif {[$box getTechLayer] eq $m8} {
                lappend m8_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set removed 0
    foreach box $v7_boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set inside 0
        foreach strap $m8_boxes {
            lassign $strap x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    puts "pdn: $net_name: [llength $v7_boxes] V7 vias, $removed outside the M8 straps removed"
}

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/pdn_$net.rpt
}

write_stage $build/3_pdn.odb
