place-30: fanout and slew margins at placement repair, and cts-26 again
=======================================================================

Trials from run-25's detailed placement in a build folder of their own, at
89423b1 with changes that are not landed. They ask whether the
slew misses that sign-off found after routing (66 pins at SS, cleared by the
ECO's splits of 7 nets of 16 to 62 loads) can be repaired before the clock
tree, so that one route serves.

Clock tree with the root buffer (cts-26 repeated)
-------------------------------------------------

The root buffer after the core root mux and a tree repeater every 60 um
(runs/cts-26.rst), at 6 threads, took 1,202 s for the clock-tree stage. The
clock-target script on its tree, with placement wires, gave the same figures
as cts-26: clk_core insertion 458.3 ps at SS and 305.0 ps at FF, skew 106.0
and 89.0 ps, clk_half and clk_quarter insertion 412.5 and 415.4 ps at SS,
and the crossings 62.0 and 37.1 ps. Its global route did not run.

Fanout bound and slew margin in placement repair
------------------------------------------------

=========================================  =======  ==========  =========
placement repair                           cells    area (um2)  worst
                                                                setup (ps)
=========================================  =======  ==========  =========
as landed (place-25)                       90,467   15,014.5    -0.5
max fanout 16, slew and cap margin 20 %    95,660   15,392.8    -1.1
slew and cap margin 20 % alone             stopped (RSZ-3006)
=========================================  =======  ==========  =========

A fanout bound of 16 found 1,495 nets over it and put 5,609 buffers into
1,502 nets (+2.5 % of cell area, about 1.4 points of utilization, where the
routed design already stands at 60.02 %), so it is too dear for the 7 nets
that sign-off's slew check named. Its first run also stopped on RSZ-3006:
repair could not buffer the net into the divide-by-2 flop's D pin, which is
held. With that net held as well, it ran to the end (the row above).

The slew and capacitance margins alone stopped on the same net: the held
divider flop blocks a buffer on its D net. Placement repair must hold that
net out of its repair before either margin can be judged. Neither change is
landed, and the clock tree and global route of these placements did not
run.
