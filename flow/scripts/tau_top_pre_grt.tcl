# -----------------------------------------------------------------------------
# tau_top_pre_grt.tcl : top global-route layer adjustments
# -----------------------------------------------------------------------------

# In top-r3 the stock 0.25 on every layer left M5 at 7% and M7 at 1% of
# their tracks, while the first detailed-routing pass found 11,357 of its
# 22,310 violations on M2. M2 and M3 are derated further and the upper
# vertical layers less, which took M2 demand down 21% in a global-route
# trial on the tree database of top-r3. With M4 at 0.30 and M6 at 0.15 as
# well, top-r4 ended with 10 gcells over by one track on M4, M6 and M7 at
# the west edge of the queue SRAMs, where their own M5 straps stand, so the
# horizontal layers keep more of their tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# Slew and capacitance margins of the repair after global routing
# Top-r3 left 176 pins over sign-off's 0.32 ns slew at the slow corner, on
# distribution and repeater nets that the repair had judged on global-route
# parasitics, and the repair aimed 20% below the limit from then on. Top-r7
# still left 17 pins over it, the worst at 0.359 ns, 1.40 times that aim
# (u_dist0/issue_addr[52], an INVx2 driving 130 um: 36.2 fF of wire in
# sign-off's extraction against 23.1 fF estimated from placement). Over
# every tenth routed signal net of top-r7 (4,083 nets), sign-off's wire
# capacitance at the slow corner was a median 1.25 times the placement
# estimate on nets estimated at 20 to 40 fF, and 1.72 times at their 90th
# percentile. The repair aims 35% below the limit, which leaves the worst
# pin's ratio of 1.40 inside it.
set ::env(SLEW_MARGIN) 35
set ::env(CAP_MARGIN)  10
