# Compact part layout settings

# Outline of 336 rows with the 1.08 um margin, 185.76 x 92.88 um (17,253 um2)
set core_rows 336

# Pin channels of 9.18 um, so that the four fields (170.72 um) leave 6.44 um at each
# end of the 183.60 um core, as wide as the frozen outline's ends
set macro_pin_channel 9.18

# Give M2 more of its tracks, for the short select and stage-local wires. Below the
# bank rows M4 and M6 carry both buses, and with the common reserve on M2 the first
# global route of this outline left 146 edges over, 93 of them on M4.
set grt_layer_adjustment {M2 0.10}
set route_layer_adjustment {M2-M7 0.10 M2 0.02}
set route_retry_adjustment {M2-M7 0.05 M2 0.02}

# Keep 7 ps of hold on the extracted routes. Sign-off's extraction puts a long wire's
# coupling at its far end, and read hold up to 6.1 ps lower than the router's at the
# fast part's ends within 40 ps of hold (2.0 ps at its worst end).
set routed_hold_margin 7
