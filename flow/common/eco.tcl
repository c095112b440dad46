# ECO stage on a routed level: repair with the routed parasitics, then route again what the
# repair touched, together with every violation that detailed routing left.
#
# Reads 5_route.odb and writes 5_4_eco.odb, 5_4_eco.sdc and reports/5_4_eco.txt. Settings:
#   ECO_SOURCES=files   the level's own settings, sourced after the database is read
#   ECO_HOLD=1          repair hold as well as setup, slew and capacitance (default 0)
#   ECO_HOLD_MARGIN=ps  hold margin of that repair (default the flow's HOLD_SLACK_MARGIN)
#   ECO_ROUTE_ITER=N    detailed routing passes after the repair (default 10)
#   ECO_SETUP_ARGS      further options of the timing repair
#   ECO_SLEW_MARGIN=%   slew and capacitance margin of the design repair (default 10)
#   ECO_UNCASE_PORTS    port=value items whose case analysis is lifted for design repair
#   ECO_DESIGN_WIRE_RC  "R C": signal wire resistance (kohm/um) and capacitance (fF/um) of the
#                       placement estimate that design repair works on (default the platform's)
#   ECO_DESIGN_TARGETED=1  design repair only on the nets that miss the slew or capacitance
#                       limit with the routed wires (default 0: every net)
#   ECO_LOCK_PLACED=1   unchanged cells stay where they are while the new and resized cells
#                       are legalised (default 0)
#   ECO_NEIGHBOUR_UM    reach round a changed cell whose cells' nets are routed again (0, off)
#   ECO_LOG             the stage's log, read for the pins of DRT-1231 (LOG_DIR/5_4_eco.log, or
#                       5_4_eco_reroute.log with ECO_REROUTE)
#   ECO_REROUTE_ROUNDS=N  rounds that route again the nets at each violation that detailed
#                       routing left, with the nets of the cells within ECO_REROUTE_UM (2) of it
#   ECO_REROUTE=1       those rounds alone, on the stage's own 5_4_eco.odb, which is rewritten
#   ECO_REROUTE_REPAIR=1  with ECO_REROUTE, design repair (as ECO_DESIGN_TARGETED and
#                       ECO_DESIGN_WIRE_RC set it) before the drivers are upsized
#   ECO_SWAP_ONLY=1     setup repair by threshold-voltage swaps alone, which keep every cell's
#                       footprint and pins: the swaps are written to 5_4_eco_swaps.txt for
#                       eco_swap_apply.tcl, and no wire is touched
# The flow repairs with placement and global-route estimates only. At the top, repair after
# global routing was skipped (top run 12), and the tile routing outputs' nets came out far
# longer than estimated (setup -284 ps and 1,129 slew misses in run clb_fabric_1). The tile's
# routed nets left 7 outputs short by up to 31.9 ps and 25 pins over the slew limit (run
# clb_tile_4).

source $::env(SCRIPTS_DIR)/load.tcl
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
if {$reroute} {
  load_design 5_4_eco.odb 5_4_eco.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_SOURCES)]} {
  foreach file $::env(ECO_SOURCES) { source $file }
}

set block [ord::get_db_block]
set hold [expr {[info exists ::env(ECO_HOLD)] ? $::env(ECO_HOLD) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITER)] ? $::env(ECO_ROUTE_ITER) : 10}]
set report [open $::env(REPORTS_DIR)/[expr {$reroute ? "5_4_eco_reroute.txt" : "5_4_eco.txt"}] w]
proc note {line} {
  puts $::report $line
  puts "eco: $line"
  flush $::report
}

