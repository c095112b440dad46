# usage: LOOP_STAGE=cut|opened|hops LOOP_CORNER=SS LOOP_NETLIST=... sta -no_splash -exit loop_timing.tcl
# Prints LOOPS lines for run.sh to read; any error ends the session with exit 2.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc fail {message} {
  puts "LOOPS ERROR $message"
  exit 2
}

set stage [setting LOOP_STAGE]
set corner [setting LOOP_CORNER]
set netlist [setting LOOP_NETLIST]
set sdc [setting LOOP_SDC]
set library [setting LOOP_LIBRARY /opt/orfs/flow/platforms/asap7/lib/NLDM]
foreach file [list $netlist $sdc] {
  if {![file readable $file]} { fail "cannot read $file" }
}

suppress_msg 1212

# kit liberty, both flavours of the tile
foreach vt {LVT SLVT} {
  set files [glob -nocomplain [file join $library "asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*"]]
  set files [lsearch -all -inline -not $files *FAKE*]
  if {[llength $files] != 5} { fail "expected 5 $vt $corner libraries in $library, found [llength $files]" }
  foreach file $files { read_liberty $file }
}

read_verilog $netlist
link_design clb_tile
set spef [setting LOOP_SPEF]
if {![file readable $spef]} { fail "cannot read $spef" }
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc disabled_edges {} {
  sta::redirect_string_begin
  report_disabled_edges
  return [sta::redirect_string_end]
}

# loop cuts of the timer
# A line is INSTANCE FROM TO REASON for a cell arc and DRIVER LOAD REASON for a wire.
proc loop_cuts {} {
  set cuts {}
  foreach line [split [disabled_edges] "\n"] {
    if {![regexp {loop$} [string trim $line]]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[string first / [lindex $fields 1]] < 0} {
      lappend cuts [list arc [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]]
    } else {
      lappend cuts [list wire [lindex $fields 0] [lindex $fields 1] {}]
    }
  }
  return $cuts
}

if {$stage eq "cut"} {
  set constraint 0
  foreach line [split [disabled_edges] "\n"] {
    if {[regexp {_break/u_buf A Y constraint$} [string trim $line]]} { incr constraint }
  }
  puts "LOOPS breakpoints_disabled $constraint"
  foreach cut [loop_cuts] { puts "LOOPS cut $cut" }
  puts "LOOPS design [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]"
  puts "LOOPS done"
  exit 0
}

if {$stage ni {opened hops}} { fail "unknown stage $stage" }

# breakpoint ports
# Each breakpoint counts as a register edge at the mean clock arrival, so every hop on its own
# must fit one cycle. The output ports carry the load of the buffer that was taken out.
set clock [get_name [lindex [all_clocks] 0]]
set open_pct [setting LOOP_OPEN_PCT 0]
set close_pct [setting LOOP_CLOSE_PCT 0]
set period [get_property [get_clocks $clock] period]
set outside [at_mean_arrival $clock]
set opens [get_ports -quiet loop_open_*]
set closes [get_ports -quiet loop_close_*]
set expected [setting LOOP_EXPECTED]
if {[llength $opens] != $expected} { fail "[llength $opens] loop_open ports, expected $expected" }
if {[llength $closes] == 0} { fail "no loop_close ports" }
set_load [get_property [lindex [get_lib_pins */BUFx2_ASAP7_75t_L/A] 0] capacitance] $closes
puts "LOOPS ports [llength $opens] [llength $closes]"

if {$stage eq "hops"} {
  source [file join [file dirname [file normalize [info script]]] hops.tcl]
  puts "LOOPS done"
  exit 0
}

set_input_delay {*}$outside -max [expr {$open_pct / 100.0 * $period}] $opens
set_input_delay {*}$outside -min 0 $opens
set_output_delay {*}$outside -max [expr {$close_pct / 100.0 * $period}] $closes
set_output_delay {*}$outside -min 0 $closes

set left [loop_cuts]
puts "LOOPS loops_left [llength $left]"
foreach cut [lrange $left 0 9] { puts "LOOPS left $cut" }

# slack through each arc that the timer cut in the original netlist
set arcs [setting LOOP_ARCS]
if {![file readable $arcs]} { fail "cannot read $arcs" }
set stream [open $arcs]
set count 0
set worst_setup {}
set worst_hold {}
while {[gets $stream line] >= 0} {
  if {[llength $line] == 0} continue
  lassign $line kind first second third
  if {$kind eq "arc"} {
    set pin [get_pins -quiet $first/$second]
  } elseif {$kind eq "wire"} {
    set pin [get_pins -quiet $second]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $second] }
  } else {
    fail "cannot read arc line: $line"
  }
  if {[llength $pin] != 1} {
    puts "LOOPS missing $line"
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts "LOOPS slack [list $kind $first $second $third] $setup $hold"
  if {$setup ne "INF" && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} { set worst_setup [list $setup $pin] }
  if {$hold ne "INF" && ($worst_hold eq "" || $hold < [lindex $worst_hold 0])} { set worst_hold [list $hold $pin] }
  incr count
}
close $stream
puts "LOOPS arcs_read $count"

# worst paths through the cut arcs
if {[llength $worst_setup]} {
  report_checks -path_delay max -through [lindex $worst_setup 1] -digits 1 -fields {input_pin}
}
if {[llength $worst_hold]} {
  report_checks -path_delay min -through [lindex $worst_hold 1] -digits 1 -fields {input_pin}
}

# setup misses of the opened tile, worst path to each endpoint, and those of the fixed path,
# which starts at the module registers
proc list_misses {label sources} {
  set paths [find_timing_paths {*}$sources -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    puts "LOOPS $label [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
  }
}
list_misses miss {}
list_misses fixed [list -from [get_pins {*u_module/q[*]$_DFF_P_/CLK}]]

# whole opened tile
puts "LOOPS design [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts "LOOPS done"
