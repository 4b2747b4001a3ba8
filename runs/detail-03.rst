detail-03: channel blockages and detailed placement
====================================================

The first detailed placement after place-02 stopped in its final check::

    [WARNING DPL-0004] Placed in rows check failed (1336).
    [ERROR DPL-0033] detailed placement checks failed.

Every cell listed was an endcap or tap in a macro pair's channel, or in the few
rows between a north macro's halo and the core edge. The detailed placer treats
every blockage that is not soft as a full blockage, whatever its density limit,
so the 50 % channel blockages and the edge strips made those rows illegal after
the taps were in them. The global placer reads the density limit and ignores
the soft flag, so both are now soft. Global placement was unchanged by this
(the same wire length), and detailed placement passed.

This run used a private copy of the functional SDC with an output delay on the
scan outputs, so that the placement check could pass. The figures below were
then taken with the project's SDC.

===================  ===========  ============  ===========  =======
database             clk_core     clk_core      hold WNS     cells
                     WNS (ps)     TNS (ps)      (ps)
===================  ===========  ============  ===========  =======
global placement     -104.0       -4,816.9      28.1         81,259
detailed placement   -104.0       -5,080.4      27.8         81,262
===================  ===========  ============  ===========  =======

The worst paths end in the loop's second section coupling product and the
fourth section sum. clk_half, clk_quarter and hclk met setup. SLVT was 0.48 %
of the cells, from the floorplan's timing repair. Clocks are ideal, no timing
repair has run after the floorplan, and routing was not tried.