# Extraction rewrites every routed wire in its own tree order and loses the detailed router's
# patches, after which the whole block fails DRC (41,019 markers in a 20 um square that had 9,
# mostly on M2 and M3). Each wire is therefore kept as the net's global wire while extraction
# runs, and put back afterwards.
# A routed net may still hold the global router's wire in that slot; it is only a guide, and
# keeping it there made the restore below put it in place of the detailed wire (39 nets
# left open, run clb_tile_5, stopped), so it is dropped first.
proc extract {stem} {
  set dropped 0
  foreach net [$::block getNets] {
    if {[$net getWire] eq "NULL" || [$net getGlobalWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getGlobalWire]
    incr dropped
  }
  note "extract: $dropped routed nets' global wires dropped"
  foreach net [$::block getNets] {
    if {[$net getWire] eq "NULL"} continue
    [odb::dbWire_create $net 1] append [$net getWire]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach net [$::block getNets] {
    set saved [$net getGlobalWire]
    if {$saved eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $saved
    odb::dbWire_destroy $saved
    $net setWireOrdered 0
  }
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

# cells by 5 um bins, for the searches round a point
proc cell_bins {} {
  if {[info exists ::cell_bins]} { return $::cell_bins }
  set ::cell_bins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / 5000}]} {$i <= [$box xMax] / 5000} {incr i} {
      for {set j [expr {[$box yMin] / 5000}]} {$j <= [$box yMax] / 5000} {incr j} {
        dict lappend ::cell_bins "$i,$j" $inst
      }
    }
  }
  return $::cell_bins
}
proc cells_in_box {x0 y0 x1 y1} {
  set bins [cell_bins]
  set found {}
  for {set i [expr {$x0 / 5000}]} {$i <= $x1 / 5000} {incr i} {
    for {set j [expr {$y0 / 5000}]} {$j <= $y1 / 5000} {incr j} {
      if {![dict exists $bins "$i,$j"]} continue
      foreach inst [dict get $bins "$i,$j"] {
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        dict set found $inst 1
      }
    }
  }
  dict keys $found
}

# pins over a limit (-max_slew or -max_capacitance), as the timer reports them
proc violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# the net of a pin or port that the timer names
proc violator_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} { return [get_nets -quiet -of_objects $pin] }
  if {[get_ports -quiet $name] eq ""} { error "violator $name is neither a pin nor a port" }
  return [get_nets -quiet $name]
}

# Each pin that still misses its slew limit gets its net's driver one size up, over at most
# eight rounds. A driver with no larger size is only listed.
proc slew_violators {} { violators -max_slew }

proc larger_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base size flavour suffix]} { return "" }
  set own [string map {p .} $size]
  set best ""
  set best_size 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp "^[string map {. \\.} $base]x(\[0-9p\]+)(f?)_$suffix\$" $other_name -> other_size]} continue
      set value [string map {p .} $other_size]
      if {$value > $own && $value < $best_size && [get_lib_cells -quiet */$other_name] ne ""
          && ![get_property [lindex [get_lib_cells */$other_name] 0] dont_use]} {
        set best $other
        set best_size $value
      }
    }
  }
  return $best
}

proc upsize_for_slew {} {
  set upsized 0
  for {set round 0} {$round < 8} {incr round} {
    set pins [slew_violators]
    note "slew round $round: [llength $pins] pins over the limit"
    if {[llength $pins] == 0} break
    set drivers {}
    foreach name $pins {
      note "slew: $name"
      set net [violator_net $name]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [$driver instance]] 1
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set master [$inst getMaster]
      set larger [larger_master $master]
      if {$larger eq ""} {
        note "slew: $name ([$master getName]) has no larger size"
        continue
      }
      replace_cell $name [$larger getName]
      incr changed
    }
    incr upsized $changed
    if {$changed == 0} break
  }
  note "slew: $upsized drivers upsized"
}

proc legalise {insts_before} {
  set lock [expr {[info exists ::env(ECO_LOCK_PLACED)] && $::env(ECO_LOCK_PLACED)}]
  set locked {}
  if {$lock} {
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {![dict exists $insts_before $name]} continue
      lassign [dict get $insts_before $name] location orient master
      if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} continue
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    note "legalisation: [llength $locked] unchanged cells locked"
  }
  if {[catch {detailed_placement} message]} {
    if {!$lock} { error "eco: legalisation failed: $message" }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set locked {}
    note "legalisation with the unchanged cells locked failed ($message); run again with every cell free"
    detailed_placement
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc neighbour_nets {changed reach} {
  set nets {}
  foreach name $changed {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set row [$box getDY]
    foreach other [cells_in_box [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row + 1}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row - 1}]] {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
      }
    }
  }
  dict keys $nets
}

