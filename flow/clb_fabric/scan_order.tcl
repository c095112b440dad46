# After the top's tree: each fab_clk chain (0 to 7) keeps its members and walks them leaf by
# leaf. The trunk's leaves arrive together (clock_trunk.tcl, clock_balance.tcl), so the
# leaves follow one another by place from the chain's scan input, and the registers of a
# leaf are walked by place too, so that no scan hop crosses the die. Ordering by arrival on
# the stock tree had sent hops across the die and left 1,490 slew misses at the top (run
# clb_fabric_2).
#
# Needs the constraints read with propagated clocks and parasitics estimated. Chain 8
# (pclk) keeps its order, which must not end on a synchroniser's first stage.

source [file join [file dirname [info script]] .. common scan.tcl]

namespace eval ::scan_order {}

proc ::scan_order::arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL" || $path eq ""} { error "no clock arrival at [$inst getName]/CLK" }
  expr {[$path arrival] * 1e12}
}

# the scan input that a net reaches, through buffers only
proc ::scan_order::next_scan_input {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [regexp $::scan::scan_pattern [[$inst getMaster] getName]]} { return $iterm }
      if {[string match u_tile_* [$inst getName]] && $pin eq "scan_in\[0\]"} { return $iterm }
      if {[::scan::is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return ""
}

# the buffers between a driver's net and a load that no longer reads them
proc ::scan_order::remove_unread_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [::scan::loads $net] > 0} continue
    set driver [::scan::driver $net]
    if {$driver eq "" || ![::scan::is_buffer [$driver getInst]]} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend nets $input
  }
  return $removed
}

# the arrival queries below read the timer's arrivals, which a slack query brings up to date
sta::worst_slack_cmd max
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/scan_order.txt w]
set removed_buffers 0
for {set chain 0} {$chain < 8} {incr chain} {
  # the chain as stitched
  set tile_input [[$block findInst u_tile_$chain] findITerm "scan_in\[0\]"]
  set net [::scan::input_net "scan_in\[$chain\]"]
  set start_net $net
  set members {}
  while 1 {
    set iterm [::scan_order::next_scan_input $net]
    if {$iterm eq ""} { error "chain $chain breaks after [llength $members] flops" }
    if {$iterm eq $tile_input} break
    set inst [$iterm getInst]
    lappend members $inst
    if {[llength $members] > 100000} { error "chain $chain does not end at u_tile_$chain" }
    set net [::scan::output_net $inst]
  }
  if {![llength $members]} { error "chain $chain has no top flops" }

  # groups by leaf net
  set groups {}
  set before {}
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $inst {*}[::scan::centre $inst] [::scan_order::arrival $inst]]
  }
  set order {}
  # leaves of the balanced tree in a walk by place from the chain's scan input
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set centres {}
  dict for {leaf items} $groups {
    set count [llength $items]
    dict set centres $leaf [list [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $count}]]
  }
  while {[dict size $centres]} {
    set next ""
    set nearest 1e18
    dict for {leaf centre} $centres {
      set distance [expr {abs([lindex $centre 0] - [lindex $here 0]) + abs([lindex $centre 1] - [lindex $here 1])}]
      if {$distance < $nearest} { set nearest $distance; set next $leaf }
    }
    set walked [::scan::walk [lmap item [dict get $groups $next] {lrange $item 0 2}] $here]
    lappend order {*}$walked
    set here [::scan::centre [lindex $walked end]]
    dict unset centres $next
  }

  # The first register reads scan_in, whose budget counts from the registers' mean clock
  # arrival, and sign-off holds every port register within 5% of the period of that mean.
  # Latest first put the chain's latest register there (port skew 212 ps in run
  # clb_fabric_2), so the member nearest the mean goes first, and its one hop into the
  # latest group is left to hold repair.
  set mean [mean_clock_arrival fab_clk slow]
  set first 0
  set nearest 1e12
  for {set index 0} {$index < [llength $order]} {incr index} {
    set distance [expr {abs([::scan_order::arrival [lindex $order $index]] - $mean)}]
    if {$distance < $nearest} {
      set nearest $distance
      set first $index
    }
  }
  set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]

  # hops into a register clocked more than 20 ps later than the one before it, before and after
  set arrival {}
  foreach item [concat {*}[dict values $groups]] { dict set arrival [[lindex $item 0] getName] [lindex $item 3] }
  set counts {}
  foreach sequence [list $members $order] {
    set late 0
    set worst 0.0
    foreach a [lrange $sequence 0 end-1] b [lrange $sequence 1 end] {
      set step [expr {[dict get $arrival [$b getName]] - [dict get $arrival [$a getName]]}]
      if {$step > 20.0} { incr late }
      set worst [expr {max($worst, $step)}]
    }
    lappend counts $late [format %.1f $worst]
  }
  lassign $counts late_before worst_before late_after worst_after

  # stitch again in the new order
  set freed {}
  set previous $start_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend freed [$si getNet]
      $si disconnect
    }
    $si connect $previous
    set previous [::scan::output_net $inst]
  }
  lappend freed [$tile_input getNet]
  $tile_input disconnect
  $tile_input connect $previous
  incr removed_buffers [::scan_order::remove_unread_buffers $freed]

  set line "chain $chain flops [llength $order] leaf_groups [dict size $groups] late_hops before $late_before after $late_after worst_step_ps before $worst_before after $worst_after"
  puts $report $line
  utl::info FLW 912 "Scan chain $chain by place: [llength $order] flops in [dict size $groups] leaf groups, $late_after hops more than 20 ps to a later clock (was $late_before), the worst $worst_after ps (was $worst_before ps)."
}
puts $report "buffers removed $removed_buffers"
close $report
