# grid's tile obstructions away again
# The whole-tile M6 obstructions only kept the grid's M6 pairs off the tiles (pdn.tcl). The
# tile's own M6, with the bands left open for the top, comes with its abstract.
if {![info exists ::fabric_grid_obstructions] || [llength $::fabric_grid_obstructions] != 8} {
  error "the grid's eight tile obstructions are missing"
}
foreach obstruction $::fabric_grid_obstructions { odb::dbObstruction_destroy $obstruction }
set ::fabric_grid_obstructions {}

set m6 [[ord::get_db_tech] findLayer M6]
set tile [[ord::get_db] findMaster clb_tile]
set parts [llength [lmap box [$tile getObstructions] { expr {[$box getTechLayer] eq $m6 ? 1 : [continue]} }]]
if {!$parts} { error "clb_tile has no M6 obstruction, so nothing keeps the top off the tiles' M6" }
puts "fabric: grid's tile obstructions removed, clb_tile keeps $parts M6 parts"
