# fab_clk groups brought to one arrival, after the tree and again on the global routes
#
# Every leaf of the trunk (clock_trunk.tcl) and every tile's clock pin is a group. A leaf's
# arrival is the mean of its registers' clock arrivals at the slow corner; a tile's is its
# pin's arrival plus the middle of the insertion delay that the tile's slow view gives. The
# latest group sets the aim, and each earlier group gets delay cells at the input of its
# driver, first at the shared branches and gate copies (by the smallest need of their
# leaves), then at the leaves and tile drivers themselves. The gates' own leaves are
# not groups: they must stay early. The arrivals are measured again
# after each round. Expects the constraints read after the tree and propagated clocks.
#
# This file defines the procedures; ::clock_balance::run does the work. Its argument names
# the parasitics: 'placement' after the tree (post_cts.tcl), 'global_route' in the global
# route stage (grt_balance.tcl), where each round's new cells are routed incrementally
# before they are measured.

namespace eval ::clock_balance {
  variable tolerance 4.0
  variable rounds 3
  variable coarse HB4xp67_ASAP7_75t_L
  variable fine BUFx2_ASAP7_75t_L
  variable count 0
  variable inserted {}
}

proc ::balance_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
  if {$path eq "NULL"} { error "clock balance: no clock arrival at $pin" }
  sta::time_sta_ui [$path arrival]
}

# the middle of the tile view's insertion delay, from its clock tree path arcs
proc ::balance_insertion {} {
  set channel [open $::env(TILE_SLOW_LIB)]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "clock balance: the tile view does not count in ps" }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind] $text -> value]} {
      error "clock balance: no $kind in the tile view"
    }
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

proc ::balance_driver_loads {inst} {
  set net [[::balance_output $inst] getNet]
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# each group's arrival: leaves by their registers, tile drivers by their tile
proc ::balance_groups {insertion} {
  sta::worst_slack_cmd max
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(leaf|gated_leaf)_[0-9]+$} $name]} {
      set values {}
      foreach iterm [::balance_driver_loads $inst] {
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]]} continue
        lappend values [::balance_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      if {[llength $values]} { dict set groups $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
    } elseif {[regexp {^clock_tile_([0-7])$} $name -> tile]} {
      dict set groups $name [expr {[::balance_arrival u_tile_$tile/fab_clk] + $insertion}]
    }
  }
  return $groups
}

# a driver's clock input: A of a buffer, CLK of a clock gate
proc ::balance_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

proc ::balance_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm GCLK] }
  return [$inst findITerm Y]
}