# A net to be routed again loses its wire, and the detailed router routes it only inside
# global-route guides. Neither the incremental global route nor a reconnected pin gives an
# unchanged net new guides: the incremental route takes only nets whose pins moved, and the
# ECO clears the guides of every routed net, so the nets at the markers and their neighbours
# were left without guides and the detailed router skipped them (2,670 and 2,671 nets open,
# top_eco_35e and top_eco_35g). A full global route after the wires are removed routes exactly
# the nets without wires (20 of 20 given guides, none of the routed nets, on the routed tile in
# 2 s), so guide_unrouted runs it, and stops before detailed routing if a net without a wire is
# still without guides.
proc unroute {net} {
  if {[$net getWire] eq "NULL"} { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}

proc guide_unrouted {} {
  set cleared 0
  foreach net [$::block getNets] {
    if {[$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] > 0} { incr cleared }
    $net clearGuides
  }
  # the flow's own settings of the global route (10 congestion iterations at the top); with
  # the router's default the top's route of 2,790 nets was still in its maze stage after
  # 14 minutes (top_eco_35g, stopped)
  if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && $::env(GLOBAL_ROUTE_ARGS) ne ""} {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  } else {
    global_route -allow_congestion
  }
  set unrouted 0
  set missing {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr unrouted
    if {[llength [$net getGuides]] == 0} { lappend missing [$net getName] }
  }
  if {[llength $missing] > 0} {
    error "eco: [llength $missing] of $unrouted nets without wires have no guides, first [lrange $missing 0 4]"
  }
  note "guides: $unrouted nets without wires routed by the global router; guides cleared on $cleared routed nets"
}

# markers of the detailed router's report, as {nets x0 y0 x1 y1} in database units
proc drc_markers {} {
  set file $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  if {![file exists $file]} { error "eco: detailed routing wrote no violation report" }
  set input [open $file]
  set lines [split [read $input] \n]
  close $input
  set unit [$::block getDbUnitsPerMicron]
  set markers {}
  set nets {}
  foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap item [regexp -all -inline {net:\S+} $sources] { string range $item 4 end }]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $nets [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] \
        [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}]]
      set nets {}
    } elseif {[string match "violation type:*" $line] || [string trim $line] eq ""} {
      continue
    } else {
      error "eco: unread line in the violation report: $line"
    }
  }
  return $markers
}

# A pin left without an access point (DRT-1231) stops the router: at the first pass of the
# ECO on top run 33, and at the third pass of a reroute round (top_eco_35g). The pins that it
# names in the stage's log then get their cells' nets, and the nets of the cells within 3 um
# of them, routed again, over at most two more attempts.
proc access_failures {} {
  set stem [expr {$::reroute ? "5_4_eco_reroute.log" : "5_4_eco.log"}]
  set log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : [file join $::env(LOG_DIR) $stem]}]
  if {![file exists $log]} { error "eco: the stage's log $log is missing" }
  set input [open $log]
  set text [read $input]
  close $input
  set insts {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    foreach candidate [list $name [string map {\\ {}} $name]] {
      if {[$::block findInst $candidate] ne "NULL"} { dict set insts $candidate 1; break }
    }
  }
  dict keys $insts
}

proc route_detailed {} {
  set attempt 0
  set seen {}
  while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter $::route_iterations -verbose 1} message]} {
    incr attempt
    if {![string match *DRT-1231* $message] || $attempt > 2} { error "eco: detailed routing stopped: $message" }
    set failed [lmap name [access_failures] { if {[dict exists $seen $name]} continue; set name }]
    if {[llength $failed] == 0} { error "eco: DRT-1231 names no new cell in the log" }
    foreach name $failed { dict set seen $name 1 }
    set more [neighbour_nets $failed [expr {3 * [$::block getDbUnitsPerMicron]}]]
    set removed 0
    foreach name $more {
      set net [$::block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      incr removed [unroute $net]
    }
    guide_unrouted
    note "detailed routing attempt $attempt stopped with DRT-1231 at [join $failed {, }]: $removed more wires removed"
  }
}

