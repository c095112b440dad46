# Power grid description of a routed database: for each supply net and layer, the strap
# direction, width, count and pitch, and the via cuts between layers.
#   GRID_DB=... openroad -no_splash -exit scripts/grid_report.tcl > grid.txt

if {![info exists ::env(GRID_DB)] || ![file readable $::env(GRID_DB)]} {
  puts stderr "grid_report: cannot read the database named by GRID_DB"
  exit 1
}
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

set found 0
puts [format "%-4s %-4s %-10s %9s %6s %9s" net layer direction width_um count pitch_um]
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set straps {}
  set cuts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        dict incr cuts [$via getName]
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {min([$box getDX], [$box getDY])}]
      set direction [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}]
      set centre [expr {$direction eq "horizontal" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      dict lappend straps [list $layer $direction $width] $centre
    }
  }
  dict for {key centres} $straps {
    lassign $key layer direction width
    set centres [lsort -integer -unique $centres]
    set pitch ""
    if {[llength $centres] > 1} {
      set steps {}
      foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] { lappend steps [expr {$b - $a}] }
      set pitch [format %.3f [expr {[tcl::mathfunc::min {*}$steps] / $scale}]]
    }
    puts [format "%-4s %-4s %-10s %9.3f %6d %9s" [$net getName] $layer $direction [expr {$width / $scale}] [llength $centres] $pitch]
    incr found
  }
  dict for {via count} $cuts { puts [format "%-4s via  %-30s %d" [$net getName] $via $count] }
}
if {!$found} {
  puts stderr "grid_report: no supply straps in $::env(GRID_DB)"
  exit 1
}
