# Buffer trees for the tx region's high-fanout nets, before the resize step's design repair.
# The load enable from tx_ready reaches every output register's enable multiplexer in the
# cycle. Design repair, which fixes slew and load but not delay, strung it through a chain of
# 15 buffers of about 47 ps each across the box (-269.9 ps at placement, top_place_10's third
# attempt). Here each net that a member of the tx region drives into more than 32 loads gets
# a tree instead: its loads in groups of 12 by place, a buffer at each group's centre, and so
# on up, until the driver sees at most 12.
set block [ord::get_db_block]
set region [$block findRegion tx_output]
if {$region eq "NULL"} { error "tx tree: no tx_output region" }
set group [lindex [$region getGroups] 0]
set tx_tree_cell BUFx6f_ASAP7_75t_L
set tx_tree_fanout 12

proc tx_tree_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc tx_tree_pin {iterm} {
  set pin [get_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  if {[llength $pin] != 1} { error "tx tree: no single timer pin for [[$iterm getInst] getName]" }
  return $pin
}

set nets {}
foreach inst [$group getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads [lmap i [$net getITerms] { if {[$i isInputSignal]} { set i } else continue }]
    if {[llength $loads] > 32} { dict set nets [$net getName] $loads }
  }
}
set added 0
dict for {name loads} $nets {
  set items $loads
  set level 0
  while {[llength $items] > $tx_tree_fanout} {
    set placed [lsort -integer -index 2 [lsort -integer -index 1 [lmap item $items { concat [list $item] [tx_tree_centre $item] }]]]
    set next {}
    for {set first 0} {$first < [llength $placed]} {incr first $tx_tree_fanout} {
      set chunk [lrange $placed $first [expr {$first + $tx_tree_fanout - 1}]]
      set x 0
      set y 0
      foreach entry $chunk {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
      }
      set x [expr {$x / double([llength $chunk]) / 1000.0}]
      set y [expr {$y / double([llength $chunk]) / 1000.0}]
      set pins [lmap entry $chunk { tx_tree_pin [lindex $entry 0] }]
      set buffer tx_tree_${added}
      insert_buffer -buffer_cell $tx_tree_cell -load_pins $pins -location [list $x $y] -buffer_name $buffer -net_name $buffer
      # the new buffer drives the chunk; its input joins the next level
      set inserted ""
      foreach iterm [[[lindex $chunk 0 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set inserted [$iterm getInst] }
      }
      if {$inserted eq "" || ![string match tx_tree_* [$inserted getName]]} { error "tx tree: the buffer for $name was not found" }
      $group addInst $inserted
      lappend next [$inserted findITerm A]
      incr added
    }
    set items $next
    incr level
  }
  utl::info FLW 927 "tx tree: $name with [llength $loads] loads gets a tree of $level levels."
}
utl::info FLW 928 "tx tree: $added buffers on [dict size $nets] nets."
