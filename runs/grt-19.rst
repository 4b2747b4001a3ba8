grt-19: clock tree and global route of place-17
===============================================

The clock stage (``make clock-tree``, 850 s at 8 threads) built the trees at
SS, moved the dividers to the core root (clk_half 6.0 ps early, clk_quarter
11.5 ps late on mean arrival) with their root muxes' shift inputs, and
repaired in four sessions of one corner each:

==========================  =========  ==========  ============  ===========
session                     endpoints  hold        hold after    setup after
                            padded     buffers     (ps)          (ps)
==========================  =========  ==========  ============  ===========
SS func, setup and hold     3,918      4,518       +14.9         +0.5
FF func, hold               6,316      7,196       +2.4
FF shift, hold              189        1,536       +5.0
SS shift, hold              1          2           +10.1
==========================  =========  ==========  ============  ===========

Moving the shift inputs with the dividers cut the FF shift repair from 11,995
buffers (cts-18) to 1,536. The clock targets on the tree, with placement
wires (scripts/clock_targets.tcl, divider flops left out):

========================  ========  ========  ======
target                    SS (ps)   FF (ps)   limit
========================  ========  ========  ======
clk_core insertion        516.3     331.5     350
clk_core skew             105.8     92.1      80
clk_half insertion        443.0     274.8     420
clk_quarter insertion     464.5     270.9     420
clk_half, clk_quarter     26.1,     24.6,     80
skew                      16.4      9.8
crossing core-half        58.8      45.8      80
crossing core-quarter     32.1      17.6      80
========================  ========  ========  ======

The crossing targets hold, and insertion and skew at SS miss. The latest
clk_core sink is alignment bank 0's clock pin, whose nearest register leaf
is 54.5 um away. About 14,800 of the 21,300 core sinks sit behind 355 clock
gates on a tree of their own, and the tree builder balanced that tree against
the ungated one with 53 SLVT delay buffers.

Global route (``make global-route``, 590 s) had no overflow on any layer (M2
44.9 %, M3 40.6 %, M4 33.6 % used) and 993 mm of wire. Its repair left setup
at +0.02 ps and placed 62 more hold buffers. The database then held 109,941
cells with 17,198.5 um2 of standard cells, 60.5 % of the core with the
macros, 13,312 hold buffers and 4.3 % SLVT cells.

Timed afterwards in one corner and mode per session on global-route wires:

===========  ==========  =========  ======================================
corner/mode  setup (ps)  hold (ps)  worst hold endpoints
===========  ==========  =========  ======================================
SS func      -1.6        +15.1
FF func      +291.9      -14.8      bank 0's address and write enable
SS shift     +4261.8     -7.5
FF shift     +4431.3     -14.2      bank 0's write enable and address
===========  ==========  =========  ======================================

Bank 0's late clock pin is the cause of every remaining hold miss listed.
The scan shift check passed on this database (8 chains, 21,924 flops, 76 s),
and the early sign-off passed its placement, sdc, constrained and exceptions
checks.
