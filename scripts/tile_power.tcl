# Power of each tile instance at the fabric workload, from the routed tile and the fabric
# bench's dump of the accumulate window:
#   TILE_POWER_VCD=window.vcd openroad -no_splash -threads 3 -exit scripts/tile_power.tcl
# scripts/ir_report.tcl sources this file for its procs alone, with workload_procs_only set.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# register, clock gate and macro outputs, keyed as the dump names them
# Synthesis flattens the hierarchy and joins generate blocks with '.', and each flop keeps its
# register's name with a suffix such as $_DFF_P_, so a key drops the suffix and turns every '.'
# into '/'. A QN output carries the register inverted. The copies of a clock gate that
# flow/clb_fabric/clock_trunk.tcl adds (u_icg_copy_1 and on) share its enable, so they take
# its activity.
proc workload_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ ""} [$inst getName]]
    set register [regsub {\$_[A-Z0-9_]+$} $name ""]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} continue
      set port [[$iterm getMTerm] getName]
      set pin [sta::find_pin "$name/$port"]
      if {$pin eq "NULL"} { error "no pin $name/$port" }
      if {$register ne $name} {
        set key $register
      } else {
        set key "[regsub {_copy_[0-9]+$} $name ""]/$port"
      }
      dict lappend roots [string map {. /} $key] [list $pin [expr {$port eq "QN"}]]
    }
  }
  return $roots
}

# activity of the dump on every root pin that it names, under prefix, and the count of them
proc annotate_roots {roots activity prefix} {
  set count 0
  dict for {key entries} $roots {
    if {![dict exists $activity $prefix$key]} continue
    lassign [dict get $activity $prefix$key] density duty
    foreach entry $entries {
      lassign $entry pin invert
      sta::set_power_pin_activity $pin $density [expr {$invert ? 1.0 - $duty : $duty}]
      incr count
    }
  }
  return $count
}

proc root_count {roots} {
  set count 0
  dict for {key entries} $roots { incr count [llength $entries] }
  return $count
}

# toggles and high time of the wanted bits over the whole dump, which starts at run_start_ns
# and has been cut at run_end_ns
proc window_activity {vcd scope wanted} {
  set file [open $vcd]
  set stack {}
  set prefix "$scope/"
  set unit 1e-12
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      {$timescale} {
        if {![regexp {^\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $line -> count name]} {
          error "unparsed timescale in $vcd: $line"
        }
        set unit [expr {$count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $name]}]
      }
      {$scope} { lappend stack [lindex $words 2] }
      {$upscope} { set stack [lrange $stack 0 end-1] }
      {$var} {
        lassign $words - - width id name range
        set path "[join $stack /]/$name"
        if {[string first $prefix $path] != 0} continue
        set key [string map {. /} [string range $path [string length $prefix] end]]
        set width_of($id) $width
        if {$width == 1} {
          if {[dict exists $wanted $key]} { lappend bits($id) 0 $key }
        } elseif {[regexp {^\[(-?\d+):(-?\d+)\]$} $range -> msb lsb]} {
          set step [expr {$msb >= $lsb ? -1 : 1}]
          for {set bit $msb; set index 0} {$index < $width} {incr bit $step; incr index} {
            if {[dict exists $wanted "$key\[$bit\]"]} { lappend bits($id) $index "$key\[$bit\]" }
          }
        }
      }
      {$enddefinitions} break
    }
  }

  set start ""
  set now 0
  while {[gets $file line] >= 0} {
    set first [string index $line 0]
    if {$first eq "#"} {
      set now [string range $line 1 end]
      if {$start eq ""} { set start $now }
      continue
    }
    if {$first eq "b"} {
      set space [string first " " $line]
      set id [string range $line [expr {$space + 1}] end]
      if {![info exists bits($id)]} continue
      set value [string range $line 1 [expr {$space - 1}]]
      set short [expr {$width_of($id) - [string length $value]}]
      if {$short > 0} {
        set fill [expr {[string index $value 0] in {x z X Z} ? [string index $value 0] : 0}]
        set value "[string repeat $fill $short]$value"
      }
    } elseif {$first in {0 1 x z X Z}} {
      set id [string range $line 1 end]
      if {![info exists bits($id)]} continue
      set value $first
    } else {
      continue
    }
    foreach {index key} $bits($id) {
      set level [string index $value $index]
      if {[info exists level_of($key)]} {
        if {$level eq $level_of($key)} continue
        if {$level_of($key) eq "1"} { set high($key) [expr {$high($key) + $now - $since($key)}] }
        set toggles($key) [expr {$toggles($key) + ($level in {0 1} && $level_of($key) in {0 1} ? 1.0 : 0.5)}]
      } else {
        set toggles($key) 0.0
        set high($key) 0
      }
      set level_of($key) $level
      set since($key) $now
    }
  }
  close $file
  if {$start eq "" || $now <= $start} { error "$vcd holds no time window" }

  set span [expr {$now - $start}]
  set activity {}
  foreach key [array names level_of] {
    if {$level_of($key) eq "1"} { set high($key) [expr {$high($key) + $now - $since($key)}] }
    dict set activity $key [list [expr {$toggles($key) / ($span * $unit)}] [expr {double($high($key)) / $span}]]
  }
  return [list [expr {$span * $unit}] $activity]
}

