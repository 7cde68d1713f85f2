source /opt/signoff/sdc.tcl

# CHAIN INPUT HOLD
# The upstream node launches chain_out from an early branch, so its data can reach chain_in ahead of our mean
# clock edge. The lead is our mean insertion less the earliest chain_out change at the pin, plus the skew allowed
# between the two nodes' clk pins (25 ps), taken from this block's own tree at each corner with the smallest hop
# load of 10 fF. checks/chain_in_window.tcl derives it on the routed database and fails when a figure here is
# smaller. The figures bound the leads that the layout may give: the flow delays the chain_out launch until each
# derived lead is under its figure. Each picosecond of lead at FF takes about a picosecond more of chain_in hold
# buffer at FF, whose delay at SS the setup window pays for, so each figure stands a few picoseconds above the
# lead that the layout gives. The flow times every corner with the largest figure, so the one at FF is the
# largest and sets the hold buffers.
set ::chain_in_leads {slow 62 typical 68 fast 70}

# A session with one corner takes that corner's lead. The flow's sessions load several corners under one set of
# constraints, and take the largest lead for all of them.
if {[info exists ::SIGNOFF_ROLE]} {
  set chain_lead [dict get $::chain_in_leads $::SIGNOFF_ROLE]
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set chain_lead [dict get $::chain_in_leads $::env(SIGNOFF_ROLE)]
} else {
  set chain_lead [tcl::mathfunc::max {*}[dict values $::chain_in_leads]]
}
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -min [expr {-$chain_lead}] [get_ports chain_in_*]
