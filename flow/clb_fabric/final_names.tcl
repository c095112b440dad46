# supply pins of the cells added after the floorplan (trunk, balance and repair buffers)
global_connect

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
