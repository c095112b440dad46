# Tile clock pins balanced against the top's registers, after the top's tree.
#
# A tile's registers are clocked at its clock pin's arrival plus the tile's own insertion
# delay, which its slow view gives as a clock tree path (min and max). They should meet the
# top's registers' mean arrival, the reference of every port budget of both levels, so each
# tile's pin aims at that mean less the middle of the view's insertion delay. The tree builder
# puts the tiles on its macro tree and balances it coarsely: on top run 22 the pins arrived
# from 365 to 611 ps at the slow corner, tile 6 about 250 ps after the others, and setup
# missed by 314.6 ps on tile 6's outputs (run clb_fabric_2).
#
# Each tile's feed starts at its clock buffer (post_cts.tcl). Its first cell takes its input
# from the net of the fab_clk tree, within TILE_CLOCK_REACH_UM of it, whose arrival puts the
# pin nearest its aim. A pin that no such net brings near enough is fed from a net anywhere on
# the tree through a chain of repeaters, if it is late, or gets delay buffers in front of its
# feed, if it is early. The arrivals are measured again after each round. Expects the
# constraints read after the tree, propagated clocks and placement parasitics.

set tile_clock_reach [expr {[info exists ::env(TILE_CLOCK_REACH_UM)] ? $::env(TILE_CLOCK_REACH_UM) : 60}]
set tile_clock_tolerance 10.0
set tile_clock_delay_cell BUFx4f_ASAP7_75t_L
set tile_clock_rounds 4
set tile_clock_repeater BUFx12f_ASAP7_75t_L
# repeater spacing on the way to a tile, and the delay of one such stage at the slow corner
# as the legaliser leaves it: a straight line crosses tiles, and the legaliser moved such
# repeaters up to 45 um into the channels (a chain of three predicted at 3 ps from the aim
# came out 170 ps late, top run 23's first tree)
set tile_clock_stage_um 50.0
set tile_clock_stage_ps 45.0

proc tile_clock_arrival {name} {
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { error "tile clocks: no clock arrival at $name" }
  return [expr {[sta::time_sta_ui [$path arrival]]}]
}

# the middle of the slow view's insertion delay, from its clock tree path arcs
proc tile_clock_insertion {} {
  set file $::env(TILE_SLOW_LIB)
  set channel [open $file]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "tile clocks: no $kind rise value in $file"
    }
    lappend values $value
  }
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} { error "tile clocks: $file does not count in ps" }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# every net of the fab_clk tree, through buffers and inverters, with its driver's location
proc tile_clock_tree_nets {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm fab_clk] getNet]
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    dict set nets [$net getName] $driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} continue
      # the tiles' own clock buffers and delay buffers feed only their tile
      if {[string match u_tile_* [$inst getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $nets
}

proc tile_clock_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tile_clock_report {label aim} {
  set lines {}
  for {set tile 0} {$tile < 8} {incr tile} {
    lappend lines [format "u_tile_%d %.1f" $tile [expr {[tile_clock_arrival u_tile_$tile/fab_clk] - $aim}]]
  }
  utl::info FLW 933 "tile clocks, $label: pin arrival less the aim of [format %.1f $aim] ps: [join $lines {, }]"
}

set block [ord::get_db_block]
sta::worst_slack_cmd max
set tile_clock_mean [mean_clock_arrival fab_clk slow]
set tile_clock_aim [expr {$tile_clock_mean - [tile_clock_insertion]}]
utl::info FLW 934 [format "tile clocks: registers' mean arrival %.1f ps at the slow corner, tile insertion %.1f ps, aim %.1f ps." \
  $tile_clock_mean [tile_clock_insertion] $tile_clock_aim]
tile_clock_report "after the tree" $tile_clock_aim

# the first cell of each tile's feed: its clock buffer, which insert_buffer named with a number
set heads {}
for {set tile 0} {$tile < 8} {incr tile} {
  set clock_net [[[$block findInst u_tile_$tile] findITerm fab_clk] getNet]
  set buffer ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match u_tile_${tile}_clock_buffer* [$buffer getName]]} {
    error "tile clocks: u_tile_$tile's clock pin is not on its own clock buffer"
  }
  dict set heads $tile [$buffer getName]
}

