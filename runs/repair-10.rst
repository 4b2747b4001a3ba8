repair-10: scan enable buffering
================================

repair-08 left the scan enable as one net from its port to every scan flop,
and nothing in the placement repair touched it. The stage now counts slew,
capacitance and fanout violations, and on place-09 it found::

    place_repair: 16148 slew, capacitance and fanout violations before repair

All were slew violations. Of these, 16,031 were the SE pins of the 15,751 scan
flops and 280 clock gates, at 163 ns against the limit of 320 ps. The rest were
on the scan_mode net and on the loads of an inverter behind it, at about 1 ns.
The functional SDC holds scan_en and scan_mode at 0 by case analysis, and
repair_design leaves such constant nets alone, so neither ORFS's resizing after
global placement nor the first version of this stage buffered them. They stay
constant in both modes of the SDC, but the timer reports their slew with the
case analysis in place, as sign-off will.

The placement repair stage now lifts the case analysis on both ports for
repair_design alone and restores it before timing repair. The clock muxes that
the RTL instantiates are dont_touch, and in a trial on the database of
repair-06 repair stopped on the scan_mode net that reaches them::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_mode

so they are released for repair_design as well and held again after it. In
the trial their masters were unchanged afterwards, and the worst setup slack
too. Repair then built the trees::

    [INFO RSZ-0038] Inserted 1311 buffers in 3 nets.
    place_repair: 0 slew, capacitance and fanout violations after repair

This run also took the newer alignment unit and write queue (RTL changed at
23:49), which synthesized to 72,761 cells with 15,356.4 um2 of cells and
macros.

===================  ========  =========  =========  ========  ==========  =====  ======  ========
database             clk_core  clk_core   failing    hold WNS  slew, cap,  SLVT   cells   area
                     WNS (ps)  TNS (ps)   endpoints  (ps)      fanout      (%)            (um2)
===================  ========  =========  =========  ========  ==========  =====  ======  ========
global placement     -104.6    -3,103.9   70         23.5                         69,155  11,476.4
detailed placement   -103.5    -3,119.1   66         24.0      16,148      0.74   69,155  11,476.4
after repair         -42.8     -388.5     27         24.0      0           1.15   70,510  11,794.1
===================  ========  =========  =========  ========  ==========  =====  ======  ========

After repair, utilization was 55.9 % of the core (59.3 % west, 56.2 % loop,
44.4 % east, with macros). clk_half, clk_quarter and
hclk met setup. ``make place`` took 6 min 53 s from new RTL (synthesis 129 s,
floorplan 74 s, global placement and checks 211 s), and ``make place-repair``
3 min (detailed placement 63 s, repair and checks 116 s).

A global route of the repaired database (M2 to M7, the kit's adjustment of
0.25, no clock nets defined) ended without overflow, at 21.8 % usage and
652,084 um of wire. It took 76 s, against 9 min 50 s for the same trial on
repair-06, where scan_en was still one net of 15,919 pins.

The worst path is unchanged in kind from repair-08, with nine MAJx2 cells along
the end of a resonator multiplier's final addition (synth-11). Shift-mode
timing and hold at FF were not checked on this database.
