# supply pins of the cells added after the floorplan (trunk, balance and repair buffers)
# global_connect passes over do-not-touch cells, which left the clock trunk's 22 buffers
# without supply nets (run clb_fabric_4), so the flag is cleared first: nothing after this
# stage resizes or moves them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} { error "fabric: $unconnected supply pins left without a net" }

# A net that shares its name with an instance makes the written netlist illegal, since
# Verilog gives both one name space: sign-off's power check stopped reading it at
# clock_branch_1 (run clb_fabric_3). Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _x }
  if {![$net rename $new]} { error "fabric: net $name could not be renamed" }
  incr renamed
}
puts "fabric: $renamed nets named after an instance renamed"
