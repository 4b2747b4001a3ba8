===============================
agadez_sdm integration notes
===============================

Block
=====

``agadez_sdm`` is one flat ASAP7 block of 246.24 by 155.52 um (38,295 um\ :sup:`2`) that sits in the hub between the channelizer on its west edge and the fronthaul framer on its east edge. It takes ingress beats on ``clk_half`` from the west, sends egress words on ``clk_quarter`` to the east, and is programmed over AHB-Lite on ``hclk`` from the north. Both divided clocks are made inside the block from ``clk_core``, which is its only functional clock pin besides ``hclk``. The ports and registers are given in the interface document, and how the block works in the specification.

**The block is not signed off.** The release run is run-43, a ``make signoff`` from a clean checkout of 20051a3 whose sign-off (signoff-43) failed on hold in ``shift`` from the ``scan_in`` ports (-33.7 ps at SS), clock slew at TT (88.2 ps against 60 ps) and the rebuilt check, and whose own clock-target script found ``clk_core`` at 382.0 ps of insertion and 87.1 ps of skew at SS. Each miss is listed under Known misses. The views in ``views/`` are run-43's. Most other figures in these notes are still run-40's, the release run before the clock trees were redesigned, and they will change with the next release run. Power and IR drop rest on the macros' typical-only views and are estimates.

Views
=====

``make views`` (scripts/views.mk) writes the hand-off views to ``build/views`` from the release run. Today that is run-43.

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
* The pin placer picks positions inside each range, so ``ing_tdata`` bits are not in bit order along the edge, and ``sync``, ``clk_core`` and ``rst_n`` sit among the ``ing_tdest`` pins. Take the positions from the release run's LEF.

Placement in the hub
====================

You place the block in R0, so that its ingress edge abuts the channelizer and its egress edge abuts the framer. A mirror about the vertical axis swaps those two edges, and a mirror about the horizontal axis moves the bus pins to the south. Signals route inside on M1 to M7 and the power grid takes M8 and M9, so plan the hub's nets around the block rather than over it.

The flow (flow/floorplan.tcl) fixes the edge and the range of every pin group, and the pin placer picks positions inside each range in every run. You therefore take the positions from the LEF of the release run you integrate. The ranges and run-40's positions are these.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 28 30

   * - Pins
     - Edge
     - Layer
     - Range set by the floorplan
     - run-40's positions
   * - ``clk_core``, ``rst_n``, ``sync``, ``ing_tvalid``, ``ing_tdest``
     - west
     - M4
     - y = 45.24 to 109.08 um, between the halos of the bank pairs
     - y = 108.20 to 109.07 um
   * - ``ing_tdata``
     - west
     - M4
     - as above
     - y = 45.32 to 60.20 um
   * - ``egr_tvalid``, ``egr_tdest``, ``egr_tdata``
     - east
     - M4
     - the whole edge
     - y = 60.97 to 74.41 um, beside the packer macro
   * - ``hclk``, ``hresetn``, ``ahb_*``, ``irq``
     - north
     - M5
     - x = 98.16 to 211.95 um, over the loop
     - x = 115.50 to 211.88 um
   * - ``scan_*``
     - south
     - M5
     - x = 98.16 to 211.95 um
     - x = 98.22 to 211.88 um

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

The port budgets count from the mean arrival of the port's clock at the block's registers. If you balance the channelizer's ``clk_half`` at its launch flops and the framer's ``clk_quarter`` at its capture flops to these arrivals, the budgets below apply to them directly. Insertion delay (the latest sink) is larger, 540.0 ps at SS and 338.6 ps at FF on ``clk_core``.

.. list-table:: Mean clock arrival at the block's registers from the clock pin, run-40 (signoff-40), ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 471.7
     - 344.6
     - 275.7
   * - ``clk_half``
     - 425.9
     - 310.4
     - 247.7
   * - ``clk_quarter``
     - 454.7
     - 330.7
     - 264.3
   * - ``hclk``
     - 103.8
     - 78.3
     - 64.5
   * - ``scan_clk`` in ``shift``
     - 475.7
     - 343.1
     - 271.3

The port registers sit close together on their trees. At SS their clocks spread by 23.5 ps over the 39 ``clk_half`` ingress registers, 5.8 ps over the 71 ``clk_quarter`` egress registers and 1.6 ps over the 107 ``hclk`` registers, and the sync register is 23.9 ps early on the ``clk_core`` mean (signoff-40).

Port budgets and margins
========================

The SDC of each mode sets these budgets, with setup uncertainty at 3 % of each period, 8 ps of hold uncertainty and 5 % OCV. Data inputs are driven by BUFx2 and clock inputs by BUFx4. The egress outputs carry 4 fF, and the AHB, ``irq`` and scan outputs 10 fF.

The slack columns give what the block leaves against each budget at its worst pin, read from signoff-40's timing on run-40. A hold slack is the time by which an input may arrive before its minimum budget, or by which an output's receiver may need more hold than the budget allows.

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
     - +862.0
     - +950.4
     - +52.2
     - +45.6
   * - ``sync``
     - ``clk_core``
     - input 470 / 0
     - +128.8
     - +253.0
     - +146.2
     - +77.9
   * - AHB inputs
     - ``hclk``
     - input 2500 / 0
     - +1,823.9
     - +2,072.6
     - +31.9
     - +8.2
   * - ``egr_*``
     - ``clk_quarter``
     - output 1700 / 0
     - +1,764.6
     - +1,854.5
     - +128.5
     - +63.3
   * - AHB outputs
     - ``hclk``
     - output 2500 / 0
     - +1,727.3
     - +2,029.4
     - +327.3
     - +169.3
   * - ``irq``
     - ``hclk``
     - output 2500 / 0
     - +1,873.4
     - +2,102.6
     - +406.9
     - +210.3