proc tile_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set added 0
set repeater_master [[ord::get_db] findMaster $tile_clock_repeater]
if {$repeater_master eq "NULL"} { error "tile clocks: no $tile_clock_repeater" }
for {set round 0} {$round < $tile_clock_rounds} {incr round} {
  sta::worst_slack_cmd max
  set tree [tile_clock_tree_nets]
  set arrivals {}
  dict for {name driver} $tree {
    if {$driver eq ""} continue
    dict set arrivals $name [tile_clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
  set changed 0
  set added_before $added
  for {set tile 0} {$tile < 8} {incr tile} {
    set head [$block findInst [dict get $heads $tile]]
    set input [$head findITerm A]
    set current [$input getNet]
    set pin_arrival [tile_clock_arrival u_tile_$tile/fab_clk]
    set error [expr {$pin_arrival - $tile_clock_aim}]
    if {abs($error) <= $tile_clock_tolerance} continue
    # the feed's own delay from its first cell's input, which a new input net keeps
    set own [expr {$pin_arrival - [tile_clock_arrival [$head getName]/A]}]
    lassign [tile_clock_location $input] bx by
    set best ""
    set best_error $error
    set far ""
    set far_error 1e9
    set far_stages 0
    dict for {name driver} $tree {
      if {$driver eq "" || $name eq [$current getName]} continue
      lassign [tile_clock_location $driver] dx dy
      set reach [expr {(abs($dx - $bx) + abs($dy - $by)) / 1000.0}]
      set predicted [expr {[dict get $arrivals $name] + $own - $tile_clock_aim}]
      if {$reach <= $tile_clock_reach} {
        if {abs($predicted) < abs($best_error) - $tile_clock_tolerance / 2} {
          set best $name
          set best_error $predicted
        }
      } else {
        set stages [expr {int(ceil($reach / $tile_clock_stage_um)) - 1}]
        set chained [expr {$predicted + $stages * $tile_clock_stage_ps}]
        if {abs($chained) < abs($far_error)} {
          set far $name
          set far_error $chained
          set far_stages $stages
        }
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect [$block findNet $best]
      incr changed
      utl::info FLW 935 [format "tile clocks: u_tile_%d's feed moves from %s to %s (predicted %.1f ps from the aim, was %.1f)." \
        $tile [$current getName] $best $best_error $error]
    } elseif {$error > $tile_clock_tolerance && $far ne "" && abs($far_error) < abs($error) - $tile_clock_tolerance} {
      # late, with no net near enough: repeaters from an earlier net of the tree
      set from [tile_clock_location [dict get $tree $far]]
      lassign $from sx sy
      set previous [$block findNet $far]
      for {set stage 1} {$stage <= $far_stages} {incr stage} {
        set name u_tile_${tile}_clock_feed_${round}_$stage
        set inst [odb::dbInst_create $block $repeater_master $name]
        set x [expr {round($sx + ($bx - $sx) * double($stage) / ($far_stages + 1))}]
        set y [expr {round($sy + ($by - $sy) * double($stage) / ($far_stages + 1))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $previous
        set previous [odb::dbNet_create $block ${name}_net]
        $previous setSigType CLOCK
        [$inst findITerm Y] connect $previous
        if {$stage == 1} { dict set heads $tile $name }
        incr added
      }
      $input disconnect
      $input connect $previous
      if {$far_stages == 0} { dict set heads $tile [$head getName] }
      incr changed
      utl::info FLW 937 [format "tile clocks: u_tile_%d's feed moves from %s to %s through %d repeaters (predicted %.1f ps from the aim, was %.1f)." \
        $tile [$current getName] $far $far_stages $far_error $error]
    } elseif {$error < -$tile_clock_tolerance} {
      # early: delay buffers of about 15 ps each at the slow corner in front of the feed
      set count [expr {max(1, int(round(-$error / 15.0)))}]
      for {set index 0} {$index < $count} {incr index} {
        set first [$block findInst [dict get $heads $tile]]
        insert_buffer -buffer_cell $tile_clock_delay_cell -load_pins [get_pins [$first getName]/A] \
          -location [list [expr {$bx / 1000.0}] [expr {$by / 1000.0}]] \
          -buffer_name u_tile_${tile}_clock_delay_${round}_$index -net_name u_tile_${tile}_clock_delay_${round}_$index
        set inserted [tile_clock_driver [[$first findITerm A] getNet]]
        if {$inserted eq "" || ![string match u_tile_${tile}_clock_delay_* [$inserted getName]]} {
          error "tile clocks: the delay buffer in front of [$first getName] was not found"
        }
        dict set heads $tile [$inserted getName]
        incr added
      }
      incr changed
      utl::info FLW 936 [format "tile clocks: u_tile_%d gets %d delay buffers (%.1f ps early)." $tile $count [expr {-$error}]]
    } else {
      utl::info FLW 938 [format "tile clocks: u_tile_%d stays %.1f ps from the aim, with no better net of the tree." $tile $error]
    }
  }
  if {$changed == 0} break
  # global_connect after reconnections alone stopped the session (EST-0104, inconsistent
  # parasitics state), so it runs only when the round added cells
  if {$added > $added_before} { global_connect }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  tile_clock_report "round $round" $tile_clock_aim
}
utl::info FLW 939 "tile clocks: $added cells added to the tiles' clock feeds."
