# Global-route capacity by layer
# The kit reserves a quarter of every layer. route-19's detailed routing of grt-19 left most of
# its violations on M2 and M3 (end-of-line keep-outs, shorts and spacing among the cells' pin
# accesses), so the global router is kept further off the two lowest routing layers and their
# tracks are left to the pins.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Leave the divider outputs to the tree
# Each divider's output inverter drives its divided root mux, which is dont_touch, and the
# divider's own next-state logic. Where placement puts the divider far from its mux, the repair
# after global routing tries to buffer the net in front of the mux and stops (RSZ-3006). The
# nets are left as the tree stage timed them.
set_dont_touch [get_nets {u_clocks.half_q u_clocks.quarter_q}]
