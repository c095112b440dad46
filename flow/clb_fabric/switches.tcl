set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} { error "the fabric scripts count in nm and expect 1000 units per micron" }

proc driving_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
  }
  return ""
}

# occupied x spans of each row, keyed by the row's y
set ::occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {x y width} {
  if {![dict exists $::occupied $y]} { return 1 }
  foreach span [dict get $::occupied $y] {
    lassign $span left right
    if {$left < $x + $width && $right > $x} { return 0 }
  }
  return 1
}

# switch registers beside their tile pins
# Each routing input has 10% of the period to cross from its switch register into the tile,
# so the register is fixed in the first free sites beside the pin, in the row of the pin,
# before global placement. The placer then draws the select and candidate logic to it.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * 1000)}]
set fixed 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "clb_tile"} continue
  set tile_box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^rt_([we])_in\[\d+\]$} $pin -> side]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$tile getName]/$pin is unconnected" }
    set register [driving_register $net]
    if {$register eq ""} { error "no switch register drives [$tile getName]/$pin" }

    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    # The scan swap and later resizing keep the left edge, so the sites are sized for the
    # widest scan flop of the register's threshold voltage. Placement's design repair gave a
    # west-side register, placed against its row's end cap, the next size up, which grew into
    # the cap, and detailed placement, which may not move it, stopped (DPL-0033, top run 39).
    set width [[$register getMaster] getWidth]
    if {[regexp {^(?:DFFHQNx|SDFHx)\d+_ASAP7_75t_(\w+)$} [[$register getMaster] getName] -> vt]} {
      foreach drive {1 2 3 4} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} { set width [expr {max($width, [$twin getWidth])}] }
      }
    } else {
      error "switch register [$register getName] is a [[$register getMaster] getName], not a DFFHQN or SDFH flop"
    }
    if {$side eq "w"} {
      set x [expr {[$tile_box xMin] - $halo - $width}]
      set step -1
    } else {
      set x [expr {[$tile_box xMax] + $halo}]
      set step 1
    }
    set row [row_at $x $pin_y]
    if {$row eq ""} { error "no row beside [$tile getName]/$pin" }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($x - $origin) / $site) * $site}]
    set y [[$row getBBox] yMin]

    for {set tries 0} {![is_free $x $y $width]} {incr tries} {
      if {$tries > 40} { error "no free sites beside [$tile getName]/$pin" }
      set x [expr {$x + $step * $site}]
    }
    $register setOrient [$row getOrient]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    dict lappend ::occupied $y [list $x [expr {$x + $width}]]
    incr fixed
  }
}
puts "fabric: $fixed switch registers fixed beside their tile pins"
if {$fixed != 8 * 96} { error "fixed $fixed switch registers, expected [expr {8 * 96}]" }
