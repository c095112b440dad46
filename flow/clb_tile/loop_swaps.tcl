# Threshold-voltage swaps for the paths that the timer drops where it cuts the configurable
# loops, chosen on the routed tile with every breakpoint opened as in open_loops.tcl. The
# session writes the list alone, and eco_swap_apply.tcl makes the swaps on 6_final.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] open_loops.tcl]

set block [ord::get_db_block]
set spef_file $::env(RESULTS_DIR)/6_final.spef
if {![file readable $spef_file]} { error "loop swaps: no extracted parasitics $spef_file" }
set report [open $::env(REPORTS_DIR)/5_5_eco_loops.txt w]
proc note {line} {
  puts $::report $line
  puts "loop swaps: $line"
  flush $::report
}

proc timing_note {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set misses [sta::endpoint_violation_count max]
  note [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints missing setup, hold WNS %.1f ps" \
    $label [expr {$setup * 1e12}] [expr {$tns * 1e12}] $misses [expr {$hold * 1e12}]]
}

proc signature {} {
  set insts {}
  foreach inst [$::block getInsts] {
    dict set insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set nets {}
  foreach net [$::block getNets] {
    dict set nets [$net getName] [list [llength [$net getITerms]] [llength [$net getBTerms]]]
  }
  list $insts $nets
}

# constraints and routed parasitics
# The constraints are read again, as make check-loops reads them, so that the port budgets
# count from the mean clock arrival of the routed tree rather than that of the global route
# stage, which 6_final.sdc keeps. They are read before the loops are opened, so that the
# stand-in registers take no part in the mean.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
timing_note "routed, loops cut by the timer"
lassign [signature] insts_before nets_before

# swaps mark the cells' nets dirty for the global router, which crashes unless an incremental
# route is open (see flow/common/eco.tcl)
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# open loops
# The stand-ins are kept from the repair, since a faster stand-in would make a hop look met
# without any change to the hop.
::tile_loops::open
foreach item $::tile_loops::opened {
  lassign $item name touch open_name close_name
  [$block findInst $open_name] setDoNotTouch 1
  [$block findInst $close_name] setDoNotTouch 1
}

# parasitics of the opened tile
# The extracted wires stay as they are: each breakpoint's output pin becomes the launching
# stand-in's QN, and its input pin the capturing stand-in's D, which sit at the same place.
# A stand-in's clock pin has no wire of its own and loads its clock net as a bare pin.
set stream [open $spef_file]
set text [read $stream]
close $stream
set map_start [string first "*NAME_MAP" $text]
set map_end [string first "\n\n" $text $map_start]
if {$map_start < 0 || $map_end < 0} { error "loop swaps: no name map in $spef_file" }
set keys {}
foreach line [split [string range $text $map_start $map_end] \n] {
  if {[regexp {^(\*[0-9]+) (\S+_break/u_buf)$} $line -> key name]} {
    dict set keys [string map {\\ {}} $name] $key
  }
}
set renames {}
foreach item $::tile_loops::opened {
  lassign $item name touch open_name close_name
  set plain [string map {\\ {}} $name]
  if {![dict exists $keys $plain]} { error "loop swaps: $plain is not in $spef_file" }
  set key [dict get $keys $plain]
  lappend renames "$key:Y O *D BUFx2_ASAP7_75t_L" "$open_name:QN O *D $::tile_loops::register"
  lappend renames "$key:A I *D BUFx2_ASAP7_75t_L" "$close_name:D I *D $::tile_loops::register"
  lappend renames "$key:Y " "$open_name:QN " "$key:A " "$close_name:D "
}
if {[dict size $keys] != $::tile_loops::expected} {
  error "loop swaps: [dict size $keys] breakpoints in the name map of $spef_file"
}
set opened_text [string map $renames $text]
unset text
set launches [regexp -all {\*I loop_open_[0-9]+:QN O } $opened_text]
set captures [regexp -all {\*I loop_close_[0-9]+:D I } $opened_text]
if {$launches != $::tile_loops::expected || $captures != $::tile_loops::expected} {
  error "loop swaps: $launches breakpoint outputs and $captures inputs renamed in the parasitics"
}
set opened_spef $::env(OBJECTS_DIR)/5_5_eco_loops_opened.spef
set stream [open $opened_spef w]
puts -nonewline $stream $opened_text
close $stream
unset opened_text
read_spef $opened_spef
file delete $opened_spef

# no loop may be left for the timer to cut
sta::redirect_string_begin
report_disabled_edges
set disabled [sta::redirect_string_end]
set cuts [llength [regexp -all -inline -line {loop\s*$} $disabled]]
if {$cuts} { error "loop swaps: the timer still cuts $cuts arcs as loops" }
timing_note "routed, loops opened"
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {input_pin}

# swaps
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap -verbose
timing_note "loops opened, after the swaps"
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {input_pin}

# close loops
foreach item $::tile_loops::opened {
  lassign $item name touch open_name close_name
  [$block findInst $open_name] setDoNotTouch 0
  [$block findInst $close_name] setDoNotTouch 0
}
::tile_loops::close
read_spef $spef_file
timing_note "loops cut by the timer, after the swaps"

# swap list
lassign [signature] insts_after nets_after
if {$nets_after ne $nets_before} { error "loop swaps: the nets changed" }
set swaps {}
dict for {name shape} $insts_after {
  if {![dict exists $insts_before $name]} { error "loop swaps: $name was added" }
  lassign [dict get $insts_before $name] location orient master
  lassign $shape new_location new_orient new_master
  if {$new_location ne $location || $new_orient ne $orient} { error "loop swaps: $name moved" }
  if {$new_master eq $master} continue
  set old [[ord::get_db] findMaster $master]
  set new [[ord::get_db] findMaster $new_master]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "loop swaps: $name went from $master to $new_master, another size"
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} { error "loop swaps: $new_master has no pin [$mterm getName]" }
    set a [lmap box [[lindex [$mterm getMPins] 0] getGeometry] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set b [lmap box [[lindex [$other getMPins] 0] getGeometry] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    if {$a ne $b} { error "loop swaps: pin [$mterm getName] differs between $master and $new_master" }
  }
  note "swap: $name $master -> $new_master"
  lappend swaps [list $name $new_master]
}
if {[dict size $insts_after] != [dict size $insts_before]} { error "loop swaps: instances were removed" }

# The list is written last, so that a session that stops early leaves none for the apply step.
set stream [open $::env(RESULTS_DIR)/5_5_eco_loops_swaps.txt w]
foreach swap $swaps { puts $stream $swap }
close $stream
note "swaps: [llength $swaps] cells chosen"
close $report