# The stubborn violations of an ECO's routing lay where new cells had gone in beside locked
# ones. Each round routes again the nets at every marker and the nets of the cells within
# ECO_REROUTE_UM of it, and returns the violations left.
proc reroute_round {round {nets {}} {open 0}} {
  set reach [expr {round([expr {[info exists ::env(ECO_REROUTE_UM)] ? $::env(ECO_REROUTE_UM) : 2}] \
    * [$::block getDbUnitsPerMicron])}]
  set markers [drc_markers]
  foreach marker $markers {
    lassign $marker names x0 y0 x1 y1
    foreach name $names { dict set nets $name 1 }
    foreach inst [cells_in_box [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
      }
    }
  }
  if {$open} { global_route -end_incremental -allow_congestion }
  set removed 0
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: the violation report names net $name, which is not in the database" }
    if {[$net getSigType] in {POWER GROUND}} continue
    incr removed [unroute $net]
  }
  note "reroute round $round: [llength $markers] violations, [dict size $nets] nets at them and at resized cells, $removed wires removed"
  guide_unrouted
  route_detailed
  llength [drc_markers]
}

# open=1: the first round works inside the incremental global route that the caller opened
proc reroute_rounds {violations {nets {}} {open 0}} {
  unset -nocomplain ::cell_bins
  set rounds [expr {[info exists ::env(ECO_REROUTE_ROUNDS)] ? $::env(ECO_REROUTE_ROUNDS) : 0}]
  if {$open && $rounds < 1} { error "eco: an incremental global route is open with no reroute round to close it" }
  for {set round 1} {$round <= $rounds && ($violations > 0 || [dict size $nets] > 0)} {incr round} {
    set violations [reroute_round $round $nets $open]
    set nets {}
    set open 0
  }
  if {$open} { global_route -end_incremental -allow_congestion }
  return $violations
}

# fill, parasitics and the stage's database
proc finish {violations} {
  set open 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open }
  }
  if {$open > 0} { error "eco: $open nets with two or more pins are left without wires" }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  note "detailed routing: $violations violations after $::route_iterations passes at most"
  extract 5_4_eco
  timing_note "after the ECO"
  close $::report
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
}

# Design repair estimates wires and, on a routed database, reads none (EST-0027), so it
# works on placement estimates here, and then the routed wires are read again over them.
# A net under case analysis is left alone by design repair, so the ports named in
# ECO_UNCASE_PORTS (port=value) lose their case for it: the tile's test_mode net, tied low
# by the constraints, reached every module from the port unbuffered and made all 25 of the
# tile's slew misses (run clb_tile_4).
# The platform's signal wire (32 ohm/um, 0.173 fF/um) reads the top's routed nets short: the
# pins over the slew limit at sign-off (1,220 in run clb_fabric_6, 1,032 of them scan enable
# pins on buffers with 70 to 120 loads in boxes of 30 to 40 um) lie under it in the estimate.
# ECO_DESIGN_WIRE_RC sets the estimate that design repair works on; the routed wires are read
# again after it.
# With that estimate on every net, design repair at the top inserted 5,138 buffers in 3,210
# nets, and the ECO touched 16,192 nets (top_eco_35c, stopped in its incremental global
# route). ECO_DESIGN_TARGETED=1 leaves it only the nets that miss a limit with the routed
# wires: every other net is marked do-not-touch while it runs.
proc design_repair {design_margin} {
  global block
  set uncase {}
  if {[info exists ::env(ECO_UNCASE_PORTS)]} { set uncase $::env(ECO_UNCASE_PORTS) }
  foreach item $uncase {
    lassign [split $item =] port value
    unset_case_analysis [get_ports $port]
  }
  set targeted [expr {[info exists ::env(ECO_DESIGN_TARGETED)] && $::env(ECO_DESIGN_TARGETED)}]
  set marked {}
  if {$targeted} {
    set targets {}
    foreach check {-max_slew -max_capacitance} {
      foreach name [violators $check] {
        set net [violator_net $name]
        if {$net eq ""} { error "eco: no net at $name" }
        set name [get_full_name $net]
        set db_net [$block findNet $name]
        if {$db_net eq "NULL"} { set db_net [$block findNet [string map {[ \\[ ] \\]} $name]] }
        if {$db_net eq "NULL"} { error "eco: net $name is not in the database" }
        dict set targets [$db_net getName] 1
      }
    }
    foreach net [$block getNets] {
      if {[$net isDoNotTouch] || [dict exists $targets [$net getName]]} continue
      $net setDoNotTouch 1
      lappend marked $net
    }
    note "design repair on the [dict size $targets] nets that miss a limit with the routed wires; [llength $marked] nets held"
  }
  if {[info exists ::env(ECO_DESIGN_WIRE_RC)] && $::env(ECO_DESIGN_WIRE_RC) ne ""} {
    lassign $::env(ECO_DESIGN_WIRE_RC) wire_r wire_c
    set_wire_rc -signal -resistance $wire_r -capacitance $wire_c
    note "design repair estimate: signal wires at $wire_r kohm/um and $wire_c fF/um"
  }
  estimate_parasitics -placement
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  foreach net $marked { $net setDoNotTouch 0 }
  foreach item $uncase {
    lassign [split $item =] port value
    set_case_analysis $value [get_ports $port]
  }
}

