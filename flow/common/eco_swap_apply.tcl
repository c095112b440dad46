# Threshold-voltage swaps chosen by eco.tcl (ECO_SWAP_ONLY) made on the routed database.
# The session reads the database alone, with no global router, whose callbacks dropped the
# swapped cells' wires in the session that chose them. Every swap keeps the cell's footprint
# and pins (checked there), and every net is checked here to keep its wire.
#   ECO_SWAPS  the list of swaps (instance and new master, one a line)
#   ECO_IN     the routed database;  ECO_OUT  the database written
read_db $::env(ECO_IN)
set block [ord::get_db_block]

proc unwired {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr count }
  }
  return $count
}

set before [unwired]
set file [open $::env(ECO_SWAPS)]
set lines [split [string trim [read $file]] \n]
close $file
set swapped 0
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco swap: no instance $name" }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco swap: no master $master_name" }
  if {![$inst swapMaster $master]} { error "eco swap: $name did not take $master_name" }
  incr swapped
}
set after [unwired]
if {$after != $before} { error "eco swap: $after nets without a wire after the swaps, $before before" }
if {$swapped == 0} { error "eco swap: no swaps in $::env(ECO_SWAPS)" }
write_db $::env(ECO_OUT)
puts "eco swap: $swapped cells swapped, every net kept its wire ($before unwired before and after)"
