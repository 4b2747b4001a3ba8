repair-06: timing repair after detailed placement
=================================================

This was the first run of the placement repair stage (``make place-repair``)
on the database of place-05. The stage reads the detailed placement, the
project's functional SDC with its derates, and the SS Liberty alone. With ideal
clocks it runs repair_design and repair_timing -setup, legalizes and checks the
placement, connects the new cells' supplies, and repeats the placement checks
on the result. Its reports are ``place_repair_*.txt`` and
``repair_utilization.txt`` in the flow's report folder, and the database is
build/flow/place_repair.odb.

Repair ran for 63 s at 4 threads and stopped short::

    [INFO RSZ-0094] Found 226 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 61 buffers.
    [INFO RSZ-0051] Resized 547 instances: 53 up, 0 up match, 0 down, 494 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

All 42 endpoints left are in the loop sections, and the worst are the upper
product bits of the resonator multipliers. The worst path runs from
``u_loop.g_section[2].u_section.u_resonator.sum_row[10]`` to ``product[25]``
through 29 cells, 13 of them MAJx2 cells in ripple-carry chains, and every
cell on it was already SLVT::

     2    1.3   15.7   26.7  391.6 v _083063_/Y (MAJx2_ASAP7_75t_SL)
     2    1.4   16.3   27.2  418.8 v _083064_/Y (MAJx2_ASAP7_75t_SL)
    ...
                             -76.7   slack (VIOLATED)

Sizing and threshold swaps cannot shorten such a chain. The RTL then replaced
the loop's carry-propagate additions with prefix adders, and repair-08 repeats
this stage on it.

===================  ==========  ===========  =========  ==========  ========  =======
database             clk_core    clk_core     failing    hold WNS    SLVT      cells
                     WNS (ps)    TNS (ps)     endpoints  (ps)        (%)
===================  ==========  ===========  =========  ==========  ========  =======
detailed placement   -130.2      -5,381.3     226        23.2        1.00      69,399
after repair         -76.7       -1,040.1     42         23.2        1.71      69,459
===================  ==========  ===========  =========  ==========  ========  =======

clk_half, clk_quarter and hclk met setup before and after. Cell area rose from
11,427.3 to 11,433.4 um2, and utilization stayed at 54.7 % of the core (57.3 %
west, 55.9 % loop, 42.9 % east, with macros). Read at both corners in one
session, the repaired database gave -76.7 ps of setup at SS and a hold slack of
-14.8 ps at FF with ideal clocks, which the stages after the clock tree must
repair. A global route of the repaired database (M2 to M7, the kit's
adjustment of 0.25, no clock nets defined) ended without overflow, at 22.4 %
usage. Clock tree synthesis and detailed routing were not run.
