source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set ::fabric_grid_obstructions {}
if {[$block getDbUnitsPerMicron] != 1000} { error "the fabric scripts count in nm and expect 1000 units per micron" }
set tile_master [[ord::get_db] findMaster clb_tile]
set plan [fabric::geometry [$tile_master getWidth] [$tile_master getHeight]]
lassign [dict get $plan core] core_left core_bottom core_right core_top
lassign [dict get $plan die] - - die_width die_height
lassign [dict get $plan tile] tile_width tile_height
lassign [dict get $plan pitch] pitch_x pitch_y
lassign [dict get $plan strip] west_strip south_strip

proc um {nm} { format %.3f [expr {$nm / 1000.0}] }

# offset of a repeating pattern from the core edge, for a strap whose lower edge is at low;
# pdngen counts the offset to the first strap's centre
proc offset {low width core pitch} {
  um [expr {(($low + $width / 2 - $core) % $pitch + $pitch) % $pitch}]
}

# M6 over the tiles is the tiles' own, and the bands that their abstract leaves open are for
# the top's signals. Without a whole-tile M6 obstruction the top's M6 pairs ran across every
# tile (top runs 15 to 18). Each tile is an M6 obstruction while the grid is made, and
# tile_bands.tcl takes these away again.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "clb_tile"} continue
  set box [$inst getBBox]
  set obstruction [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend ::fabric_grid_obstructions $obstruction
}
if {[llength $::fabric_grid_obstructions] != 8} { error "made [llength $::fabric_grid_obstructions] tile obstructions for the grid, expected 8" }

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE

# top cell rails and their straps, which the tiles cut out
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3

# M6 pairs centred in every horizontal channel, at a fraction of the row pitch
set m6_count [expr {max(1, round($pitch_y / 5400.0))}]
set m6_pitch [expr {$pitch_y / $m6_count}]
set first_channel [expr {$south_strip + $tile_height + ($pitch_y - $tile_height) / 2}]
set m6_low [expr {$first_channel - 288 - 48}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch [um $m6_pitch] \
  -offset [offset $m6_low 288 $core_bottom $m6_pitch]

# M7 pairs centred in every vertical channel and strip, and evenly over the tiles
set m7_count [expr {max(1, round($pitch_x / 10800.0))}]
set m7_pitch [expr {$pitch_x / $m7_count}]
set central_channel [expr {$west_strip + $tile_width + ($pitch_x - $tile_width) / 2}]
set m7_low [expr {$central_channel - 544 - 200}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4 -pitch [um $m7_pitch] \
  -offset [offset $m7_low 544 $core_left $m7_pitch] -extend_to_boundary

# M8 and M9 bands under the bump rows and columns
# Each band is one command. pdngen drops a strap that lies close to another command's strap of
# the other net, even with legal spacing, but keeps the pairs of one command.
set band_spacing [expr {$fabric::band_step - $fabric::band_strap}]
foreach {layer extent core_low core_high} [list \
    M9 $die_width $core_left $core_right \
    M8 $die_height $core_bottom $core_top] {
  for {set centre 0} {$centre <= $extent} {incr centre $fabric::bump_pitch} {
    set straps [fabric::band $centre $core_low $core_high]
    if {![llength $straps]} continue
    lassign [lindex $straps 0] net low
    add_pdn_stripe -grid top -layer $layer -width [um $fabric::band_strap] -spacing [um $band_spacing] \
      -pitch [um [expr {2 * $fabric::band_step}]] -number_of_straps [expr {[llength $straps] / 2}] \
      -offset [offset $low $fabric::band_strap $core_low $extent] \
      -starts_with [expr {$net eq "VDD" ? "POWER" : "GROUND"}] -extend_to_boundary
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# default V6 arrays put cuts 34 nm apart, under the deck's spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# default V8 arrays break the spacing that the GDS check reads
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: the top M7 crosses every M6 supply pin
# The top grid stops at this halo. Above and below a tile it is half the rows' halo, so that
# the M5 straps run past the outer rail of the row next to the tile and join it by a via.
# With the rows' halo the straps ended on that rail's line and the rail drew ground only from
# its ends: VSS dropped 9.49% there (run clb_fabric_1).
set grid_halo_y [expr {$::env(MACRO_ROWS_HALO_Y) / 2.0}]
define_pdn_grid -name tiles -macro -cells clb_tile -orient R0 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $grid_halo_y $::env(MACRO_ROWS_HALO_X) $grid_halo_y"
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
