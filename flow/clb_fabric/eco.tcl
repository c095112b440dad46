# ECO stage on the routed top: repair with the routed parasitics, then route again what the
# repair touched, together with every violation that detailed routing left.
#
# Reads 5_route.odb and writes 5_4_eco.odb, 5_4_eco.sdc and reports/5_4_eco.txt. Settings:
#   ECO_HOLD=1          repair hold as well as setup, slew and capacitance (default 0)
#   ECO_ROUTE_ITER=N    detailed routing passes after the repair (default 10)
# The flow repaired the top with placement and global-route estimates only: repair after
# global routing was skipped (top run 12), and the tile routing outputs' nets came out far
# longer than estimated (setup -284 ps and 1,129 slew misses in run clb_fabric_1).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] pre_final.tcl]

set block [ord::get_db_block]
set hold [expr {[info exists ::env(ECO_HOLD)] ? $::env(ECO_HOLD) : 0}]
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITER)] ? $::env(ECO_ROUTE_ITER) : 10}]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
proc note {line} {
  puts $::report $line
  puts "eco: $line"
  flush $::report
}

proc extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  read_spef $::env(RESULTS_DIR)/$stem.spef
}

proc timing_note {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  note [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
  note "$label: slew violators [sta::max_slew_violation_count], capacitance violators [sta::max_capacitance_violation_count]"
}

# what each instance and net looks like, to find the nets that the repair touched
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

extract 5_4_eco_before
timing_note "routed, before repair"
lassign [signature] insts_before nets_before

# the global router's layers and adjustments, as the flow set them for the first route
source [file join [file dirname [info script]] fastroute.tcl]
remove_fillers
global_route -start_incremental
repair_design
# the flow's margins, in ps as the constraints count
if {$hold} {
  repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose

# nets whose pins changed, moved or were resized, and nets that gained or lost pins
lassign [signature] insts_after nets_after
set touched {}
dict for {name shape} $insts_after {
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $shape} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set touched $name 1 }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set added [expr {[dict size $insts_after] - [dict size $insts_before]}]
note "repair: $added instances added in all, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter $route_iterations -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set violations 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
  }
  close $drc
} else {
  error "detailed routing wrote no violation report"
}
note "detailed routing: $violations violations after $route_iterations passes at most"

extract 5_4_eco
timing_note "after the ECO"
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
