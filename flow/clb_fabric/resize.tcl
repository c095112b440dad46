# test_mode buffered by the placement's design repair (uncase_repair.tcl)
source [file join [file dirname [info script]] .. common uncase_repair.tcl]

# the tx region's high-fanout nets get trees before design repair (tx_tree.tcl)
source [file join [file dirname [info script]] tx_tree.tcl]

# The switch registers stand where switches.tcl put them (FIRM), in the first free sites
# beside their tile pins, so a west-side register ends at its row's end cap. Placement's design
# repair gave one of them a larger size, which grew into that cap, and detailed placement,
# which may not move it, stopped (DPL-0033: u_switch_4.switched[47] from SDFHx1 to SDFHx2,
# top run 39). Design repair here leaves them their size, as the tree stage's repair does
# (post_cts.tcl); it may still buffer the nets that they drive.
if {[info commands ::fabric_sized_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::fabric_sized_repair_design_helper
  proc ::repair_design_helper {args} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] getType] ne "CORE"} continue
      if {[$inst isDoNotTouch]} continue
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[llength $held] == 0} { error "fabric: no switch registers placed FIRM" }
    puts "fabric: [llength $held] fixed switch registers kept at their size in design repair"
    catch { uplevel 1 [list ::fabric_sized_repair_design_helper {*}$args] } result options
    foreach inst $held { $inst setDoNotTouch 0 }
    return -options $options $result
  }
}
