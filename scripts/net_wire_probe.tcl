# Probe: the routed wire of named nets, by layer, with their pins' places.
#   PROBE_DB=database.odb  PROBE_NETS="net ..."
# Usage: openroad -exit -no_splash -threads 2 scripts/net_wire_probe.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach name $::env(PROBE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net wire probe: no net $name" }
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "net wire probe: net $name has no wire" }
  set lengths {}
  set vias 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($unit)}]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
      set layer [[$decoder getLayer] getName]
    }
  }
  set total 0
  dict for {layer length} $lengths { set total [expr {$total + $length}] }
  puts [format "net wire probe: %s %.1f um of wire (%s), %d vias" $name $total \
    [join [lmap {layer length} $lengths { format "%s %.1f" $layer $length }] ", "] $vias]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    puts [format "net wire probe:   %s/%s at (%.2f, %.2f) um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
  }
}