if {$reroute} {
  if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
  } else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
  }
  file copy -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc_before_reroute.rpt
  set violations [llength [drc_markers]]
  note "reroute: $violations violations in the stage's report"
  remove_fillers

  # Nets still over a limit with the routed wires: with ECO_REROUTE_REPAIR=1 design repair
  # buffers them first (ECO_DESIGN_TARGETED and ECO_DESIGN_WIRE_RC as in the ECO). Upsizing
  # alone left a 76 um net over the limit (wire17003/A, top_eco_35e), and the tile view's
  # input slew limit shows nets of some 290 um that one buffer drives into three tiles
  # (net16985 into u_tile_5 to u_tile_7 frm_wdata[16]). Then the drivers of the pins still over
  # the slew limit go one size up, and their nets are routed again with the violations'.
  # All of it happens inside one incremental global route, so that new and changed nets are
  # dirty for it, and the first reroute round closes it.
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
  timing_note "routed, before the reroute's repair"
  lassign [signature] insts_before nets_before
  global_route -start_incremental
  if {[info exists ::env(ECO_REROUTE_REPAIR)] && $::env(ECO_REROUTE_REPAIR)} {
    design_repair [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
  }
  upsize_for_slew
  legalise $insts_before
  check_placement -verbose
  lassign [signature] insts_after nets_after
  set resized {}
  set added 0
  dict for {name shape} $insts_after {
    if {![dict exists $insts_before $name]} { incr added }
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $shape} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set resized [$net getName] 1 }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set resized $name 1 }
  }
  note "reroute: $added instances added, [dict size $resized] nets at new, resized or moved cells"
  timing_note "after the reroute's repair, new nets unrouted"
  finish [reroute_rounds $violations $resized 1]
  exit 0
}

extract 5_4_eco_before
timing_note "routed, before repair"
lassign [signature] insts_before nets_before

