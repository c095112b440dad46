namespace eval fabric {}

# tiles as plain cells while the global router runs
# The router models a block's obstructions apart from a cell's. It copies the block's M6 onto
# M7, its top layer, which took half of M7's resource, and it halves M6 in every cell above
# the block's M5, which left the bands half their tracks. Read as a cell, the tile blocks
# exactly its own shapes. The tiles are blocks again before anything else reads the database.
proc fabric::route_view {state} {
  set tile [[ord::get_db] findMaster clb_tile]
  if {$tile eq "NULL"} { error "no clb_tile master" }
  set type [expr {$state eq "on" ? "CORE" : "BLOCK"}]
  $tile setType $type
  if {[$tile getType] ne $type} { error "clb_tile is [$tile getType], expected $type" }
  puts "fabric: clb_tile is a [string tolower $type] master"
}
