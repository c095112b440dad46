source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} { error "the fabric scripts count in nm and expect 1000 units per micron" }
set tile_master [[ord::get_db] findMaster clb_tile]
set plan [fabric::geometry [$tile_master getWidth] [$tile_master getHeight]]
lassign [dict get $plan tile] tile_width tile_height

puts "fabric: tile [fabric::microns [dict get $plan tile]] um, pitch [fabric::microns [dict get $plan pitch]] um,\
  channels [fabric::microns [dict get $plan channel]] um, die [fabric::microns [lrange [dict get $plan die] 2 3]] um"

# tiles
# u_tile_t goes to column t / 4 and row t % 4, always at R0, so every tile keeps its carry
# pins in line with the tile above and every instance sees the bumps at a different offset
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  if {![regexp {^u_tile_([0-7])$} [$inst getName] -> tile] || [dict exists $placed $tile]} {
    error "unexpected tile instance [$inst getName]"
  }
  lassign [lindex [dict get $plan origins] $tile] x y
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set placed $tile [$inst getName]
  puts "fabric: [$inst getName] at [fabric::microns [list $x $y]] R0"
}
if {[dict size $placed] != 8} { error "found [dict size $placed] tiles, expected 8" }

# scan flops
# Swapped before placement, so that the placer and the utilisation see their area. The reset
# synchronisers keep their plain flops with an asynchronous clear, which have no scan twin.
::scan::swap

# no top cell over a tile
# The blockage takes the same halo as the row cut, so the rows that tapcell leaves beside a
# tile are never shortened again by the placer.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * 1000)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * 1000)}]
foreach origin [dict get $plan origins] {
  lassign $origin x y
  set blockage [odb::dbBlockage_create $block \
    [expr {$x - $halo_x}] [expr {$y - $halo_y}] \
    [expr {$x + $tile_width + $halo_x}] [expr {$y + $tile_height + $halo_y}]]
}

# the tx output registers' members, moved beside the tx pins after global placement
set ::tx_region_record 1
source [file join [file dirname [info script]] tx_region.tcl]
set ::tx_region_record 0