# Swaps alone: the flavours of a cell share its layout but for the implant layers, so the
# routed wires stay valid. Every changed instance is checked to have kept its place, its
# size and its pins, and the stage ends without routing.
# A swap marks the cell's nets dirty for the global router, which crashed (signal 11 in
# GlobalRouter::addDirtyNet) unless an incremental global route was open, and with one open
# the swapped cells' nets lost their wires (39 nets open, run clb_tile_5, stopped). This
# session therefore only chooses the swaps and writes them to 5_4_eco_swaps.txt;
# eco_swap_apply.tcl makes them on the routed database in a session with no router loaded.
if {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY)} {
  if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
  } else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence vt_swap -verbose
  lassign [signature] insts_after nets_after
  if {$nets_after ne $nets_before} { error "eco: the swaps changed the nets" }
  set swapped 0
  set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
  dict for {name shape} $insts_after {
    if {![dict exists $insts_before $name]} { error "eco: the swaps added $name" }
    lassign [dict get $insts_before $name] location orient master
    lassign $shape new_location new_orient new_master
    if {$new_location ne $location || $new_orient ne $orient} { error "eco: the swaps moved $name" }
    if {$new_master eq $master} continue
    set old [[ord::get_db] findMaster $master]
    set new [[ord::get_db] findMaster $new_master]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco: $name went from $master to $new_master, another size"
    }
    foreach mterm [$old getMTerms] {
      set other [$new findMTerm [$mterm getName]]
      if {$other eq "NULL"} { error "eco: $new_master has no pin [$mterm getName]" }
      set a [lmap box [[lindex [$mterm getMPins] 0] getGeometry] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
      set b [lmap box [[lindex [$other getMPins] 0] getGeometry] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
      if {$a ne $b} { error "eco: pin [$mterm getName] differs between $master and $new_master" }
    }
    note "swap: $name $master -> $new_master"
    puts $swaps [list $name $new_master]
    incr swapped
  }
  close $swaps
  note "swaps: $swapped cells chosen"
  timing_note "after the swaps, as estimated in this session"
  close $report
  exit 0
}

# the global router's layers and adjustments, as the flow set them for the first route
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
remove_fillers

# A routed database that meets setup, hold, slew and capacitance with its own wires in this
# session is not repaired, since any new cell sends its neighbours' nets through the router
# again: the stage then takes the violations that the flow's routing left (5_route_drc.rpt),
# routes their nets again if there are any and reroute rounds are set, fills and extracts.
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 \
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  set routed_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $routed_report]} { error "eco: the flow's routing wrote no violation report ($routed_report)" }
  file copy -force $routed_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set violations [llength [drc_markers]]
  note "repair: none, the routed database meets every limit in this session; $violations violations in the flow's routing report"
  finish [reroute_rounds $violations]
  exit 0
}
global_route -start_incremental
set design_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
# the flow's margins, in ps as the constraints count
set setup_args [expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}]
if {$hold} {
  repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $hold_margin -verbose {*}$setup_args
} else {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose {*}$setup_args
}


design_repair $design_margin
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

upsize_for_slew

# The sky130 ECO notes of the sign-off's closing help: cells that the repair left alone are
# locked while the new and resized cells are legalised, so that only those move. With the
# whole design free, legalisation moved cells up to 46.3 um (top_eco_35c). Should the locked
# legalisation fail, it is run again with every cell free.
legalise $insts_before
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
# Neighbours: the detailed router finds a pin's access points again where cells beside it
# changed, and with the pin's net still routed it found none (DRT-1231 on
# u_switch_5.u_frames.g_frame[42].g_held.data[68]$_DFF_P_/D, top_eco_33). ECO_NEIGHBOUR_UM
# routes again the nets of every cell within that reach of a changed or added cell, in its row
# and the rows beside it. It is off by default: at 1.0 um on the top it added 8,009 nets to
# the 2,564 touched, and the first routing pass left 67,849 violations (top_eco_35), against
# 26,111 for the whole top. The retry below takes only the cells that the router names.
set reach [expr {round([expr {[info exists ::env(ECO_NEIGHBOUR_UM)] ? $::env(ECO_NEIGHBOUR_UM) : 0}] * [$block getDbUnitsPerMicron])}]
set changed {}
dict for {name shape} $insts_after {
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq $shape} continue
  lappend changed $name
}
set own [dict size $touched]
if {$reach > 0} {
  foreach name [neighbour_nets $changed $reach] { dict set touched $name 1 }
}
note "neighbours: [expr {[dict size $touched] - $own}] more nets of cells beside the [llength $changed] changed cells"

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  incr destroyed [unroute $net]
}
set added 0
dict for {name shape} $insts_after {
  if {![dict exists $insts_before $name]} { incr added }
}
note "repair: $added instances added, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -allow_congestion
# Only the nets without wires get guides, and the detailed router leaves a routed net's wires
# in place during its first passes.
guide_unrouted
route_detailed
set violations [llength [drc_markers]]
note "detailed routing: $violations violations before the reroute rounds"
finish [reroute_rounds $violations]
