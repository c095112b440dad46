# The tile's configurable loops opened at their breakpoints while timing is repaired
#
# Every loop of the tile passes a breakpoint buffer (u_bypass_break, u_carry_break), whose
# arc the constraints disable. The timer levelizes the graph without regard to disabled arcs
# and cuts each loop at a gate arc of its own choosing, so paths through those arcs are
# never timed and the repairs never see them: with every breakpoint opened, the routed tile
# of tile_route_7 missed setup by 152.0 ps into carry_out (make check-loops, run
# loop_timing_11), while the flow read it met.
#
# While a repair runs, each breakpoint's output is taken off its net, and two registers
# stand in for it: loop_open_N drives the net that the breakpoint drove, and loop_close_N
# loads the net that feeds it, both clocked from the clock net of a register of the same
# module, so that each hop must fit one cycle from register edge to register edge, as in make
# check-loops. The graph then has no loop, and the repair sees every path. The breakpoints
# are put back, and the registers removed, before anything else reads the database. Ports
# would do the same for the timer, but a port removed in the session left the timer's
# network stale (ORD-2008 at the next estimate, probe on tile_route_7's tree).
namespace eval ::tile_loops {
  variable opened {}
  variable expected 120
  variable register DFFHQNx1_ASAP7_75t_L
}

proc ::tile_loops::breakpoints {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_break/u_buf [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != $::tile_loops::expected} {
    error "tile loops: [llength $found] breakpoint buffers, expected $::tile_loops::expected"
  }
  return $found
}

# the clock net of a register of the breakpoint's module (the database keeps the brackets of
# generated names escaped)
proc ::tile_loops::clock_net {inst} {
  set block [ord::get_db_block]
  if {![regexp {^(.*\.u_module)/} [$inst getName] -> module]} { error "tile loops: no module in [$inst getName]" }
  foreach bit {0 1 2 3} {
    foreach name [list "$module/q\\\[$bit\\\]\$_DFF_P_" "$module/q\[$bit\]\$_DFF_P_"] {
      set register [$block findInst $name]
      if {$register ne "NULL"} { return [[$register findITerm CLK] getNet] }
    }
  }
  error "tile loops: no register of $module to clock [$inst getName] from"
}

proc ::tile_loops::stand_in {name inst clock} {
  set master [[ord::get_db] findMaster $::tile_loops::register]
  if {$master eq "NULL"} { error "tile loops: no master $::tile_loops::register" }
  set register [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [$inst getLocation] x y
  $register setLocation $x $y
  $register setPlacementStatus PLACED
  [$register findITerm CLK] connect $clock
  return $register
}

proc ::tile_loops::open {} {
  variable opened
  if {[llength $opened]} { error "tile loops: already open" }
  set index 0
  foreach inst [::tile_loops::breakpoints] {
    set y [$inst findITerm Y]
    set a [$inst findITerm A]
    set out_net [$y getNet]
    set in_net [$a getNet]
    if {$out_net eq "NULL" || $in_net eq "NULL"} { error "tile loops: [$inst getName] is not connected" }
    set clock [::tile_loops::clock_net $inst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $y disconnect
    set launch [::tile_loops::stand_in loop_open_$index $inst $clock]
    [$launch findITerm QN] connect $out_net
    set capture [::tile_loops::stand_in loop_close_$index $inst $clock]
    [$capture findITerm D] connect $in_net
    lappend opened [list [$inst getName] $touch loop_open_$index loop_close_$index]
    incr index
  }
  utl::info FLW 951 "tile loops: $index breakpoints opened for repair"
}

proc ::tile_loops::close {} {
  variable opened
  set block [ord::get_db_block]
  set closed 0
  foreach item $opened {
    lassign $item name touch open_name close_name
    set inst [$block findInst $name]
    set launch [$block findInst $open_name]
    set capture [$block findInst $close_name]
    if {$inst eq "NULL" || $launch eq "NULL" || $capture eq "NULL"} { error "tile loops: $name or its stand-ins are gone" }
    # the repair may have put the stand-in on a new net: the breakpoint drives that one
    set out_net [[$launch findITerm QN] getNet]
    if {$out_net eq "NULL"} { error "tile loops: $open_name drives nothing" }
    odb::dbInst_destroy $launch
    odb::dbInst_destroy $capture
    [$inst findITerm Y] connect $out_net
    $inst setDoNotTouch $touch
    incr closed
  }
  set opened {}
  foreach inst [$block getInsts] {
    if {[string match loop_* [$inst getName]]} { error "tile loops: [$inst getName] left after closing" }
  }
  foreach inst [::tile_loops::breakpoints] {
    if {[[$inst findITerm Y] getNet] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} { error "tile loops: [$inst getName] left open" }
  }
  utl::info FLW 952 "tile loops: $closed breakpoints closed again"
}

# Setup repair after the tree runs with the loops open, on placement parasitics; hold repair
# follows with the loops closed, since a stand-in register's hold check is not the hop's
# (make check-loops holds hops from the mean clock arrival, and read hold met on the
# routed tile). Once global routes exist (the global route stage), the helper runs as the
# flow has it: the stand-ins' nets would have no routes to estimate.
if {[info commands ::tile_loops_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::tile_loops_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {[grt::have_routes] || "-hold" in $args} {
      utl::info FLW 953 "tile loops: timing repair with the timer's own loop cuts"
      return [uplevel 1 [list ::tile_loops_repair_timing_helper {*}$args]]
    }
    ::tile_loops::open
    estimate_parasitics -placement
    set code [catch { uplevel 1 [list ::tile_loops_repair_timing_helper -setup {*}$args] } result options]
    ::tile_loops::close
    estimate_parasitics -placement
    if {$code} { return -options $options $result }
    if {"-setup" ni $args} {
      uplevel 1 [list ::tile_loops_repair_timing_helper -hold {*}$args]
    }
  }
}
