repair-15: placement from a clean checkout
==========================================

This run repeated the CI path on a fresh clone of commit 64cdc8f, with an empty
build folder and 4 threads: ``make check`` up to the early sign-off, then
``make place-repair``. Unlike repair-13, whose RTL included alignment changes
that were not committed, every input here is committed, so these are the
figures that the README quotes.

Synthesis with ABC's area script gave 74,787 cells. The placement check and the
repair stage printed::

    check: core      218.70    73148    11351.1     4915.7      54.4      45.5
    check: clk_core          -39.0       -236.5         28
    place_repair: 74458 cells, 11664.0 um2, 0.05 % SLVT
    place_repair: clk_core           -0.5         -1.2          3
    place_repair: hold               25.6

===================  ========  =========  =========  ========  ======  ========
database             clk_core  clk_core   failing    hold WNS  cells   SLVT
                     WNS (ps)  TNS (ps)   endpoints  (ps)              (%)
===================  ========  =========  =========  ========  ======  ========
global placement     -39.0     -236.5     28         25.6      73,148  0.01
after repair         -0.5      -1.2       3          25.6      74,458  0.05
===================  ========  =========  =========  ========  ======  ========

The worst remaining path ends in the first section's resonator product, where
nine MAJx2 cells still follow each other at the end of the final addition.
Synthesis took 85 s, floorplan 40 s, global placement with its checks 224 s and
the repair stage 81 s. The early sign-off passed its placement, sdc, constrained
and exceptions checks. Clocks are ideal, and shift mode and the fast corner
were not timed.
