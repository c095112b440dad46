# Static IR drop of clb_fabric at the peak workload and at 1.25 times peak, for the top grid
# and for each tile instance, fed at the bump feed points that sign-off uses:
#   IR_TILE_MW="p0 ... p7" openroad -no_splash -threads 8 -exit scripts/ir_report.tcl
# The grid is linear and the loads are fixed currents, so every drop at 1.25 times peak is
# 1.25 times the drop at peak.

set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts stderr "ir_report: $message"
  exit 1
}

set results [file join $root build top results asap7 clb_fabric base]
set database [setting IR_DB [file join $results 6_final.odb]]
set sdc [setting IR_SDC [file join $root constraints clb_fabric_func.sdc]]
set spef [setting IR_SPEF ""]
set activity [setting IR_ACTIVITY ""]
set scope [setting IR_SCOPE ""]
set sources [setting IR_SOURCES [file join $root signoff clb_fabric_sources.toml]]
set limits [file join $root signoff clb_fabric.limits.toml]
set tile_limits [file join $root signoff clb_tile.limits.toml]
set output [setting IR_OUT [file join $root build top ir]]
set tile_power [setting IR_TILE_MW ""]
set tile_source [setting IR_TILE_SOURCE "given in IR_TILE_MW"]
set tile_drop [setting IR_TILE_DROP_PCT ""]
set minimum [setting IR_MIN_PCT 95]
set supply 0.7
set overload 1.25

foreach file [list $database $sdc $sources $limits $tile_limits] {
  if {![file readable $file]} { fail "cannot read $file" }
}
if {$activity ne ""} {
  if {![file readable $activity]} { fail "cannot read $activity" }
  if {$scope eq ""} { fail "IR_ACTIVITY needs IR_SCOPE, the dump's path to the fabric" }
}
if {[llength $tile_power] ni {1 8}} { fail "IR_TILE_MW needs one power in mW for every tile, or eight" }
if {[llength $tile_power] == 1} { set tile_power [lrepeat 8 $tile_power] }
file mkdir $output

proc limit_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> value]} { fail "no ir_drop_pct in $path" }
  return $value
}
set top_limit [limit_of $limits]
set tile_limit [limit_of $tile_limits]

# design and power at the typical corner
read_db $database
set library [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
foreach vt {LVT SLVT} {
  foreach file [glob [file join $library "asap7sc7p5t_*_${vt}_TT_nldm_*.lib*"]] {
    if {![string match *FAKE* $file]} { read_liberty $file }
  }
}
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  source [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 setRC.tcl]
  estimate_parasitics -placement
}
# top cells at the workload: ports and tile pins by read_vcd, registers and clock gates by name
if {$activity ne ""} {
  set workload_procs_only 1
  source [file join $root scripts tile_power.tcl]
  read_vcd -scope $scope $activity
  if {[catch {workload_roots} roots]} { fail $roots }
  if {[catch {window_activity $activity $scope $roots} window]} { fail $window }
  lassign $window span window_activity
  set set_count [annotate_roots $roots $window_activity ""]
  if {[catch {annotated_pins} annotation]} { fail $annotation }
  lassign $annotation summary pins
  set vcd_count [expr {[dict exists $summary vcd] ? [dict get $summary vcd] : 0}]
  set inputs [get_ports -filter "direction == input"]
  set port_count 0
  foreach port $inputs {
    if {[dict exists $pins [get_full_name $port]]} { incr port_count }
  }
  set port_pct [expr {100.0 * $port_count / [llength $inputs]}]
  set root_pct [expr {100.0 * $set_count / [root_count $roots]}]
  set coverage [format "input ports %d of %d (%.1f%%) and register and clock gate outputs %d of %d\
 (%.1f%%) from the dump, %d pins by read_vcd, %d pins unannotated" $port_count [llength $inputs] \
    $port_pct $set_count [root_count $roots] $root_pct $vcd_count [dict get $summary unannotated]]
  puts "ir_report: $coverage"
  if {$vcd_count == 0} { fail "read_vcd found nothing under $scope in $activity" }
  if {$port_pct < $minimum || $root_pct < $minimum} {
    fail "the dump covers less than $minimum% of the top's inputs or registers"
  }
} else {
  puts "ir_report: no workload activity given, so cell power uses default activity and is an estimate"
}
set top_power [expr {1000.0 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]

# M8 and M9 carry no resistance in the platform, which stops the solver
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
set tiles {}
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [$block findInst u_tile_$tile]
  if {$inst eq "NULL"} { fail "no u_tile_$tile" }
  dict set tiles $tile $inst
  set_pdnsim_inst_power -inst u_tile_$tile -power [expr {[lindex $tile_power $tile] / 1000.0}]
}

