# Wire parasitics for the flow's estimates (LAYER_PARASITICS_FILE, which the flow's loader
# sources in place of the platform's file): the platform's layers, and the signal wire that
# FLOW_SIGNAL_WIRE_RC gives in kohm/um and fF/um (config.mk says why).
source $::env(PLATFORM_DIR)/setRC.tcl

if {![info exists ::env(FLOW_SIGNAL_WIRE_RC)] || [llength $::env(FLOW_SIGNAL_WIRE_RC)] != 2} {
  error "set_rc: FLOW_SIGNAL_WIRE_RC needs a resistance and a capacitance"
}
lassign $::env(FLOW_SIGNAL_WIRE_RC) wire_r wire_c
set_wire_rc -signal -resistance $wire_r -capacitance $wire_c
puts "set_rc: signal wires estimated at $wire_r kohm/um and $wire_c fF/um"
