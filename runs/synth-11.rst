synth-11: ABC area script
=========================

After repair-08 and repair-10 the worst paths still ended in MAJx2 cells in
series, at the end of the multipliers' final addition, although the RTL builds
that addition as a 27-bit Sklansky prefix adder. The flow then used ORFS's ABC
speed script, which maps the whole flat design in one network.

Two trials located the cause. A synthesis with ABC_CLOCK_PERIOD_IN_PS at 750
instead of 941 gave a netlist identical to place-09's (72,761 cells, 15,356.4
um2), because the speed script passes no delay target to its mapper. The adder
alone, synthesized with each script and timed at SS on LVT without wires, gave:

=============  =========  ========  ==========
ABC script     cells      MAJx2     delay (ps)
=============  =========  ========  ==========
speed          140        26        315
area           206        5         214
=============  =========  ========  ==========

In the full design the speed script put nine to twelve MAJx2 cells in series
on these paths, which fits a mapper that relaxes every cone towards the longest
path of the whole network. That was not examined further.

This run repeated place-09 and repair-10 on the same RTL with ABC_AREA = 1,
which selects the kit's area script (dch, then map). Everything else was
unchanged.

=================================  =====================  =====================
figure                             speed script           area script
                                   (place-09, repair-10)  (synth-11)
=================================  =====================  =====================
synthesized cells                  72,761                 74,297
cells and macros (um2)             15,356.4               15,065.9
synthesis time (s)                 129                    82
``make place`` (min:s)             6:53                   5:43
global placement WNS / TNS (ps)    -104.6 / -3,103.9      -47.0 / -622.8
failing endpoints                  70                     31
overflowed routing tiles (GPL)     0.21 %                 0.09 %
detailed placement WNS (ps)        -103.5                 -46.9
after repair WNS / TNS (ps)        -42.8 / -388.5         +0.3 / 0
SLVT after repair                  1.15 %                 0.04 %
cells after repair                 70,510                 73,861
cell area after repair (um2)       11,794.1               11,627.8
core utilization after repair      55.9 %                 55.4 %
hold WNS after repair (ps)         24.0                   30.4
=================================  =====================  =====================

The area script met setup at placement with ideal clocks and needed 33
resizes and 3 buffers to do it. It is now the flow's setting (ABC_AREA in
flow/config.mk). place-12 and repair-13 repeated this run with it from an empty
build folder and gave the same figures. ``make place`` then took 6 min 10 s
(synthesis 99 s, floorplan 50 s, global placement and checks 222 s), and
``make place-repair`` 3 min (detailed placement 86 s, repair and checks 93 s).
A global route of repair-13 (M2 to M7, the kit's adjustment of 0.25, no clock
nets defined) ended without overflow, at 19.9 % usage and 599,468 um of wire.

Repair stops at zero slack, so the clock tree starts with no setup margin at
SS. Read at both corners, repair-13 gave a hold slack of -12.9 ps at FF with
ideal clocks, which is left to the hold repair after the tree.
