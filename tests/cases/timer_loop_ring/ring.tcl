set here [file dirname [file normalize [info script]]]
set variant [expr {[info exists ::env(RING_VARIANT)] ? $::env(RING_VARIANT) : "cell"}]
set library [expr {[info exists ::env(RING_LIBRARY)] ? $::env(RING_LIBRARY) : "/opt/orfs/flow/platforms/asap7/lib/NLDM"}]

suppress_msg 1212

# kit liberty at ss, read in place
foreach pattern {INVBUF_LVT_SS SIMPLE_LVT_SS SEQ_LVT_SS} {
  set files [glob -nocomplain [file join $library "asap7sc7p5t_${pattern}_nldm_*.lib*"]]
  if {[llength $files] != 1} {
    puts "RING ERROR no single $pattern library in $library"
    exit 2
  }
  read_liberty [lindex $files 0]
}

# openroad links against the kit's lef
if {[info commands read_lef] ne ""} {
  set lef [file join [file dirname [file dirname $library]] lef]
  read_lef [file join $lef asap7_tech_1x_201209.lef]
  read_lef [file join $lef asap7sc7p5t_28_L_1x_220121a.lef]
}
read_verilog [file join $here ring.v]

if {$variant eq "lib_before_link"} {
  set_disable_timing [get_lib_cells */BUFx2_ASAP7_75t_L]
}
if {$variant eq "cell_before_link"} {
  if {[catch {set_disable_timing [get_cells {u_break/u_buf}]} message]} {
    puts "RING set_disable_timing before link_design refused: $message"
  }
}
if {$variant eq "dynamic"} {
  set ::sta_dynamic_loop_breaking 1
}
link_design ring
read_sdc [file join $here ring.sdc]

# other ways to disable the breakpoint, in place of the one in ring.sdc
if {$variant ni {cell cell_before_link dynamic}} {
  unset_disable_timing [get_cells {u_break/u_buf}]
}
switch $variant {
  cell - cell_before_link - dynamic - lib_before_link {}
  pins { set_disable_timing [get_pins {u_break/u_buf/A u_break/u_buf/Y}] }
  arc { set_disable_timing -from A -to Y [get_cells {u_break/u_buf}] }
  lib_arc { set_disable_timing -from A -to Y [get_lib_cells */BUFx2_ASAP7_75t_L] }
  case { set_case_analysis 0 [get_pins {u_break/u_buf/A}] }
  none {}
  default {
    puts "RING ERROR unknown variant $variant"
    exit 2
  }
}

puts "variant $variant"
report_disabled_edges
report_checks -from [get_pins r_launch/CLK] -to [get_pins r_capture/D] -fields {input_pin} -digits 1

# u1 to u9 is a register-to-register path that never meets the breakpoint
set ends [find_timing_paths -from [get_pins r_launch/CLK] -to [get_pins r_capture/D]]
if {[llength $ends] == 0} {
  puts "RING r_launch to r_capture not timed ($variant)"
} else {
  puts "RING r_launch to r_capture timed, slack [format %.1f [get_property [lindex $ends 0] slack]] ps ($variant)"
}
