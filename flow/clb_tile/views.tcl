# one corner a session, because with several loaded the fast view takes the slow clock to output
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_db $::env(VIEW_DB)

set library $::env(PLATFORM_DIR)/lib/NLDM
foreach file [glob $library/asap7sc7p5t_*_LVT_${process}_nldm_*.lib* $library/asap7sc7p5t_*_SLVT_${process}_nldm_*.lib*] {
  if {[string match *FAKE* $file] || [string match *SRAM* $file]} continue
  read_liberty $file
}

# the routed tile has its tree and its extracted wires, a placed one neither
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set tree [expr {$routed || [[ord::get_db_block] findInst clkbuf_0_fab_clk] ne "NULL"}]
if {$tree} { set ::clock_tree_built 1 }

# scan_en is left free, so that the view holds the scan paths that the
# top's shift mode times as well as the functional ones.
set ::env(CLB_SCAN_FREE) 1
read_sdc $::env(VIEW_SDC)

# the clock port's driving cell would be counted into every arc of the view
set_drive 0 [get_ports fab_clk]
set_clock_latency -source 0 [all_clocks]

if {$tree} { set_propagated_clock [all_clocks] }
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

report_clock_latency
set output [file join $::env(VIEW_DIR) clb_tile_$corner.lib]
write_timing_model -library_name clb_tile_$corner $output
utl::info FLW 907 "Wrote $output."