# feed points, one source file for each supply
set file [open $sources]
set text [read $file]
close $file
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net\\s*=\\s*\\\[(.*?)\\n\\\]" $text -> body]} { fail "no sources.$net in $sources" }
  set points [regexp -all -inline {\[\s*"M9"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $body]
  if {![llength $points]} { fail "sources.$net lists no M9 points" }
  set location [open [file join $output $net.loc] w]
  foreach {- x y} $points {
    puts $location "$x, $y, 0.1, [expr {$net eq "VDD" ? $supply : 0}]"
  }
  close $location
}

# drop at every instance supply pin, the worst over each tile's pins and over the whole grid
set worst {}
foreach net {VDD VSS} {
  set voltages [file join $output $net.voltage.csv]
  analyze_power_grid -net $net -vsrc [file join $output $net.loc] -voltage_file $voltages
  set file [open $voltages]
  gets $file
  dict set worst $net top 0.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - - - - voltage
    if {![string is double -strict $voltage]} continue
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > [dict get $worst $net top]} { dict set worst $net top $drop }
    if {[regexp {^u_tile_([0-7])$} $inst -> tile]} {
      if {![dict exists $worst $net $tile] || $drop > [dict get $worst $net $tile]} {
        dict set worst $net $tile $drop
      }
    }
  }
  close $file
}

set report [open [file join $output ir_report.txt] w]
proc note {line} {
  puts $::report $line
  puts $line
}
proc pct {volts} { format %.3f [expr {100.0 * $volts / $::supply}] }

note "database [file tail $database], parasitics [expr {$spef eq "" ? "estimated from placement" : [file tail $spef]}]"
if {$activity eq ""} {
  note "top cells [format %.3f $top_power] mW at default activity"
} else {
  note "top cells [format %.3f $top_power] mW at the activity of [file tail $activity],\
 [format %.1f [expr {$span * 1e9}]] ns under $scope"
  note "top cells: $coverage"
}
note "tiles [format %.3f [expr [join $tile_power +]]] mW, $tile_source"
note "limits: top grid $top_limit% and tile $tile_limit% at peak; [format %.2f [expr {($top_limit + $tile_limit) * $overload}]]% in all at $overload times peak"
note "tile own drop: [expr {$tile_drop eq "" ? "not given, so instance totals leave it out" : "$tile_drop% at peak"}]"
note [format "%-8s %9s %-5s %10s %10s %14s %14s" where power_mw net peak_mv peak_pct overload_mv overload_pct]
set failed 0
set worst_instance ""
set worst_total -1
foreach where [concat top [dict keys $tiles]] {
  set total 0.0
  foreach net {VDD VSS} {
    if {![dict exists $worst $net $where]} { fail "no $net voltage at the pins of tile $where" }
    set drop [dict get $worst $net $where]
    set total [expr {max($total, $drop)}]
    set label [expr {$where eq "top" ? "top" : "u_tile_$where"}]
    set power [expr {$where eq "top" ? $top_power : [lindex $tile_power $where]}]
    note [format "%-8s %9.3f %-5s %10.2f %10s %14.2f %14s" $label $power $net [expr {1000 * $drop}] [pct $drop] \
      [expr {1000 * $overload * $drop}] [pct [expr {$overload * $drop}]]]
  }
  if {$where eq "top"} {
    if {[pct $total] > $top_limit} { set failed 1 }
  } elseif {$total > $worst_total} {
    set worst_total $total
    set worst_instance u_tile_$where
  }
}
set combined [expr {[pct $worst_total] + ($tile_drop eq "" ? 0 : $tile_drop)}]
note "worst instance $worst_instance: top grid [pct $worst_total]% at peak, with its own drop\
 [format %.3f $combined]% at peak and [format %.3f [expr {$overload * $combined}]]% at $overload times peak"
close $report

if {$failed} { fail "the top grid drops more than $top_limit% at peak" }
