repair-08: prefix adders in the loop
====================================

The RTL replaced the loop's carry-propagate additions with a Sklansky prefix
adder (sdm_prefix_adder), in the section sums and in the multipliers' final
addition of sum_row and carry_row. place-07 and this run took that RTL through
synthesis, floorplan, global and detailed placement and placement repair, with
the same flow as place-05 and repair-06.

Synthesis gave 73,849 cells with 15,407.5 um2 of cells and macros. The worst
slack improved by 32 to 37 ps at every step, and repair left 17 endpoints
instead of 42::

    [INFO RSZ-0094] Found 146 endpoints with setup violations.
    [INFO RSZ-0051] Resized 400 instances: 39 up, 0 up match, 0 down, 361 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path is still a multiplier's final addition, from
``u_loop.g_section[3].u_section.u_resonator.carry_row[5]`` to ``product[25]``,
and it still ends in twelve MAJx2 cells in series, all SLVT::

     2    1.9   17.4   33.5  587.9 v _119437_/Y (MAJx2_ASAP7_75t_SL)
    ...
     1    1.1   15.3   27.2  894.1 v _126861_/Y (MAJx2_ASAP7_75t_SL)
     1    1.7   15.9   30.0  924.1 ^ _126862_/Y (XNOR2x2_ASAP7_75t_SL)
                             -40.0   slack (VIOLATED)

A 27-bit Sklansky adder needs five prefix levels, so the chain was built by
synthesis and not by the RTL. synth-11 traces it to the ABC script.

=====================  ==========  ===========  =========  ==========  ========  =======
database               clk_core    clk_core     failing    hold WNS    SLVT      cells
                       WNS (ps)    TNS (ps)     endpoints  (ps)        (%)
=====================  ==========  ===========  =========  ==========  ========  =======
repair-06, repaired    -76.7       -1,040.1     42         23.2        1.71      69,459
global placement       -99.9       -3,719.1     144        26.3                  70,190
detailed placement     -94.9       -3,695.7     146        26.7                  70,190
after repair           -40.0       -298.4       17         26.7        1.29      70,245
=====================  ==========  ===========  =========  ==========  ========  =======

``make place`` took 6 min 51 s from new RTL (synthesis 130 s, floorplan 75 s,
global placement and checks 205 s), and ``make place-repair`` 2 min 39 s
(detailed placement 61 s, repair and checks 98 s). Utilization after repair was
55.0 % of the core (59.0 % west, 54.5 % loop, 44.3 % east, with macros).
This run still left scan_en unbuffered (repair-10).
