# ROUTED REPAIR IN THE ECO
# The router's own repair on extracted wires takes the place of the stock steps of the ECO
# stage. It puts new repeaters where the old wires went, puts back the cells round faults
# that its route cannot close, and undoes a round that loses. Its hold repair keeps to the
# ends under the margin, since the router's default also pads ends that meet it narrowly
# (1,046 buffers on R16's partition, where none missed).
# At the top, the extra rounds chased a scan output that only the flow's timing views hold
# late (R19, 42 minutes), so a level may ask for the plain rounds alone.
proc repair_routed_eco {slew_margin setup_margin hold_margin} {
  set more [expr {![info exists ::env(ECO_MORE_ROUNDS)] || $::env(ECO_MORE_ROUNDS)}]
  repair_routed_timing -rounds 4 {*}[expr {$more ? "-more_rounds" : ""}] -setup_margin $setup_margin \
    -hold_margin $hold_margin -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $slew_margin -cap_margin $slew_margin] \
    -hold_args {-hold_missed_only}
}
