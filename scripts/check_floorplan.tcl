# usage: CHECK_DB=placed.odb CHECK_CONFIG=flow/clb_tile/config.mk openroad -exit -no_splash check_floorplan.tcl

foreach name {CHECK_DB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL $name must name a readable file"
    exit 1
  }
}
set database $::env(CHECK_DB)
set config $::env(CHECK_CONFIG)

# targets
set utilisation_target 52.0
set utilisation_tolerance 3.0
set chains 4
set chain_spread 0.02
set bottom_layer M2
set top_layer M6
# 30 of every 90 M6 tracks are left to the top, and the tile keeps two more clear on each
# side of a band
set reserved_share [expr {(30 + 2 * 2) / 90.0}]
set pin_sides {
  rt_w_in W rt_w_out W rt_e_in E rt_e_out E
  carry_in S carry_out N
  fab_clk S rst_n S byp_en S scan_en S test_mode S scan_in S scan_out S
  frm_sel S frm_we S frm_re S frm_addr S frm_wdata S frm_rdata S
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "FAIL $database holds no design"
  exit 1
}
set unit [$block getDbUnitsPerMicron]
proc um {value} {
  global unit
  return [expr {double($value) / $unit}]
}

# flow settings
set settings {}
set input [open $config]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $input
foreach {name expected} [list MIN_ROUTING_LAYER $bottom_layer MAX_ROUTING_LAYER $top_layer] {
  if {![dict exists $settings $name]} {
    fail "$name is not set in $config"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "$name is [dict get $settings $name], expected $expected"
  } else {
    pass "$name $expected"
  }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] != [$die dy]} {
  fail "outline is [um [$die dx]] x [um [$die dy]] um, not square"
} else {
  pass "outline [um [$die dx]] um square"
}

# placement and utilisation
set area 0.0
set unplaced 0
set pads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master isBlock] || [$master isPad]} { incr pads }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$unplaced} { fail "$unplaced instances are not placed" } else { pass "every instance placed" }
if {$pads} { fail "$pads macros or pads in a tile that has none" }
set utilisation [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilisation - $utilisation_target) > $utilisation_tolerance} {
  fail [format "utilisation %.1f%%, target %.0f%% within %.0f" $utilisation $utilisation_target $utilisation_tolerance]
} else {
  pass [format "utilisation %.1f%%" $utilisation]
}

# orientation
# Every cell must sit in its row's orientation or the row's mirror about the y axis.
set wrong 0
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
foreach inst [$block getInsts] {
  set y [lindex [$inst getLocation] 1]
  if {![info exists row_orient($y)]} continue
  set allowed [expr {$row_orient($y) eq "R0" ? {R0 MY} : {MX R180}}]
  if {[$inst getOrient] ni $allowed} { incr wrong }
}
if {$wrong} { fail "$wrong cells against their row orientation" } else { pass "cell orientation" }

# pin sides
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} bus
  if {![dict exists $pin_sides $bus]} {
    fail "port $name has no side in the plan"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] == [$die xMin]} { lappend sides W }
  if {[$box xMax] == [$die xMax]} { lappend sides E }
  if {[$box yMin] == [$die yMin]} { lappend sides S }
  if {[$box yMax] == [$die yMax]} { lappend sides N }
  set expected [dict get $pin_sides $bus]
  if {$sides ne $expected} {
    fail "port $name is on side [expr {[llength $sides] ? $sides : {none}}], expected $expected"
    incr side_faults
  }
}
if {![info exists side_faults]} { pass "pin sides" }

# carry pins of a cluster share one x
for {set c 0} {$c < 2} {incr c} {
  set carry_in [$block findBTerm "carry_in\[$c\]"]
  set carry_out [$block findBTerm "carry_out\[$c\]"]
  if {$carry_in eq "NULL" || $carry_out eq "NULL"} {
    fail "carry pins of cluster $c missing"
  } elseif {[[$carry_in getBBox] xMin] != [[$carry_out getBBox] xMin]} {
    fail "carry_in\[$c\] and carry_out\[$c\] are at different x"
  } else {
    pass "carry pins of cluster $c at x [um [[$carry_in getBBox] xMin]]"
  }
}

# m6 keep-outs
# Obstructions on M6 must cover the reserved share of the height, and no M6 power strap may
# enter them.
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    fail "M6 keep-out at y [um [$box yMin]] does not span the tile"
  }
  lappend bands [list [$box yMin] [$box yMax]]
}
set reserved 0
foreach band $bands { set reserved [expr {$reserved + [lindex $band 1] - [lindex $band 0]}] }
set share [expr {double($reserved) / [$die dy]}]
if {![llength $bands]} {
  fail "no M6 keep-outs"
} elseif {abs($share - $reserved_share) > 0.02} {
  fail [format "M6 keep-outs cover %.1f%% of the height, expected %.1f%%" [expr {100 * $share}] [expr {100 * $reserved_share}]]
} else {
  pass [format "%d M6 keep-outs, %.1f%% of the height" [llength $bands] [expr {100 * $share}]]
}
set intruding 0
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
      incr straps
      foreach band $bands {
        if {[$wire yMax] > [lindex $band 0] && [$wire yMin] < [lindex $band 1]} { incr intruding }
      }
    }
  }
}
if {!$straps} {
  fail "no M6 power straps"
} elseif {$intruding} {
  fail "$intruding M6 power straps enter the reserved bands"
} else {
  pass "$straps M6 power straps outside the reserved bands"
}

# routing layers
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} { incr high }
  }
}
if {$high} { fail "$high signal wires above $top_layer" }

# scan chains
# Each chain is traced from scan_in[k] to scan_out[k] through SI pins and QN nets, passing
# buffers and inverters on the way.
proc chain_step {net port depth} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
    return [list end $net]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {SDF*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [[$inst findITerm QN] getNet]]
    }
  }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set found [chain_step [$output getNet] $port [expr {$depth - 1}]]
    if {[llength $found]} { return $found }
  }
  return {}
}
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set start [$block findBTerm "scan_in\[$k\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    fail "scan chain $k has no input port"
    continue
  }
  set net [$start getNet]
  set count 0
  set reached 0
  while {$count <= [llength [$block getInsts]]} {
    set step [chain_step $net "scan_out\[$k\]" 3]
    if {![llength $step]} break
    lassign $step kind net
    if {$kind eq "end"} {
      set reached 1
      break
    }
    incr count
    if {$net eq "NULL"} break
  }
  if {!$reached} {
    fail "scan chain $k breaks after $count flops"
  } else {
    lappend lengths $count
  }
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match {SDF*} $name]} { incr scan_flops }
  if {[string match {DFF*} $name]} { incr plain_flops }
}
if {$plain_flops} { fail "$plain_flops flops without scan" }
if {[llength $lengths] == $chains} {
  set total [tcl::mathop::+ {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$total != $scan_flops} {
    fail "chains hold $total of $scan_flops scan flops"
  } elseif {$longest - $shortest > $chain_spread * $longest} {
    fail "chain lengths [join $lengths {, }] differ by more than [expr {int(100 * $chain_spread)}]%"
  } else {
    pass "$chains scan chains of [join $lengths {, }] flops"
  }
}

if {$failures} {
  puts "FAIL $failures checks failed"
  exit 1
}
puts "PASS"
exit 0
