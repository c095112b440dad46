# scan_replace crashes on ASAP7, so flops are swapped and stitched by database edits. The
# kit's only scan flop (SDFH) has QN alone, so a chain inverts at every stage.
namespace eval ::scan {
  variable plain_pattern {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$}
  variable scan_pattern {^SDFHx\d+_ASAP7_75t_\w+$}
  variable port_buffer BUFx2_ASAP7_75t_L
}

proc ::scan::excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc ::scan::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# swap
# Each plain flop is rebuilt as its scan twin under the same name and on the same nets. The
# masters differ in their pins, so swapMaster refuses them. SE and SI stay open until stitching.
proc ::scan::swap {{exclude {}}} {
  variable plain_pattern
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $plain_pattern [[$inst getMaster] getName] -> drive vt]} continue
    if {[excluded $name $exclude]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan twin of [[$inst getMaster] getName]" }

    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    if {$placed} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus PLACED
    }
    incr count
  }
  utl::info FLW 901 "Swapped $count flops for scan flops."
  return $count
}

proc ::scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ::scan::loads {net} {
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr found }
  }
  return [expr {$found + [llength [$net getBTerms]]}]
}

proc ::scan::is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# remove a net, and the tie cell that drove it, once nothing reads it
proc ::scan::remove_if_unread {net} {
  if {$net eq "NULL" || [loads $net] > 0} return
  set driver [driver $net]
  if {$driver ne "" && [string match {TIE*} [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

proc ::scan::place_near {inst bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc ::scan::new_buffer {name input output bterm} {
  variable port_buffer
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_near $buffer $bterm
  return $buffer
}

# the net that a scan input feeds, behind a port buffer
proc ::scan::input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend readers $iterm }
  }
  if {[llength $readers] == 1 && [is_buffer [[lindex $readers 0] getInst]]} {
    return [[[[lindex $readers 0] getInst] findITerm Y] getNet]
  }
  # the flow buffers no port under case analysis, so its readers move behind a new buffer
  set name [string map {[ _ ] {}} $port]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $buffered
  }
  new_buffer ${name}_buffer $net $buffered $bterm
  return $buffered
}

# make source_net drive an output port, replacing the constant that the RTL ties it to
proc ::scan::drive_output {port source_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver $net]}]

  # a port buffer of its own is kept and fed from the chain
  if {$driver ne "" && [is_buffer [$driver getInst]] && [loads $net] == 1} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source_net
    remove_if_unread $old
    return
  }

  # otherwise the port gets a net and a port buffer of its own
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_if_unread $net
  }
  set name [string map {[ _ ] {}} $port]
  set port_net [odb::dbNet_create $block ${name}_port]
  $bterm connect $port_net
  new_buffer ${name}_buffer $source_net $port_net $bterm
}

proc ::scan::output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc ::scan::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest-neighbour walk from start over {inst x y} items
proc ::scan::walk {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set d [distance $here [lrange $item 1 2]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc ::scan::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order one strip: north along its west half, south along its east half, in bands of
# band_rows rows that alternate in direction, so that each hop stays short
proc ::scan::order_strip {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach item $part {
      lassign $item inst x y
      set level [expr {$y / $band}]
      set along [expr {$level % 2 ? -$x : $x}]
      lappend keyed [list $inst [expr {$direction * $level}] $along]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# stitch
# Scan flops are cut into equal strips by x, strip k being chain k from in_port k to out_port k.
# Every SE pin joins the enable port's net behind its port buffer.
proc ::scan::stitch {chains enable_port in_format out_format {exclude {}} {band_um 1.08}} {
  variable scan_pattern
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp $scan_pattern [[$inst getMaster] getName]]} continue
    if {[excluded [$inst getName] $exclude]} continue
    if {![$inst isPlaced]} { error "scan flop [$inst getName] is not placed" }
    lappend flops [list $inst {*}[centre $inst]]
  }
  set total [llength $flops]
  if {$total < $chains} { error "only $total scan flops for $chains chains" }

  set enable [input_net $enable_port]
  foreach item $flops {
    set se [[lindex $item 0] findITerm SE]
    if {[$se getNet] ne "NULL"} { $se disconnect }
    $se connect $enable
  }

  set flops [lsort -integer -index 1 $flops]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]
    set order [order_strip [lrange $flops $first $last] [dbu $band_um]]

    set previous [input_net [format $in_format $k]]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [output_net $inst]
    }
    drive_output [format $out_format $k] $previous
    lappend lengths [llength $order]
  }
  utl::info FLW 902 "Stitched $total scan flops into $chains chains of [join $lengths {, }]."
  return $lengths
}
