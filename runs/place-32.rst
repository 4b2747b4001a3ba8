place-32: slew and capacitance margins at placement repair, to global route
===========================================================================

A trial from run-25's detailed placement, in a build folder of its own, at
849f197 with the change to flow/place_repair.tcl that is landed after it: the
divider flops' D nets held, and repair_design with 20 % slew and capacitance
margins. Placement repair, the clock tree with its hold repairs and the global
route ran at 3 threads (run-25 ran them at 8), beside the detailed route of
eco-31, so their times are not comparable with run-25's.

It asks what a slew margin costs before the clock tree, once the net that
stopped place-30's margin (RSZ-3006 at the held divide-by-2 flop's D pin) is
held out of repair. Sign-off found 66 pins over the slew limit at SS on
route-27, on 7 nets of 16 to 62 loads that this repair had left just under
the limit on placement estimates: two scan-enable nets of the write queue (48
and 62 SE pins), two broadcast data bits of its entries (20 and 27 D pins), a
write-gather bit of the gather file (27 D pins) and two nets of 17 and 56
loads.

==================================  ===========  ===========
                                    run-25       place-32
==================================  ===========  ===========
nets repaired, buffers added        2, 418       12, 522
cells after placement repair        90,467       90,570
cell area after repair (um2)        15,014.5     15,057.0
worst setup after repair (ps)       -0.5         -0.7
hold buffers, func at FF            2,718        2,441
hold buffers, shift at FF           7,682        7,697
global route overflow               0            0
global route usage                  32.49 %      32.59 %
global route wirelength (um)        1,067,595    1,070,358
its repair: buffers in nets         37 in 15     39 in 17
its setup WNS after repair (ps)     +0.006       +0.128
its hold buffers                    159          107
==================================  ===========  ===========

The margin buffered 10 more nets for 104 more cells (+0.3 % of cell area),
against 5,609 buffers for place-30's fanout bound, and the global route kept
no overflow with 0.1 points more usage. Whether it leaves no slew miss after
routing is not known: this placement was not routed. The change is landed;
the figures of eco-31 and signoff-31 come from run-25's placement without it.
