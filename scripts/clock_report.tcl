# Clock insertion delay and skew at the registers of one level and one corner, from the routed
# database and its extracted parasitics. Fails on a database without a built tree.
#   CLOCK_DB=... CLOCK_SPEF=... CLOCK_SDC=... CLOCK_CORNER=slow|fast [CLOCK_LIBS="..."] \
#     openroad -no_splash -exit scripts/clock_report.tcl

proc fail {message} {
  puts stderr "clock_report: $message"
  exit 1
}

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_SDC CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_SDC} {
  if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set process [dict get {slow SS typical TT fast FF} $::env(CLOCK_CORNER)]

read_db $::env(CLOCK_DB)
set library /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach file [glob $library/asap7sc7p5t_*_LVT_${process}_nldm_*.lib* $library/asap7sc7p5t_*_SLVT_${process}_nldm_*.lib*] {
  if {[string match *FAKE* $file] || [string match *SRAM* $file]} continue
  read_liberty $file
}
if {[info exists ::env(CLOCK_LIBS)]} {
  foreach file $::env(CLOCK_LIBS) { read_liberty $file }
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# a built tree has buffers between the clock port and the registers
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
if {$tree_buffers == 0} { fail "no clock tree buffers in $::env(CLOCK_DB)" }

sta::worst_slack_cmd max
set result {}
foreach pin [all_registers -clock_pins] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    foreach value [dict values $corners] { dict lappend result $clock [expr {$value * 1e12}] }
  }
}
if {![dict size $result]} { fail "no register clock pin has a clock arrival" }

puts [format "%-10s %-6s %8s %8s %8s %8s %8s" clock corner sinks min mean max skew]
dict for {clock values} $result {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-10s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $::env(CLOCK_CORNER) \
    [llength $values] $low $mean $high [expr {$high - $low}]]
}
puts "tree buffers $tree_buffers"
