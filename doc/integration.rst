===============================
agadez_sdm integration notes
===============================

Block
=====

``agadez_sdm`` is one flat ASAP7 block of 246.24 by 155.52 um (38,295 um\ :sup:`2`) that sits in the hub between the channelizer on its west edge and the fronthaul framer on its east edge. It takes ingress beats on ``clk_half`` from the west, sends egress words on ``clk_quarter`` to the east, and is programmed over AHB-Lite on ``hclk`` from the north. Both divided clocks are made inside the block from ``clk_core``, which is its only functional clock pin besides ``hclk``. The ports and registers are given in the interface document, and how the block works in the specification.

**The block is not signed off.** The last finished layout is run-53, a ``make signoff`` in one clean clone whose flow inputs are those of commit 7d70d27, made in steps (runs/run-53.rst). Its sign-off (signoff-53) meets hold at every corner in both modes and leaves setup at SS (-87.3 ps in ``func`` on 114 endpoints), clock slew at TT (109.5 ps against 60 ps) and signal slew on 101 pins open. The own clock-target script finds ``clk_core`` at 468.4 ps of insertion and 81.3 ps of skew, ``clk_half`` at 514.1 ps and ``clk_quarter`` at 421.8 ps of insertion, and the core-to-half crossing at 119.0 ps at SS. Each miss is listed under Known misses. The views in ``views/`` and every figure in these notes are run-53's unless a section names another run. Power, IR drop and the timing of paths through the macros rest on the macros' typical-only views and are estimates.

Views
=====

``make views`` (scripts/views.mk) writes the hand-off views to ``build/views`` from the layout it is given. ``views/`` holds run-53's.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Corner or mode
     - Use
   * - GDS
     -
     - layout for the hub's stream-out
   * - LEF abstract
     -
     - outline, pins, M9 supply straps and obstructions for the hub's floorplan and routing
   * - Liberty
     - ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - timing model of the block, with every arc on the ``clk_core`` pin and macro paths from the typical-only macro views
   * - final netlist
     -
     - Verilog netlist of the routed block, with scan chains and clock tree
   * - SPEF
     - SS, TT (0.70 V, 25 C) and FF
     - parasitics of each sign-off corner, for flat timing of the block in the hub
   * - SDC
     - ``func`` and ``shift`` at each corner
     - the block's clocks and exceptions, with the port budgets given below written as plain numbers for that corner

``make signoff`` builds the views from sign-off's own SPEF after the final stage, and ``make abstract-check`` reads them as you would. It checks the LEF's size against the die, every pin's edge, layer and order against the layout, the obstructions and the M9 supply pins, and it compares the models' clock latencies and port setup, hold and clock-to-output with the block's own timing on the same SPEF, within 5 ps or 2 %. The committed LEF and models in ``views/`` are held to the built ones by sign-off.

Note these limits of the models before you time the block with them.

* The models hold ``func`` only. In ``shift`` the scan ports are constants of ``func`` and have no arcs, so time scan at the hub with the netlist and SPEF.
* ``clk_half`` and ``clk_quarter`` are made inside the block, so the models relate the ingress and egress arcs to ``clk_core``. A model cannot say that the block captures ingress on every second ``clk_core`` edge and launches egress on every fourth, so you must give multicycle paths at the hub: ``-setup 2`` and ``-hold 1`` on ``ing_*``, and ``-setup 4`` and ``-hold 3 -start`` on ``egr_*``.
* Clock-to-output arcs hold the maximum delay only, so hold at the framer and the fabric is optimistic with the models. The models carry no OCV, so add the hub's own derates, with 10 % on the macros.
* The LEF obstructs M1 to M9 over the whole outline, around the M9 supply straps too.
* The pin placer picks positions inside each range, so ``ing_tdata`` bits are not in bit order along the edge. In run-53's LEF ``sync``, ``ing_tvalid`` and ``rst_n`` sit between the ``ing_tdata`` and ``ing_tdest`` pins, with ``clk_core`` above them. Take the positions from the release run's LEF.