# the cell that drives a driver's input, whose other loads share a delay put there
proc ::balance_parent {inst} {
  set net [[::balance_input $inst] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc ::balance_delay {inst need cell_delays} {
  set added 0
  set tolerance $::clock_balance::tolerance
  set pin [::balance_input $inst]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach cell [list $::clock_balance::coarse $::clock_balance::fine] {
    set delay [dict get $cell_delays $cell]
    while {$need >= $delay - $tolerance} {
      set name [$inst getName]_delay_[incr ::clock_balance::count]
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/[[$pin getMTerm] getName]] -location $location \
        -buffer_name $name -net_name $name
      # the tool may add a number to the name it is given
      lappend ::clock_balance::inserted [list [[::balance_parent $inst] getName] $cell]
      set need [expr {$need - $delay}]
      incr added
    }
  }
  return $added
}

# parasitics brought up to date after cells were added
proc ::clock_balance::refresh {source} {
  if {$source eq "placement"} {
    detailed_placement
    estimate_parasitics -placement
  } else {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  sta::worst_slack_cmd max
}

# opens an edit: the global router follows the netlist from here to the refresh. Inside the
# edit the parasitics are placement estimates: with global-route parasitics, every inserted
# cell made the router route its nets again at once, and on a global route with 167
# overflow one insertion had not returned after 12 minutes (top run 29).
proc ::clock_balance::open_edit {source} {
  if {$source eq "global_route"} {
    global_route -start_incremental
    estimate_parasitics -placement
  }
}

# the groups below a trunk node: a group belongs to the first node of the pattern that its
# chain of drivers passes
proc ::clock_balance::node_of {inst pattern} {
  for {set depth 0} {$depth < 32 && $inst ne ""} {incr depth} {
    if {[regexp $pattern [$inst getName]]} { return [$inst getName] }
    set inst [::balance_parent $inst]
  }
  return ""
}

# Trunk nodes brought to one arrival: each node's arrival is the mean of the groups below
# it, and the earlier nodes get delay cells at their input. The trunk is balanced by
# construction, so this matters only where the routes are not as drawn.
proc ::clock_balance::nodes {pattern source} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set groups [::balance_groups [::balance_insertion]]
  set members {}
  dict for {name value} $groups {
    set node [::clock_balance::node_of [$block findInst $name] $pattern]
    if {$node ne ""} { dict lappend members $node $value }
  }
  if {[dict size $members] == 0} { error "clock balance: no trunk node matches $pattern" }
  set means {}
  dict for {node values} $members {
    dict set means $node [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set aim [tcl::mathfunc::max {*}[dict values $means]]
  set cell_delays [dict create $::clock_balance::coarse 55.0 $::clock_balance::fine 16.0]
  ::clock_balance::open_edit $source
  set added 0
  dict for {node mean} $means {
    utl::info FLW 943 [format "clock balance: trunk node %s, %d groups, mean %.1f ps, %.1f ps before the latest" \
      $node [llength [dict get $members $node]] $mean [expr {$aim - $mean}]]
    # the trunk's upper nets and cells are held do-not-touch (clock_trunk.tcl); so are the
    # delay cells that join it here
    set inst [$block findInst $node]
    set net [[::balance_input $inst] getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    incr added [::balance_delay $inst [expr {$aim - $mean}] $cell_delays]
    $net setDoNotTouch $held
    $inst setDoNotTouch 1
    for {set parent [::balance_parent $inst]} {[string match ${node}_delay_* [$parent getName]]} {set parent [::balance_parent $parent]} {
      $parent setDoNotTouch 1
    }
  }
  ::clock_balance::refresh $source
  utl::info FLW 944 "clock balance: $added delay cells in front of trunk nodes $pattern"
  return $added
}

# The aim is the latest group after the tree. On the global routes it is the 95th
# percentile: there the latest groups were gated leaves up to 90 ps after the rest (top
# route 27t), and raising every group to them cost 663 delay cells and as much insertion.
proc ::clock_balance::run {source} {
  sta::worst_slack_cmd max
  set insertion [::balance_insertion]
  # delays at the slow corner as the first round's guess; later rounds learn from the result
  set cell_delays [dict create $::clock_balance::coarse 55.0 $::clock_balance::fine 16.0]
  set block [ord::get_db_block]
  set added 0
  set ::clock_balance::inserted {}
  for {set round 0} {$round < $::clock_balance::rounds} {incr round} {
    set groups [::balance_groups $insertion]
    if {$round == 0} {
      set sorted [lsort -real [dict values $groups]]
      if {$source eq "placement"} {
        set aim [lindex $sorted end]
      } else {
        set aim [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
      }
      set order [lsort -real -decreasing -stride 2 -index 1 $groups]
      utl::info FLW 946 "clock balance: latest groups [lrange $order 0 11]"
    }
    # the first round's cell delays are guesses, so it fills three quarters of each need
    set share [expr {$round == 0 ? 0.75 : 1.0}]
    set worst 0.0
    set late 0.0
    dict for {name value} $groups {
      set worst [expr {max($worst, $aim - $value)}]
      set late [expr {max($late, $value - $aim)}]
    }
    utl::info FLW 941 [format "clock balance, round %d (%s): %d groups, aim %.1f ps, earliest %.1f ps before it, latest %.1f ps after it" $round $source [dict size $groups] $aim $worst $late]
    if {$worst <= $::clock_balance::tolerance} break

    ::clock_balance::open_edit $source
    # shared drivers first: the smallest need of the groups below each
    set shared {}
    dict for {name value} $groups {
      if {[string match clock_tile_* $name]} continue
      set parent [::balance_parent [$block findInst $name]]
      if {$parent eq ""} continue
      if {![regexp {^clock_branch_[0-9]+$} [$parent getName]] && ![string match ICG* [[$parent getMaster] getName]]} continue
      set need [expr {$share * ($aim - $value)}]
      set key [$parent getName]
      if {![dict exists $shared $key] || $need < [dict get $shared $key]} { dict set shared $key $need }
    }
    # a branch or gate whose every leaf has registers takes the shared part
    dict for {name need} $shared {
      set parent [$block findInst $name]
      set complete 1
      foreach iterm [::balance_driver_loads $parent] {
        set leaf [[$iterm getInst] getName]
        if {[string match *_delay_* $leaf] || ![dict exists $groups $leaf]} { set complete 0 }
      }
      if {!$complete} continue
      incr added [::balance_delay $parent $need $cell_delays]
      foreach iterm [::balance_driver_loads $parent] {
        set leaf [[$iterm getInst] getName]
        dict set groups $leaf [expr {[dict get $groups $leaf] + $need / $share}]
      }
    }
    dict for {name value} $groups {
      incr added [::balance_delay [$block findInst $name] [expr {$share * ($aim - $value)}] $cell_delays]
    }
    ::clock_balance::refresh $source

    # each delay cell's own delay, for the next round's counts
    set measured {}
    foreach item $::clock_balance::inserted {
      lassign $item name cell
      dict lappend measured $cell [expr {[::balance_arrival $name/Y] - [::balance_arrival $name/A]}]
    }
    dict for {cell values} $measured {
      dict set cell_delays $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  utl::info FLW 942 "clock balance ($source): $added delay cells in front of leaves, branches and tile drivers"
  return $added
}
