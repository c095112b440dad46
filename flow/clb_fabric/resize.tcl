# test_mode buffered by the placement's design repair (uncase_repair.tcl)
source [file join [file dirname [info script]] .. common uncase_repair.tcl]

# the tx region's high-fanout nets get trees before design repair (tx_tree.tcl)
source [file join [file dirname [info script]] tx_tree.tcl]