Placement in the hub
====================

You place the block in R0, so that its ingress edge abuts the channelizer and its egress edge abuts the framer. A mirror about the vertical axis swaps those two edges, and a mirror about the horizontal axis moves the bus pins to the south. Signals route inside on M1 to M7 and the power grid takes M8 and M9, so plan the hub's nets around the block rather than over it.

The flow (flow/floorplan.tcl) fixes the edge and the range of every pin group, and the pin placer picks positions inside each range in every run. You therefore take the positions from the LEF of the release run you integrate. The ranges and the pin centres in run-53's LEF (build/views/agadez_sdm.lef of that run, now views/agadez_sdm.lef) are these. That LEF is identical to run-52's, so no pin moved between the two runs.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 28 30

   * - Pins
     - Edge
     - Layer
     - Range set by the floorplan
     - run-53's pin centres
   * - ``clk_core``, ``rst_n``, ``sync``, ``ing_tvalid``, ``ing_tdest``
     - west
     - M4
     - y = 45.24 to 109.08 um, between the halos of the bank pairs
     - y = 99.95 to 109.07 um
   * - ``ing_tdata``
     - west
     - M4
     - as above
     - y = 45.32 to 99.47 um
   * - ``egr_tvalid``, ``egr_tdest``, ``egr_tdata``
     - east
     - M4
     - the whole edge
     - y = 60.68 to 79.60 um, beside the packer macro
   * - ``hclk``, ``hresetn``, ``ahb_*``, ``irq``
     - north
     - M5
     - x = 98.16 to 211.95 um, over the loop
     - x = 110.89 to 211.88 um
   * - ``scan_*``
     - south
     - M5
     - x = 98.16 to 211.95 um
     - x = 98.22 to 210.25 um

The alignment banks fill the west corners from x = 2.16 to 46.42 um, so the ingress pins enter between them. The packer macro sits at the east edge from y = 60.48 to 94.08 um with the egress registers around its read clock pin.

Clocks and sync
===============

``clk_core`` comes from the hub PLL at 1062.5 MHz on the west edge, and ``hclk`` from the fabric at 200 MHz on the north edge, asynchronous to it. The block divides ``clk_core`` by 2 and by 4 inside. Ingress is timed on the block's own ``clk_half`` and egress on its own ``clk_quarter``, so the channelizer and the framer must run dividers of the same PLL clock that rise on the same PLL edges as the block's.

The block's sync register captures ``sync`` high on core edge E0. From E0+8 on, ``clk_half`` rises on every second core edge and ``clk_quarter`` on every fourth, both on E0+8. Frame 0 begins on E0+16, and the first beat of the new numbering is the first one that the port register captures on or after E0+18. A sync that disagrees with the block's current phase stretches a divided clock and never shortens it. After ``rst_n`` is released both divided clocks start at phase 0, four core edges after the core reset ends, and their phase against the channelizer and framer is undefined until the next sync.

To match the block, you must do the following:

* Drive ``sync`` from one source to the block, the channelizer and the framer, so that all three capture it on the same PLL edge. At the block's pin it must arrive 0 to 470 ps after the block's ``clk_core`` arrival given below.
* Bring the channelizer's ``clk_half`` and the framer's ``clk_quarter`` into phase on that sync, so that they rise on E0+8+2k and E0+8+4k like the block's.
* Give a sync after every release of ``rst_n`` and before any traffic. The channelizer starts frame 0 on E0+16 and sends by the ingress schedule of the interface document.
* Take every egress word in the framer on its ``clk_quarter`` edge. ``egr_tvalid`` is high for one ``clk_quarter`` cycle per word, and there is no TREADY.
* Give the channelizer every swap's target frame, so that both switch tables on the same frame.

