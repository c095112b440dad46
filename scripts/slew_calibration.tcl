# Probe: how far the placement estimate of wire parasitics reads the slew of routed nets short.
# Times a routed top with its extracted parasitics, lists the pins over the slew limit, then
# estimates the same design's wires from placement under several signal-wire settings and
# prints, for those pins, the ratio of routed to estimated slew, and how many of them design
# repair would see at a given margin (estimated slew over the limit times 1 - margin).
# Settings (environment):
#   CAL_LIBS      Liberty files of one corner
#   CAL_DB        the routed database
#   CAL_SPEF      its extracted parasitics at that corner; without it (an unrouted database),
#                 only the pins over the limit under each trial's estimate are counted
#   CAL_SDC       the mode's constraints
#   CAL_TRIALS    list of {label R C} (kohm/um, fF/um); R empty for the platform's setting
#   CAL_MARGINS   margins in percent
foreach name {CAL_LIBS CAL_DB CAL_SDC CAL_TRIALS CAL_MARGINS} {
  if {![info exists ::env($name)]} { error "slew_calibration: $name is not set" }
}
foreach lib $::env(CAL_LIBS) { read_liberty $lib }
read_db $::env(CAL_DB)
read_sdc $::env(CAL_SDC)
set_propagated_clock [all_clocks]

# placement estimates only
if {![info exists ::env(CAL_SPEF)] || $::env(CAL_SPEF) eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach trial $::env(CAL_TRIALS) {
    lassign $trial label r c
    if {$r ne ""} { set_wire_rc -signal -resistance $r -capacitance $c }
    estimate_parasitics -placement
    puts "$label: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
  }
  exit 0
}
read_spef $::env(CAL_SPEF)

proc over_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
      dict set found $pin [list $limit $slew]
    }
  }
  return $found
}
set routed [over_limit]
if {[dict size $routed] == 0} { error "slew_calibration: no pin over the slew limit with the routed parasitics" }
puts "routed: [dict size $routed] pins over the slew limit"

# the drivers behind them, by the number of their loads over the limit
set drivers {}
dict for {pin item} $routed {
  set object [get_pins -quiet $pin]
  if {$object eq ""} continue
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} continue
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} continue
  dict lappend drivers [get_full_name [lindex $driver 0]] $pin
}
set listed 0
foreach {driver pins} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $drivers] {
  set object [get_pins $driver]
  set net [get_nets -of_objects $object]
  set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
  set box [[[ord::get_db_block] findNet [get_full_name $net]] getTermBBox]
  puts [format "driver %s (%s): %d loads in %.1f x %.1f um, %d over the limit" $driver \
    [get_full_name [[$object instance] cell]] $loads [ord::dbu_to_microns [$box dx]] \
    [ord::dbu_to_microns [$box dy]] [llength $pins]]
  if {[incr listed] == 15} break
}

source $::env(PLATFORM_DIR)/setRC.tcl
foreach trial $::env(CAL_TRIALS) {
  lassign $trial label r c
  if {$r ne ""} { set_wire_rc -signal -resistance $r -capacitance $c }
  estimate_parasitics -placement
  set ratios {}
  set estimates {}
  dict for {pin item} $routed {
    lassign $item limit slew
    set object [get_pins -quiet $pin]
    if {$object eq ""} { set object [get_ports -quiet $pin] }
    if {$object eq ""} { error "slew_calibration: $pin is neither a pin nor a port" }
    set estimate [get_property $object slew_max]
    if {$estimate eq "" || $estimate <= 0} { error "slew_calibration: no estimated slew at $pin" }
    # the report and the property are in the constraints' time unit
    lappend ratios [expr {$slew / $estimate}]
    lappend estimates [list $estimate $limit]
  }
  set ratios [lsort -real $ratios]
  set n [llength $ratios]
  puts [format "%s: routed/estimated slew median %.2f, 90th percentile %.2f, max %.2f" $label \
    [lindex $ratios [expr {$n / 2}]] [lindex $ratios [expr {$n * 9 / 10}]] [lindex $ratios end]]
  foreach margin $::env(CAL_MARGINS) {
    set seen 0
    foreach item $estimates {
      lassign $item estimate limit
      if {$estimate > $limit * (1 - $margin / 100.0)} { incr seen }
    }
    puts [format "%s: at a margin of %s%%, design repair sees %d of %d pins" $label $margin $seen $n]
  }
}