In ``shift`` every input has 0 to 2000 ps and every output 0 to 2000 ps on ``scan_clk``, because the tester drives every pin while it shifts. There ``scan_in[1]`` misses hold by 55.1 ps at SS and 35.5 ps at FF on run-40, and every other port meets its budget.

Inside the block the margins are small. Run-40 misses setup by 9.2 ps at SS on 2 endpoints and hold by 8.6 ps at FF in ``func``. eco-38 meets setup by 6.7 ps at SS and hold by 1.0 ps at FF in both modes. The block therefore cannot absorb more hold uncertainty on ``clk_core`` than the 8 ps it is timed with, so any clock uncertainty that the hub adds on top must be checked on its internal paths as well.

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

.. list-table:: Chains on run-40's final database
   :header-rows: 1
   :widths: 14 14 52 20

   * - Chain
     - Flops
     - Domains in shift order
     - Lockup latches
   * - 0
     - 2,741
     - ``clk_half`` 40, ``clk_core`` 2,701
     - 1
   * - 1 to 6
     - 2,741 each
     - ``clk_core``
     - 0
   * - 7
     - 2,738
     - ``clk_core`` 2,162, ``clk_quarter`` 463, ``hclk`` 113
     - 2

Fifteen registers stay out of the chains: the 8 reset synchronizer flops, which have an asynchronous reset, the 2 divider flops and the first stages of the 5 clock-crossing synchronizers. ``make scan-shift`` (scripts/scan_shift.py) traces every chain in a netlist and shifts a pattern through all eight, and it passed on run-40's final netlist. Only shift is timed. A capture cycle, with ``scan_mode`` at 1 and ``scan_en`` at 0, is not a mode of the sign-off, so its timing has not been checked.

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

The sign-off run computes the static drop from the workload run's power at TT, with ideal supplies at the feed points, and gives it against the TT supply of 0.70 V, so the 3 % limit is 21.0 mV on each rail. The drops of the block and of the hub's grid add, so with a 3 % limit from bump to cell the hub's grid between the bumps and the feed points may drop only what the block leaves. Sign-off gives the worse rail's drop, and on run-43 that leaves the hub's grid 2.0 mV (0.28 %) on each rail.

.. list-table:: Static IR drop of the block at TT against 0.70 V (estimates)
   :header-rows: 1
   :widths: 30 30 40

   * - Run
     - Rail
     - Drop
   * - run-43 (signoff-43)
     - the worse rail
     - 2.72 % (19.0 mV)
   * - run-40 (signoff-40)
     - VDD
     - 2.78 % (19.5 mV)
   * - run-40 (signoff-40)
     - VSS
     - 2.39 % (16.7 mV)
   * - eco-38 (signoff-39)
     - VDD
     - 2.54 % (17.8 mV)
   * - eco-38 (signoff-39)
     - VSS
     - 2.39 % (16.8 mV)

On run-40 the worst VDD drop is at a clock leaf buffer at (201.9, 145.5) um in the north-east, and the worst VSS drop at (176.9, 29.7) um near the south edge. The block draws 52.5 mW on the workload at TT on run-43 (57.7 mW on run-40 and 57.8 mW on eco-38), with each of the 12 macros counted at 2 mW. Both figures are estimates, because the macros have typical-only views whose placeholder power tables were left out.

Known misses
============

Each row stands in signoff/pending with its cause. The first three are checks of the sign-off command on signoff-43, and the last two the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - Miss
     - Figure on run-43
     - What it means for the hub
   * - slack
     - hold in ``shift`` -33.7 ps at SS, -30.0 ps at TT and -33.1 ps at FF on 5 endpoints, all from ``scan_in[1]`` and ``scan_in[2]`` into a scan input; setup and ``func`` hold are met (+3.9 ps at SS, +1.3 ps at FF)
     - the tester must hold ``scan_in`` about 35 ps past the 0 ps minimum of the shift budget
   * - clocks
     - clock slew 88.2 ps at TT against 60 ps on 79 of 21,943 register clock pins, behind write-queue clock gates
     - inside the block only
   * - rebuilt
     - the SS and FF models differed from the committed ones, which were run-40's; ``views/`` now holds run-43's
     - take the views of the release run you integrate
   * - clock-targets
     - insertion on ``clk_core`` 382.0 ps at SS against 350 ps and skew 87.1 ps at SS against 80 ps; FF, the divided clocks and both crossings are met
     - the hub's tree must be balanced to the block's arrivals, not to the planned 350 ps
   * - scan-shift
     - the script had no model of the new clock gates at 20051a3 (added since)
     - the chains were traced but not simulated on run-43's netlist

What these notes rest on
========================

The known misses, run-43's power and its IR drop come from signoff-43 on run-43 (runs/run-43.rst). The other figures come from signoff-40's report and timing tables on run-40, and from runs/eco-38.rst for signoff-39. The pin, macro and strap positions were read from run-40's final database. No view has been read for these notes, and nothing has been checked at hub level: not the abutment, the timing against the channelizer and framer, nor the hub's IR drop.
