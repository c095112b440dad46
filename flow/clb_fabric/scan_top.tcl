source [file join [file dirname [info script]] .. common scan.tcl]

# tx output registers moved beside the tx pins first, so that the chains follow them
source [file join [file dirname [info script]] tx_region.tcl]

# Chains 0 to 7 run on fab_clk from scan_in[t] through the top flops nearest tile t into the
# tile's own scan_in[0]; the tile's chains 0 to 3 and the link to scan_out[t] are in the RTL.
# Chain 8 holds every pclk flop. The reset synchronisers have no scan flop, so they stay out.

namespace eval ::top_scan {}

# the clock port that reaches a pin, through buffers, inverters and clock gates
proc ::top_scan::clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [::scan::driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc ::top_scan::box_distance {point box} {
  lassign $point x y
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  expr {$dx + $dy}
}

proc ::top_scan::pin_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a first synchroniser stage: its D cone reaches a flop of the other clock within a few cells
proc ::top_scan::is_first_stage {inst own_clock} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set driver [::scan::driver $net]
      if {$driver eq ""} continue
      set source [$driver getInst]
      set clock [$source findITerm CLK]
      if {$clock ne "NULL" && [[$source getMaster] isSequential]} {
        if {[clock_port $clock] ne $own_clock} { return 1 }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
      }
    }
    set nets $next
  }
  return 0
}

set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_([0-7])$} [$inst getName] -> tile]} { dict set tiles $tile $inst }
}
if {[dict size $tiles] != 8} { error "found [dict size $tiles] tiles, expected 8" }

# scan flops by clock, fab_clk ones by nearest tile
set members {}
foreach inst [$block getInsts] {
  if {![regexp $::scan::scan_pattern [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} { error "scan flop [$inst getName] is not placed" }
  set clock [::top_scan::clock_port [$inst findITerm CLK]]
  set centre [::scan::centre $inst]
  if {$clock eq "pclk"} {
    dict lappend members 8 [list $inst {*}$centre]
  } elseif {$clock eq "fab_clk"} {
    set nearest ""
    dict for {tile tile_inst} $tiles {
      set d [::top_scan::box_distance $centre [$tile_inst getBBox]]
      if {$nearest eq "" || $d < $nearest_distance} {
        set nearest $tile
        set nearest_distance $d
      }
    }
    dict lappend members $nearest [list $inst {*}$centre]
  } else {
    error "scan flop [$inst getName] is clocked by neither fab_clk nor pclk"
  }
}

# every SE pin on the enable behind its port buffer
# The placer buffers no port under case analysis, so scan_en gets its buffer here.
set enable_port [$block findBTerm scan_en]
set enable_readers 0
foreach iterm [[$enable_port getNet] getITerms] {
  if {[$iterm isInputSignal]} { incr enable_readers }
}
if {$enable_readers > 1} {
  lassign [::top_scan::pin_centre $enable_port] x y
  insert_buffer -buffer_cell $::scan::port_buffer -net [get_nets [[$enable_port getNet] getName]] \
    -buffer_name scan_en_buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 2000}]]]
}
set enable [::scan::input_net scan_en]
dict for {chain items} $members {
  foreach item $items {
    set se [[lindex $item 0] findITerm SE]
    if {[$se getNet] ne "NULL"} { $se disconnect }
    $se connect $enable
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 9} {incr chain} {
  if {![dict exists $members $chain]} { error "no top flops for chain $chain" }
  set port [$block findBTerm "scan_in\[$chain\]"]
  set order [::scan::walk [dict get $members $chain] [::top_scan::pin_centre $port]]

  if {$chain < 8} {
    # the tile's scan_in[0] leaves the port, or its port buffer, for the last top flop
    set tile_input [[dict get $tiles $chain] findITerm "scan_in\[0\]"]
    if {[$tile_input getNet] ne "NULL"} { $tile_input disconnect }
  } else {
    # chain 8 must not end on a synchroniser's first stage
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![::top_scan::is_first_stage [lindex $order $index] pclk]} break
    }
    if {$index < 0} { error "every pclk flop is a first synchroniser stage" }
    set last [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $last]]
  }

  set previous [::scan::input_net "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [::scan::output_net $inst]
  }
  if {$chain < 8} {
    $tile_input connect $previous
  } else {
    ::scan::drive_output "scan_out\[8\]" $previous
  }
  puts $report "chain $chain top_flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  utl::info FLW 911 "Scan chain $chain: [llength $order] top flops."
}
close $report
