place-17: the 97-word write queue in a larger core
=================================================

This run took the alignment with a minimum delay of 8 samples and a 97-word
write queue, the held AHB address phase and the core grown to 241.92 by
151.20 um, at 8 threads. Synthesis gave 91,273 cells and 18,043.4 um2 with
macros, against 74,787 cells for the 24-word queue (repair-15). The placement
check and the repair stage printed::

    check: core      241.92    90149    14847.8     4915.7      54.0      46.9
    check: west       94.93    27154     5458.6     2809.0      57.6      47.3
    check: loop      117.02    53156     8029.8     1825.8      55.7      50.6
    check: east       29.97     9839     1359.4      280.9      36.2      32.0
    check: clk_core          -44.5       -425.3         35
    place_repair: 91974 cells, 15282.2 um2, 0.03 % SLVT
    place_repair: clk_core           -0.6         -0.6          1
    place_repair: hold               23.3

===================  ========  =========  =========  ========  ======
database             clk_core  clk_core   failing    hold WNS  cells
                     WNS (ps)  TNS (ps)   endpoints  (ps)
===================  ========  =========  =========  ========  ======
global placement     -44.5     -425.3     35                   90,149
after repair         -0.6      -0.6       1          23.3      91,974
===================  ========  =========  =========  ========  ======

The worst placed path is again a section's final sum, where the prefix adder
is mapped into a chain of 26 AO21 and OA21 cells. The other clocks met at
placement. The floorplan check passed with the new M9 feed points, and the
scan check found 8 chains of 2,741 flops (2,737 in the last). Synthesis took
94 s, floorplan 49 s, global placement with its checks 247 s, detailed
placement 78 s and repair 96 s. Clocks are ideal and only SS was timed.
