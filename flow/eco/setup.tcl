# ECO SETTINGS
# Settings of a functional ECO on a routed level, which its stages source after the level's own.

# NAMES
set eco_prefix $::env(ECO_NAME)     ;# first word of the name of every cell and net that the ECO creates

# PLACES
set eco_wide_net 12                 ;# pins of a net above which it does not pull a new cell's first place
set eco_centroid_rounds 100

# REPAIR BEFORE ROUTING
# On release 1.0's top, sign-off read the paths of copied cones 0.25 ns slower than the flow's own extraction,
# so the cones are repaired to 0.3 ns before they are routed. After routing the level's margins apply.
set eco_place_setup_margin 0.3      ;# ns

# WIRE ESTIMATES
# The platform's estimate of 0.173 fF/um reads copied cones' long nets across the spine up to 1 ns too fast at
# the slow corner. Release 1.0's routed top extracts 0.202 fF/um over routed length at nominal, and 0.23 per um
# of estimated length, so estimates take that value. The resistance stays the platform's, which sign-off's
# extraction bears out on a 1.8 mm net of a copied cone (2.78 ns of slew at its end, where the flow's read 1.18).
set wire_capacitance {signal 0.23}  ;# fF/um at nominal
set signal_wire_resistance 2.07e-3  ;# kohm/um
set_wire_estimates

# HELD WIRES
# The router moves the wires of nets that it was not given wherever it makes room, which in release 1.0's crowded
# middle of the spine came to 1357 unchanged nets. The route stage holds every unchanged net's wires and gives
# nets back to the router only where it must reach a pin or clear a violation. Distances are in database units.
set held_bucket 10000               ;# size of the buckets that find held shapes by place
set pin_layers {Metal1 Metal2}      ;# layers of held shapes that can shut a cell's pin in
set pin_reach 0                     ;# nets on those layers over a changed net's pin, and this far from it, go back
set release_reach 200               ;# first reach round a violation within which held nets go back
set release_reach_most 8000         ;# the most that the reach grows to, doubling each round
set release_rounds 8                ;# routes after which no more held nets go back

# HOLD UNDER THE FLOOR
set hold_delay_cell sg13g2_dlygate4sd1_1  ;# about 0.1 ns at the fast corner and 0.3 ns at the slow one

# METAL-ONLY CHANGES
# A metal-only ECO takes free spares of the routed level and adds no cell. A gate goes to the free spare of its
# master nearest its aim, within the reach of a spare group's own reach and half again, and a new load farther
# than the span from its driver is reached through spare buffers, which at the slow corner drive the span of a
# spine layer in about 0.3 ns.
set eco_spare_reach 300.0           ;# um
set eco_repeater sg13g2_buf_4
set eco_repeater_span 700.0         ;# um
set eco_reset_fanout 8              ;# the library's fanout limit, which reset nets keep too
set eco_leaf_fanout 8               ;# the library's fanout limit, which a routed net keeps after the patch taps it
set eco_spine_window {1900 2100}    ;# um in x, the spine's most crowded stretch, read for every changed net