# the annotated pins that report_activity_annotation lists, by path
proc annotated_pins {} {
  set listing [file join [setting TMPDIR /tmp] annotation_[pid].txt]
  report_activity_annotation -report_annotated > $listing
  set file [open $listing]
  set text [read $file]
  close $file
  file delete $listing
  set pins {}
  set summary {}
  set listed 0
  foreach line [split $text \n] {
    if {[regexp {^(vcd|saif|input|unannotated)\s+(\d+)$} [string trim $line] -> origin count]} {
      dict set summary $origin $count
    } elseif {[string match "Annotated pins:*" [string trim $line]]} {
      set listed 1
    } elseif {$listed && [regexp {^\s*(\S+)\s+(\S+)$} $line -> origin path]} {
      dict set pins $path $origin
    }
  }
  if {![dict exists $summary unannotated]} { error "report_activity_annotation gave no summary" }
  return [list $summary $pins]
}

if {[info exists workload_procs_only]} return

proc fail {message} {
  puts stderr "tile_power: $message"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
set results [file join $root build tile results asap7 clb_tile base]
set database [setting TILE_POWER_DB [file join $results 6_final.odb]]
set sdc [setting TILE_POWER_SDC [file join $root constraints clb_tile_func.sdc]]
set spef [setting TILE_POWER_SPEF [file join $results 6_final.spef]]
set vcd [setting TILE_POWER_VCD ""]
set scope [setting TILE_POWER_SCOPE clb_fabric_tb/dut]
set output [setting TILE_POWER_OUT [file join $root build top ir tile_power.txt]]
set minimum [setting TILE_POWER_MIN_PCT 95]

if {$vcd eq ""} { fail "TILE_POWER_VCD names no dump" }
foreach file [list $database $sdc $vcd] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# tile at the typical corner
read_db $database
set library [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
foreach vt {LVT SLVT} {
  foreach file [glob [file join $library "asap7sc7p5t_*_${vt}_TT_nldm_*.lib*"]] {
    if {![string match *FAKE* $file]} { read_liberty $file }
  }
}
read_sdc $sdc
if {[file readable $spef]} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  source [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 setRC.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# register activity of all eight instances from one pass over the dump
if {[catch {workload_roots} roots]} { fail $roots }
set wanted {}
for {set tile 0} {$tile < 8} {incr tile} {
  foreach key [dict keys $roots] { dict set wanted "u_tile_$tile/$key" 1 }
}
if {[catch {window_activity $vcd $scope $wanted} window]} { fail $window }
lassign $window span activity

set inputs {}
foreach port [get_ports -filter "direction == input"] { lappend inputs [get_full_name $port] }

set report [open $output w]
puts $report "# tile power at the workload, [file tail $database] ($parasitics), [file tail $vcd]\
 [format %.1f [expr {$span * 1e9}]] ns from $scope"
puts "tile_power: [file tail $database], parasitics $parasitics, dump [file tail $vcd]\
 [format %.1f [expr {$span * 1e9}]] ns"
set powers {}
for {set tile 0} {$tile < 8} {incr tile} {
  set instance $scope/u_tile_$tile
  read_vcd -scope $instance $vcd

  set set_count [annotate_roots $roots $activity u_tile_$tile/]

  if {[catch {annotated_pins} annotation]} { fail $annotation }
  lassign $annotation summary pins
  set vcd_count [expr {[dict exists $summary vcd] ? [dict get $summary vcd] : 0}]
  set port_count 0
  foreach port $inputs {
    if {[dict exists $pins $port]} { incr port_count }
  }
  set port_pct [expr {100.0 * $port_count / [llength $inputs]}]
  set root_pct [expr {100.0 * $set_count / [root_count $roots]}]
  set power [expr {1000.0 * [lindex [sta::design_power [sta::cmd_scene]] 3]}]
  set line [format "u_tile_%d %.3f mW, input ports %d of %d (%.1f%%) and register and clock gate outputs\
 %d of %d (%.1f%%) from the dump, %d pins by read_vcd, %d pins unannotated" $tile $power \
    $port_count [llength $inputs] $port_pct $set_count [root_count $roots] $root_pct $vcd_count \
    [dict get $summary unannotated]]
  puts $report $line
  puts "tile_power: $line"
  if {$vcd_count == 0} { fail "read_vcd found nothing under $instance in $vcd" }
  if {$port_pct < $minimum || $root_pct < $minimum} {
    fail "the dump covers less than $minimum% of the inputs or registers of u_tile_$tile"
  }
  lappend powers [format %.3f $power]
}
puts $report "tile_mw $powers"
close $report