Note that a timing model cannot say on which ``clk_core`` edges the divided clocks rise. That is set by sync, and a channelizer or framer one core cycle out of phase fails by a whole core period while every timing check passes.

The port budgets count from the mean arrival of the port's clock at the block's registers. If you balance the channelizer's ``clk_half`` at its launch flops and the framer's ``clk_quarter`` at its capture flops to these arrivals, the budgets below apply to them directly. The registers' own clock pins spread around the mean, as the second table gives; the latest ``clk_core`` register comes 491.8 ps after the clock pin at SS and 365.3 ps at FF.

.. list-table:: Mean clock arrival at the block's registers from the clock pin in ``func``, run-53 (make port-figures on its final database and sign-off's SPEF), ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 412.2
     - 331.0
     - 288.8
   * - ``clk_half``
     - 469.2
     - 370.1
     - 316.2
   * - ``clk_quarter``
     - 401.1
     - 318.5
     - 274.7
   * - ``hclk``
     - 85.8
     - 64.5
     - 52.9

.. list-table:: Earliest and latest register clock pin in ``func``, run-53, ps (late arrivals, with the SDC's 5 % derate)
   :header-rows: 1
   :widths: 28 12 24 24 24

   * - Clock
     - Registers
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 26,652
     - 406.5 to 491.8
     - 324.5 to 406.8
     - 279.6 to 365.3
   * - ``clk_half``
     - 42
     - 485.9 to 539.8
     - 380.0 to 430.8
     - 322.7 to 372.0
   * - ``clk_quarter``
     - 466
     - 427.0 to 442.9
     - 336.8 to 351.8
     - 289.1 to 304.2
   * - ``hclk``
     - 118
     - 90.2 to 100.4
     - 67.1 to 75.9
     - 54.3 to 62.9

In ``shift`` the budgets count from the mean ``scan_clk`` arrival over every register, those behind the clock gates included, which sign-off times and these figures do not.

Port budgets and margins
========================

The SDC of each mode sets these budgets, with setup uncertainty at 3 % of each period, 8 ps of hold uncertainty and 5 % OCV. Data inputs are driven by BUFx2 and clock inputs by BUFx4. The egress outputs carry 4 fF, and the AHB, ``irq`` and scan outputs 10 fF.

The slack columns give what the block leaves against each budget at its worst pin, from make port-figures on run-53's final database and sign-off's SPEF of each corner. A hold slack is the time by which an input may arrive before its minimum budget, or by which an output's receiver may need more hold than the budget allows.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 12 12 13 13

   * - Ports in ``func``
     - Clock
     - Budget max / min (ps)
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - ``ing_*``
     - ``clk_half``
     - input 750 / 60
     - +710.9
     - +881.8
     - +132.4
     - +87.2
   * - ``sync``
     - ``clk_core``
     - input 470 / 0
     - +78.1
     - +230.3
     - +174.8
     - +86.6
   * - AHB inputs
     - ``hclk``
     - input 2500 / 0
     - +1,754.6
     - +2,037.0
     - +23.7
     - +6.2
   * - ``egr_*``
     - ``clk_quarter``
     - output 1700 / 0
     - +1,643.5
     - +1,793.7
     - +155.0
     - +80.1
   * - AHB outputs
     - ``hclk``
     - output 2500 / 0
     - +1,837.6
     - +2,088.3
     - +338.7
     - +177.9
   * - ``irq``
     - ``hclk``
     - output 2500 / 0
     - +1,862.1
     - +2,102.0
     - +383.9
     - +198.8

In ``shift`` every input has 0 to 2000 ps and every output 0 to 2000 ps on ``scan_clk``, because the tester drives every pin while it shifts. On run-53 every port meets its shift budget at every corner (signoff-53).

Inside the block the margins are small. Run-53 misses setup at SS by 87.3 ps in ``func`` on 114 endpoints, the worst from the alignment's ``s3_word_q`` into a write-queue clock-gate clone's enable, and meets hold at every corner in both modes, by 1.3 ps at FF (signoff-53). The block therefore cannot absorb more than about 1 ps of hold uncertainty on ``clk_core`` beyond the 8 ps it is timed with, and any setup uncertainty added at SS widens the miss. Check any clock uncertainty that the hub adds on top on the block's internal paths as well.

``rst_n`` and ``hresetn`` are asynchronous. In ``func`` their paths inside the block are bounded to one core cycle and have no hold check, so the hub owes them no timing beyond a clean edge.

Resets
======

Each reset may be asserted at any time. The block synchronizes its release, which takes effect on the second edge of each domain's own clock. Both ``clk_core`` and ``hclk`` must run during either reset, because each minimum length covers a handshake between the two domains.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 50

   * - Reset
     - Edge
     - Minimum length
     - After release
   * - ``rst_n``
     - west
     - 32 ``clk_core`` cycles (30.1 ns)
     - A sync must follow before traffic. AHB accesses other than ID get ERROR until the bus side sees the core out of reset.
   * - ``hresetn``
     - north
     - 24 ``hclk`` cycles (120 ns)
     - The AHB slave is idle, and the streams have kept running.

Scan
====

The block has eight scan chains, shifted at 100 MHz on ``scan_clk``. In test you hold ``scan_mode`` at 1, which passes ``scan_clk`` to the ``clk_core`` and ``hclk`` trees and the core tree at each divider's tap to the divided trees, and holds the internal resets inactive. ``scan_en`` at 1 shifts every scan flop and opens every clock gate. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and each ``scan_out`` passes an AND with ``scan_mode``, so it is 0 in ``func``. In ``func`` you hold ``scan_mode``, ``scan_en`` and ``scan_in`` at 0.

Scan flops replace plain flops after the floorplan and are stitched by location after placement, then ordered again on the built tree (flow/scan.tcl). A lockup latch sits wherever a chain changes clock domain, with an AND on ``scan_mode`` after the one into ``hclk``.

.. list-table:: Chains on run-53's final database (the flow's chain report after the tree's scan order)
   :header-rows: 1
   :widths: 14 14 52 20

   * - Chain
     - Flops
     - Domains in shift order
     - Lockup latches
   * - 0
     - 3,407
     - ``clk_half`` 40, ``clk_core`` 3,367
     - 1
   * - 1 to 6
     - 3,407 each
     - ``clk_core``
     - 0
   * - 7
     - 3,404
     - ``clk_core`` 2,828, ``clk_quarter`` 463, ``hclk`` 113
     - 2

Fifteen registers stay out of the chains: the 8 reset synchronizer flops, which have an asynchronous reset, the 2 divider flops and the first stages of the 5 clock-crossing synchronizers. ``make scan-shift`` (scripts/scan_shift.py) traces every chain in a netlist and shifts a pattern through all eight, and it passed on run-53's final netlist (27,253 flops). Only shift is timed. A capture cycle, with ``scan_mode`` at 1 and ``scan_en`` at 0, is not a mode of the sign-off, so its timing has not been checked.

Power
=====

The block's supply pins are its M9 straps, 11 for VDD and 11 for VSS, each 1.6 um wide and running north to south from y = 2.15 to 153.37 um (flow/pdn.tcl). M8 and M9 form the top grid, tied down to the M5 and M6 core grid and the M1 and M2 rails. The IR analysis feeds each strap at four points, 50 um apart along it (signoff/agadez_sdm.toml, ``[power]``), so 44 points per net. Your bumps or grid must meet the straps at those points or closer.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Net
     - Strap centres (x)
     - Feed points on each strap (y)
   * - VDD
     - 10.76 to 226.76 um, every 21.6 um
     - 2.76, 52.76, 102.76, 152.76 um
   * - VSS
     - 7.56 to 223.56 um, every 21.6 um
     - 2.76, 52.76, 102.76, 152.76 um

The sign-off run computes the static drop from the workload run's power at TT, with ideal supplies at the feed points, and gives it against the TT supply of 0.70 V, so the 3 % limit is 21.0 mV on each rail. The drops of the block and of the hub's grid add, so with a 3 % limit from bump to cell the hub's grid between the bumps and the feed points may drop only what the block leaves. On run-53 that leaves the hub's grid 3.0 mV (0.42 %) on VDD and 1.3 mV (0.19 %) on VSS (estimates).

.. list-table:: Static IR drop of the block at TT against 0.70 V on run-53 (signoff-53, estimates)
   :header-rows: 1
   :widths: 30 30 40

   * - Rail
     - Drop
     - Worst at
   * - VDD
     - 2.58 % (18.0 mV)
     - ``clock_core_macro_9`` at (192.24, 150.39) um
   * - VSS
     - 2.81 % (19.7 mV)
     - ``clock_core_tree_3_2_3`` at (222.80, 81.54) um

The block draws 56.9 mW on the workload at TT on run-53, with each of the 12 macros counted at 2 mW. Both figures are estimates, because the macros have typical-only views whose placeholder power tables were left out.

Known misses
============

Each row stands in signoff/pending with its cause. The first three are checks of the sign-off command on signoff-53, and the last two the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - Miss
     - Figure on run-53
     - What it means for the hub
   * - slack
     - setup at SS -87.3 ps in ``func`` on 114 endpoints inside the block, worst from the alignment's ``s3_word_q`` into a write-queue clock-gate clone's enable. Setup is met at TT (+84.1 ps) and FF (+172.7 ps) and in ``shift`` (+4,328.7 ps at SS). Hold is met at every corner in both modes (+1.3 ps at FF), and every port meets its budget
     - a part built from this layout can fail at the slow corner at 1062.5 MHz, and the hub cannot mend it
   * - clocks
     - clock slew 109.5 ps at TT against 60 ps on 1,495 of 27,271 register clock pins, behind write-queue gate clones
     - inside the block only
   * - electrical
     - signal slew over Liberty's limit on 101 pins at SS, 85 at TT and 76 at FF, worst 0.674 ns at a buffer of the write queue's ``port_select`` fanout (``place17007``)
     - inside the block only
   * - clock-targets
     - at SS, insertion on ``clk_core`` 468.4 ps against 350 ps and skew 81.3 ps against 80 ps, insertion on ``clk_half`` 514.1 ps and on ``clk_quarter`` 421.8 ps against 420 ps, and the core-to-half crossing 119.0 ps against 80 ps. At FF the ``clk_core`` skew is 81.6 ps and the core-to-half crossing 80.2 ps, and the insertions are met
     - the hub's tree must be balanced to the block's arrivals given above, not to the planned 350 and 420 ps. The crossing lies inside the block
   * - layout-floorplan
     - the west region's cells take 72.8 % of its free area against 70 %
     - inside the block only

What these notes rest on
========================

The known misses, the timing figures, power and IR drop come from signoff-53 on run-53 (runs/run-53.rst) and from ``make port-figures`` on run-53's final database with the SPEF that sign-off extracted for its views (its mean arrivals and the block's worst slacks equal signoff-53's). The clock figures come from the own clock-target script on the same SPEF. The pin positions were read from run-53's LEF, the chains from the flow's chain report of run-53, and the strap positions from flow/pdn.tcl and run-53's LEF. The macro positions are fixed by flow/floorplan.tcl and were read in run-53's final DEF. ``make abstract-check`` passed all 19 items on run-53's views. Sign-off's rebuilt check failed in signoff-53 only because ``views/`` still held run-52's timing models when it ran, and a later run of that check alone (signoff-53b) passed 3 of 3 items with run-53's views, which ``views/`` now holds. No view has been read for these notes by a hub flow, and nothing has been checked at hub level: not the abutment, the timing against the channelizer and framer, nor the hub's IR drop.
