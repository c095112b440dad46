source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster clb_tile]
if {$tile_master eq "NULL"} { error "no clb_tile master: the tile abstract is not loaded" }
set plan [fabric::geometry [$tile_master getWidth] [$tile_master getHeight]]
lassign [dict get $plan die] - - die_width die_height
lassign [dict get $plan pitch] pitch_x pitch_y
lassign [dict get $plan tile] tile_width tile_height
lassign [dict get $plan strip] west_strip south_strip

proc place_row {names layer edge start step} {
  set position $start
  foreach name $names {
    if {[llength [get_ports $name]] != 1} { error "no port $name" }
    if {$edge eq "west"} {
      set location [list 0 [expr {$position / 1000.0}]]
      set size {0.2 0.024}
    } else {
      set location [list [expr {$position / 1000.0}] 0]
      set size {0.024 0.2}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bits {bus indices} {
  lmap index $indices { format {%s[%d]} $bus $index }
}

proc range {first count} {
  set values {}
  for {set index $first} {$index < $first + $count} {incr index} { lappend values $index }
  return $values
}

# rx pins, west edge
# Each row of tiles gets the rx bits that feed its west switches first (48 r to 48 r + 47)
# and a quarter of the shared bits 192 to 255, so that every rx bit stays beside the tile row
# that it serves.
set rx_positions {}
for {set row 0} {$row < 4} {incr row} {
  set names {}
  foreach bit [concat [range [expr {48 * $row}] 48] [range [expr {192 + 16 * $row}] 16]] {
    lappend names "rx_data\[$bit\]"
  }
  set bottom [expr {$south_strip + $row * $pitch_y}]
  set step [expr {$tile_height / [llength $names]}]
  place_row $names M4 west [expr {$bottom + $step / 2}] $step
  for {set index 0} {$index < [llength $names]} {incr index} {
    lappend rx_positions [expr {$bottom + $step / 2 + $index * $step}]
  }
}

# tx pins, west edge
# tx_ready loads the 256 tx output registers within the cycle, so the tx pins and the
# handshakes are packed around the channel between rows 1 and 2, clear of the rx pins, and
# the registers follow them there.
set handshake_y [expr {$south_strip + 2 * $pitch_y - ($pitch_y - $tile_height) / 2}]
set tx_names {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend tx_names "tx_data\[$bit\]"
}
set tx_names [concat rx_valid rx_ready [linsert $tx_names 128 tx_valid tx_ready]]
set tx_step 192
set slots {}
set offset 0
while {[llength $slots] < [llength $tx_names]} {
  foreach candidate [list [expr {$handshake_y + $offset}] [expr {$handshake_y - $offset - $tx_step}]] {
    set clear 1
    foreach rx $rx_positions {
      if {abs($rx - $candidate) < $tx_step / 2} { set clear 0 }
    }
    if {$clear} { lappend slots $candidate }
  }
  incr offset $tx_step
}
set slots [lsort -integer [lrange $slots 0 [expr {[llength $tx_names] - 1}]]]
foreach name $tx_names slot $slots {
  place_row [list $name] M4 west $slot 0
}

# south edge, west to east
# Scan chains 0 to 3 start and end under column 0 and chains 4 to 7 under column 1. The
# clocks, resets and test controls sit under the central channel, where the clock roots and
# the frame bus start. APB lies under column 1 with the pclk chain.
set pin_step 800
set column_0_scan {}
set column_1_scan {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend column_0_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend column_1_scan "scan_in\[[expr {$chain + 4}]\]" "scan_out\[[expr {$chain + 4}]\]"
}
place_row $column_0_scan M5 south [expr {$west_strip + 10000}] $pin_step

set centre [expr {$west_strip + $pitch_x - ($pitch_x - $tile_width) / 2}]
place_row {scan_en test_mode fab_rst_n fab_clk} M5 south [expr {$centre - 2 * $pin_step}] $pin_step
place_row $column_1_scan M5 south [expr {$centre + 5000}] $pin_step

set apb [concat pclk presetn apb_psel apb_penable apb_pwrite \
  [bits apb_paddr [range 0 12]] [bits apb_pwdata [range 0 32]] [bits apb_prdata [range 0 32]] \
  apb_pready apb_pslverr cfg_irq {scan_in[8]} {scan_out[8]}]
set apb_start [expr {$centre + 5000 + [llength $column_1_scan] * $pin_step + 2000}]
if {$apb_start + [llength $apb] * $pin_step > $die_width - 2000} {
  error "apb pins run past the south-east corner"
}
place_row $apb M5 south $apb_start $pin_step

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: $unplaced" }
