=========================
agadez_sdm specification
=========================

Design
======

``agadez_sdm`` noise-shapes 64 time-multiplexed carriers into 4-bit streams for the fronthaul framer. One eighth-order bandpass modulator loop, clocked by ``clk_core`` at 1062.5 MHz, processes one sample of one stream in every core cycle, so the block carries 1.0625 GS/s in all and up to 133 MS/s for a stream that holds 8 of the 64 slots. Samples enter on the west edge on ``clk_half``, wait in four SRAM banks for their stream's delay, pass through the loop in the middle of the block, and leave on the east edge on ``clk_quarter`` as 64-bit words of sixteen outputs. You program the block over AHB-Lite on ``hclk`` from the north edge.

The block is hardened flat in ASAP7 at the SS corner (0.63 V, 100 C). It holds 12 SRAM macros and 105,555 cells at synthesis, about 2.4 times the plan's estimate of 44,000, and the floorplan section gives the count per unit. What you see at the ports and registers is given in the interface document, which this specification does not repeat. Here you find how the block works and where its sizes and margins come from.

Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Unit
     - Clock
     - Work
   * - ``sdm_clocks``
     - all
     - root clock muxes, the divide-by-2 and divide-by-4, sync capture, reset synchronizers
   * - ``sdm_ingress``
     - ``clk_half``, ``clk_core``
     - port registers on ``clk_half``, then one register in the core domain
   * - ``sdm_align``
     - ``clk_core``
     - gather file, read-word file, write queue, four ``fakeram_256x64`` banks
   * - ``sdm_sched``
     - ``clk_core``
     - slot and frame counters, active and shadow tables, requests, dither
   * - ``sdm_loop``
     - ``clk_core``
     - four resonator sections, quantizer, three state and four coefficient macros
   * - ``sdm_packer``
     - ``clk_core``, ``clk_quarter``
     - packer macro, nibble counters, egress arbiter and egress registers
   * - ``sdm_regs``
     - ``hclk``, ``clk_core``
     - AHB-Lite slave and the handshake to the core domain

Ingress. Each beat is captured at the pins on ``clk_half`` and passed to the core domain one core edge later. The crossing is synchronous, because ``clk_half`` is derived from ``clk_core``.

Alignment. A stream's samples live in a ring of 16 words of 64 bits (64 samples). Word ``w`` of stream ``s`` holds samples ``4w`` to ``4w+3`` and is stored in bank ``(w + s) mod 4`` at address ``{s, w[3:2]}``, so consecutive words of a stream rotate through the banks. The banks have no write mask, so a word is written whole. The gather file (64 x 32 bits) keeps each stream's even beat until the odd beat completes the word, which then enters the write queue. The read-word file (64 x 48 bits) keeps the three samples of each stream's current word that have not been used, so a bank is read once per four passes of a stream, in the pass that needs the word's first sample. A read has priority over writes. The write queue forwards a word that is still queued to a read, and a completed word whose ring entry has not yet been read waits (parks) in the queue.

Scheduler. The slot counter runs through 64 slots per frame and the frame counter counts frames. The active table names the stream of each slot, and the shadow table is what software prepares for the next swap. The scheduler also carries the requests with a target frame, the per-stream restarts, and the dither generator. A slot descriptor (stream, first pass, coefficient set, dither) travels with each pass.

Loop. One pass reads the stream's states and active coefficients, computes the output and the new states, and writes the states back seven edges after reading them. The arithmetic is given below.

Packer and egress. Each 4-bit output is written by bit mask as one nibble of the stream's current buffer in the packer macro, on ``clk_core``. After sixteen nibbles the word is pending and the stream moves to its other buffer. The macro's read port and the egress registers run on ``clk_quarter``.

Registers. The AHB slave answers ID itself and forwards every other access to the core domain over a request and acknowledge handshake, with the address and data held stable until the acknowledge. In the core domain one configuration bus reaches the units, and each unit answers the addresses it owns.

Loop arithmetic
===============

Each stream has two coefficient sets of 14 coefficients, each an 18-bit two's complement value. Coefficient ``i`` of a set sits at bits ``[18i+17 : 18i]`` of the set's 256-bit row. Coefficient macro ``m`` holds bits ``[64m+63 : 64m]`` at address ``{set, stream}``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Index
     - Symbol
     - Role
   * - 0 to 3
     - r\ :sub:`0` to r\ :sub:`3`
     - resonator coefficients
   * - 4
     - b
     - input gain
   * - 5 to 7
     - f\ :sub:`1` to f\ :sub:`3`
     - coupling from the previous section
   * - 8 to 11
     - k\ :sub:`0` to k\ :sub:`3`
     - feedback of the output
   * - 12
     - g
     - dither gain
   * - 13
     - L
     - overload limit, read as an unsigned 18-bit value

Each stream has eight 24-bit signed states, a\ :sub:`i` and b\ :sub:`i` for the four sections (i = 0 to 3). a\ :sub:`i` sits at bits ``[48i+23 : 48i]`` and b\ :sub:`i` at bits ``[48i+47 : 48i+24]`` of the 192-bit state row, and state macro ``m`` holds bits ``[64m+63 : 64m]`` at the stream's address. A stream's first pass after a restart takes every state as 0.

A pass takes the signed 16-bit sample x and the signed 16-bit dither d of its slot. Every intermediate value is exact, with no wrap, and ``>>>`` is an arithmetic shift right, which rounds towards minus infinity.

1. q = a\ :sub:`3` + ((g * d) >>> 14)
2. v = clamp(q >>> 20, -8, 7), the 4-bit output
3. m1\ :sub:`i` = (r\ :sub:`i` * a\ :sub:`i`) >>> 16, m2\ :sub:`0` = (b * (x * 256)) >>> 16, and m2\ :sub:`i` = (f\ :sub:`i` * a\ :sub:`i-1`) >>> 16 for i = 1 to 3
4. fb\ :sub:`i` = (k\ :sub:`i` * v) * 16
5. u\ :sub:`i` = m1\ :sub:`i` - b\ :sub:`i` + m2\ :sub:`i` and w\ :sub:`i` = a\ :sub:`i` - fb\ :sub:`i`
6. The pass overloads if any u\ :sub:`i` or w\ :sub:`i` is above 2\ :sup:`23` - 1, below -2\ :sup:`23`, or larger in magnitude than L * 64.
7. On overload every new state is 0 and the stream's OVERLOAD bit is set. Otherwise a\ :sub:`i` becomes u\ :sub:`i` and b\ :sub:`i` becomes w\ :sub:`i`.
8. v goes to the packer in either case.

The dither comes from a 23-bit LFSR, which steps on every core edge, idle slots included, with next value ``{L[21:0], L[22] ^ L[17]}``. It holds 1 on the edge that issues frame 0 slot 0, and the dither of a pass is ``L[15:0]`` of its issue edge, taken as signed.

Worked example. Take r = (100000, -90000, 80000, -70000), b = 65536, f = (65536, 60000, 50000), k = (4096, 2048, 1024, 512), g = 8192 and L = 131071, so the limit L * 64 is 8388544. The states are a = (1000000, -500000, 250000, 3000000) and b = (900000, -400000, 200000, 2900000), with x = 12345 and d = -3000.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Values
   * - q
     - (8192 * -3000) >>> 14 = -1500, so q = 2998500
   * - v
     - 2998500 >>> 20 = 2, so v = 2
   * - m1
     - 1525878, 686645, 305175, -3204346
   * - m2
     - 3160320, 1000000, -457764, 190734
   * - fb
     - 131072, 65536, 32768, 16384
   * - u
     - 3786198, 2086645, -352589, -5913612
   * - w
     - 868928, -565536, 217232, 2983616
   * - overload
     - none, because the largest magnitude (5913612) is within both limits

The new states are a = (3786198, 2086645, -352589, -5913612) and b = (868928, -565536, 217232, 2983616), and the pass emits 2. Note that m1\ :sub:`3` rounds from -3204345.7 down to -3204346.

The output is fed back into the b states, not the a states. With b\ :sub:`i` taking the old a\ :sub:`i` unchanged, the closed loop's state matrix would have a determinant of 1 for any coefficients, and no stable noise transfer function could be built. With the feedback in the b states the determinant is 1 - k\ :sub:`3`, and the coefficients of the testbench place every closed-loop pole within a radius of 0.92.

The loop is pipelined over eight edges. A pass issued on edge t reads its states on edge t and writes them on edge t+7.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Work
   * - t
     - state and coefficient read addresses registered at the macros
   * - t+1
     - macro outputs registered
   * - t+2, t+3
     - two-stage 24 x 18 multiplies (partial products and compression to two rows, then the final adder), quantizer with dither
   * - t+4
     - sums
   * - t+5
     - feedback of v into each section
   * - t+6
     - overload check, write data registered
   * - t+7
     - state macros written

A stream never returns within 8 slots, so its next read, on edge t+8 or later, sees the new states and no bypass is needed. An assertion in the RTL checks that every write edge is its read edge plus 7. The loop closes in 8 cycles, which meets the requirement.

Alignment
=========

The interface document gives the sample that each pass takes, ``n = p - T - K``, and the ingress schedule. This section bounds the schedule's lateness and derives K, the parked words, the queue depth and the top trim from it.

Worst lateness of the schedule
------------------------------

Lateness is the time from a beat's due edge to the ``clk_half`` edge on which the channelizer sends it. Every beat is sent within 64 core cycles, whatever the tables and however they are swapped.

A full table has as many beats due as the port has ``clk_half`` cycles, 64 in every 128 core cycles, so beats that are still waiting when a swap between two full tables takes effect never drain. Sending the oldest due beat first shares that wait among all streams. An order by slot count would leave it on the lowest-ranked stream, whose lateness then grows without limit.

Take a beat b due on edge d and sent on ``clk_half`` edge e. While b waits, every ``clk_half`` edge sends a beat that fell due before b. Let h0 be the first ``clk_half`` edge such that every ``clk_half`` edge from h0 to e sends a beat due no later than d. Then h0 is at most d + 1, and the port sent nothing on h0 - 2, because a beat sent there fell due before d and would make the stretch longer. So no beat due on or before h0 - 2 was still waiting after h0 - 2 (a dropped beat never waits again, since a stream gets slots back only at a restart), and the (e - h0)/2 + 1 beats sent from h0 to e all fell due on the d - h0 + 2 edges from h0 - 1 to d.

Each edge issues at most one pass. A stream's passes alternate between odd passes, on which its beats fall due, and even passes, and a swap keeps its numbering. A restart begins the numbering again at even pass 0 and drops the beats still waiting. A stream with p passes on those edges therefore has at most (p + 1)/2 beats due on them, and the 64 streams together at most (d - h0 + 2 + 64)/2. So (e - h0)/2 + 1 is at most (d - h0 + 66)/2, which gives e - d <= 64.

The proof uses neither the tables nor the slot counts, so the bound holds across swaps and restarts. The bound is reached. In the testbench's ``overload`` run, a full table whose streams all start together, beats are sent exactly 64 core cycles after they fell due, and in the swaps between full tables of the ``full_tables`` run up to 63. The case generator fails a case that keeps to the schedule if any beat waits longer than 64 cycles. Cases that hold beats back on purpose break the schedule, and beats released from a hold can delay other streams beyond the bound, so those cases only report the figure. A stress of the model (``make stress-schedule``, random valid tables, swaps between full tables, restarts, flips and syncs) checks the bound and the absence of underruns, and fails on the former order.

Minimum delay K
---------------

The pass that needs sample ``4w`` reads word ``w`` whole, so both beats of the word must be visible. The odd beat ``2w+1`` falls due at pass ``4w+3`` on edge d and is needed at pass ``4w+T+K``, which comes no earlier than pass ``4w+K``. It is sent by d + 64, reaches the port register two core edges later and is visible four edges after that, to passes issued from d + 70 on. Two passes of a stream are never less than 8 core cycles apart. Within a table the spacing rule ensures this, and across a swap the swap check does, because it covers the last seven entries of the active table with the first seven of the shadow table. A sync or restart begins the numbering again. Pass ``4w+K`` therefore comes at least 8 (K - 3) cycles after d, and nine gaps (72 cycles) cover the beat. The even beat falls due two passes earlier.

This gives **K = 12**. The argument does not cover K = 11, because eight gaps of an 8-slot stream span only 64 cycles. Whether a schedule reaches that case is not settled, since the bound of 64 counts every stream and a table with an 8-slot stream holds at most 57, so a lower K would need a proof across swaps.

Reads on one bank
-----------------

A stream reads a given bank once in 16 of its passes, which is at least 128 cycles. A run of consecutive reads on one bank therefore holds each stream at most once and lasts at most 64 cycles. It reaches 64 when 64 single-slot streams, restarted at suitable frames, all read the same bank in one frame.

Parked words and the top trim
-----------------------------

Word ``x`` shares its ring entry with word ``x-16``, which is read at pass ``4x + T - 52``. Word ``x`` is complete once beat ``2x+1`` has arrived. That beat falls due at pass ``4x+3`` and is visible 6 cycles after its due edge at the earliest, so word ``x`` can be complete from pass ``4x+4``. For trims up to 55 the read of word ``x-16`` comes first and nothing parks. From trim 56 on word ``x`` can park for up to T - 56 passes, which at trim 63 is 7 passes. A stream completes a word every four passes, so it never has more than two parked words. Trim 63 is therefore reached, at the cost of two parked words per stream.

Write queue depth
-----------------

In every core cycle the queue writes its lowest-numbered eligible word, to any bank that the next read leaves free. A word completes only on an odd beat, and beats arrive at most one per ``clk_half`` cycle, so at most one word completes in two cycles and the writes outpace the completions. An eligible word therefore waits only while reads use its bank, and at most 32 words complete during a 64-cycle run of reads on one bank. When such a run begins, at most one eligible word waits for that bank. A parked word that the run releases was already counted as parked.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Queue contents
     - Words
   * - parked words, two per stream
     - 128
   * - words completed during the longest read run
     - 32
   * - word waiting when the run begins
     - 1
   * - **write queue depth**
     - **161**

Under the ingress schedule the queue therefore never overflows and no pass underruns, at any trim from 0 to 63. The testbench's ``trim_edges`` run puts all 64 streams at trim 63 with their reads on one bank, and the case generator counts 159 words in the queue at its fullest.

Restarts and late words
-----------------------

After a restart of some streams the queue sweeps its entries three a cycle and discards those of the restarted streams. Words of those streams that complete during the sweep are new, so they are held until it ends and cannot be swept. The sweep takes 54 cycles, and its holds are cleared two cycles later. Restarts take effect only at the start of a frame, 64 core cycles apart, so a sweep and its holds always end before the next restart, also when a stream restarts in two consecutive frames. They also end before the first read of a restarted stream, 12 passes or at least 96 cycles after the restart. A sweep of two entries a cycle took 81 cycles, and a restart one frame after another then restarted the sweep while it still held new words of the first numbering, which the second sweep could not discard.

The read compares the stream's 7-bit count of stored words with the word it needs, and a word is present when the count leads it by 1 to 32. A count that trails by 97 or more would wrap into that window. The words missing at a read grow by at most one from one read of the stream to the next, so a stream that trails that far has passed a read that found 65 to 96 words missing (a lead of 32 to 63). That read marks the stream as behind, and from then until its restart every pass takes 0 and every word is discarded as late. The late check on arriving words covers 95 words behind the reader, so it is exact up to that read.

Egress arbiter
==============

A stream has at most one pending word at a time, so at most 64 words are ever pending. The arbiter sends the pending word of the stream with the most slots, then the lowest number. A stream completes a word every 16 passes, at least 32 ``clk_quarter`` cycles apart for an 8-slot stream and 256 for a single-slot stream.

Take 56 single-slot streams whose words complete in the same frame beside one 8-slot stream. In first-come order the 8-slot stream's word would wait behind up to 56 words, that is 56 quarter cycles, and the stream would complete its next word after 32 and overrun. With the rate-first order the 8-slot word waits at most for the word being sent, and the burst of 56 drains in at most 58 quarter cycles, counting two words of the 8-slot stream, against 256 for the single-slot streams.

A word's last pass leaves the loop 13 edges after its issue edge t, 6 in the alignment and 7 in the loop. The packer registers the output, writes the nibble and marks the word pending, and the arbiter, which samples the pending flags on ``clk_quarter``, can grant the word from the first ``clk_quarter`` edge at or after t + 16. The packer macro is read on the next ``clk_quarter`` edge and the egress register loads on the one after, so ``egr_tvalid`` rises two ``clk_quarter`` cycles after the grant.

In general a stream with n slots waits only for streams with at least n slots, at most 64/n of them. Each of those has one word pending when the wait starts, and they complete new words at no more than a quarter of the egress rate in all. A word therefore waits at most 4/3 (64/n + 1) quarter cycles, which is 12 for 8 slots and 87 for one slot. That is well inside the refill time of every slot count, so no word overruns under any valid table.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 18 28

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Tree root
   * - ``clk_core``
     - pin
     - 941.176 ps
     - 28.24 ps
     - ``u_clocks.u_core_mux``
   * - ``clk_half``
     - divide by 2
     - 1882.352 ps
     - 56.48 ps
     - ``u_clocks.u_half_mux``
   * - ``clk_quarter``
     - divide by 4
     - 3764.704 ps
     - 112.95 ps
     - ``u_clocks.u_quarter_mux``
   * - ``hclk``
     - pin
     - 5 ns
     - 150 ps
     - ``u_clocks.u_bus_mux``
   * - ``scan_clk``
     - pin
     - 10 ns
     - 300 ps
     - every root mux in shift

Hold uncertainty is 8 ps on every clock. The divided clocks are generated clocks defined on the output pins of their root muxes, because a definition on a divider flop's output is not accepted by the clock tree builder.

The divide-by-2 flop toggles on every core edge. The divide-by-4 flop toggles on the edges where the divide-by-2 is 0 before the edge, so both divided clocks rise together on every fourth core edge. The divide-by-2 sits in the west band and the divide-by-4 in the east band, each clocked from the divider branch beside the core root mux. The divider flops and all root muxes are SLVT.

In ``func`` (``scan_mode`` = 0) the root muxes pass ``clk_core``, the divider outputs and ``hclk``. In ``shift`` (``scan_mode`` and ``scan_en`` = 1) the ``clk_core`` and ``hclk`` roots pass ``scan_clk``, and each divided root passes its divider's own clock input, which is the divider branch. The divided trees then keep their place behind the core tree and differ from ``func`` only by the divider's clock-to-output, so hold between the domains holds in both modes. Internal resets are held inactive and clock gates are open in shift.

No clock groups or false paths are set among ``clk_core``, ``clk_half`` and ``clk_quarter``. ``hclk`` is asynchronous to them, and its crossings use two-flop synchronizers, bounded by ``set_max_delay`` with ``-ignore_clock_latency`` and a hold false path.

Clock tree
----------

The three clocks of the data path have trees of their own design, built ahead of the tree builder, which builds only the ``hclk`` tree. Insertion delay is limited to 350 ps on ``clk_core`` and 420 ps through a divider, and skew to 80 ps within each domain and between ``clk_core`` and a divided clock at the crossing registers.

``clk_core`` enters on the west edge, and a BUFx16f beside the pin drives the wire of about 150 um to the core root mux. The root mux stands beside the root of the core tree, a BUFx24 at the centre of the tree's taps, and drives only that root, because the mux (an AO22x2) is slow on long wires. The root drives six BUFx16f branch buffers beside it, and each of those drives one load across the die: one of the four first-level buffers, or one BUFx12f repeater halfway to a divider flop. Each branch is then a wire with one driver and one load, because on one shared net the farthest loads reached 270 to 290 ps of slew.

The core tree has two kinds of taps, and every register is reached through exactly one of them.

* Clock gates. Each gate is cloned for every 12 or so of its registers, and every gate stands at the centre of its own registers and drives them directly. A write-queue entry spreads its 77 registers over about 100 by 60 um, so its gate becomes six or seven. The 417 gates of the RTL become 1,542, all ICGx5 in SLVT.
* Group buffers. The ungated registers are cut into groups of at most 20 by repeated halving across the wider side, and a BUFx8 at each group's centre drives its group. Each macro clock pin has a BUFx8 of its own at the pin.

The about 2,080 taps are split into four equal parts three times, by halving across the wider side twice per level, and a buffer stands at the centre of the taps below it: BUFx16f at the first level, BUFx12f at the second and BUFx24 at the 64 leaves, each leaf driving at most 36 taps. A gate's registers are split by k-means with each group held under 1.2 times the mean, so that no gate drives more than 16 registers. Every core register is thus six cells below the root mux: the root, its branch buffer, three levels and its gate or group buffer. Every path has the same cells, but the wires are not alike: the west half, which holds the write queue, has slower wires at every level, and its leaves drove their taps 40 to 100 ps after the east half's on run-47's extraction. So the tree stage ends by timing the registers on a global route of its own, whose wires read the extraction's map within about 10 ps, and puts a chain of BUFx4f (about 14 ps each) in front of every leaf whose registers' middle comes more than 8 ps before the latest leaf's. In its second round, once those chains are in, a macro tap whose pin still comes more than 8 ps before that target takes a chain of its own in front of its BUFx8.

Each divider's repeater drives its divider flop and its divided root mux's shift input, and nothing else. The divider flop's QN and the inverter after it drive only the clock path, and a BUFx4f beside each takes over their next-state loads. Each divided root mux drives a BUFx24, and that drives the BUFx12f group buffers of its domain through a BUFx16f branch buffer each (8 groups of at most 12 for ``clk_half``, 18 of at most 30 for ``clk_quarter``). The packer macro's read clock pin is a ``clk_quarter`` tap with its own BUFx8. A divided register has the divider flop, its inverter and the divided root mux in its path besides six or seven buffers, and that path is sized so that the two domains arrive within the crossing limit.

The tree's cells are SLVT. No non-default rule is set on its nets.

Placement wires read the tree far faster than it extracts. On run-45 they gave ``clk_core`` 363.0 ps of insertion delay and 52.5 ps of skew at SS, where sign-off's extraction gave 526.3 and 196.2 ps, so the tree is judged on the global route's wires or on the extracted layout.

Sign-off measures the tree on the extracted layout, at SS and FF.

Resets
======

``rst_n`` feeds three synchronizers, for the ``clk_core``, ``clk_half`` and ``clk_quarter`` domains, and ``hresetn`` one for ``hclk``. Each asserts at once and releases on the second edge of its own clock. Apart from the synchronizers, flops have synchronous resets, because the kit's scan flops have no asynchronous reset. ``scan_mode`` holds every synchronizer output inactive.

The dividers keep running while ``rst_n`` is low, so the divided domains see clock edges while their resets are asserted and the egress registers are cleared in reset. On the three core edges after the core domain leaves reset the dividers park at phase 0, by holding a level and never by shortening one, and then start. Both divided clocks first rise four core edges after the core reset is released, and the ``clk_half`` and ``clk_quarter`` domains leave reset on the second edge of their own clock after that.

The bus side learns that the core domain is in reset from a flag that the core domain clears, passed through a two-flop synchronizer on ``hclk``. The minimum lengths follow from the handshake.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Reset
     - What must finish before release
     - Time
     - Minimum
   * - ``rst_n``
     - core flag cleared (one core cycle), seen on ``hclk`` (three ``hclk`` cycles), waiting access ended and its request withdrawn (one ``hclk`` cycle). Otherwise the core would perform a request already answered with ERROR.
     - 21 ns
     - 32 ``clk_core`` cycles (30.1 ns)
   * - ``hresetn``
     - the core side finishes its longest operation (a SWAP check, 96 core cycles), sees the request withdrawn (three core cycles), and its dropped acknowledge reaches ``hclk`` (three ``hclk`` cycles). Otherwise the bus side would take a stale acknowledge for a new request.
     - 108 ns
     - 24 ``hclk`` cycles (120 ns)

The minimums leave about 9 ns of margin for ``rst_n`` and 12 ns for ``hresetn``.

A reset of ``rst_n`` alone clears the three synchronous domains and leaves the bus side running, so accesses get ERROR until the bus side sees the core out of reset. A reset of ``hresetn`` alone leaves the streams running. The interface document gives what you see in each case.

Sync and restart
================

The port register captures ``sync`` on edge E0, which can be any core edge after the core reset's release. From E0+1 a phase counter in ``sdm_clocks`` gives the phase the dividers must show, and a divider out of that phase holds its level until the phase comes round, so a park still under way is made up and no runt pulse reaches the divided trees. From E0+8 both divided clocks rise on the edges E0+8+4k. The hold is taken from a copy of the dividers beside the counter, which agrees with them from the park on. ``sdm_clocks`` issues a one-cycle restart pulse in the core domain, timed so that the scheduler issues frame 0 slot 0 on E0+16. Passes in flight at E0 are discarded, and no slot is issued between E0+1 and E0+15. Every stream restarts at frame 0, which sets its first pass to zero states, empties its gather, read-word and queue entries, and discards its packer buffers.

The restart pulse reaches the scheduler and the packer on E0+2. From then until the first outputs of frame 0 reach the packer, 14 edges after slot 0 is issued, the packer grants no egress word and marks every pending word as sent. Words that were pending on E0+2, and words that the passes still in flight complete, are therefore discarded, while a word granted on or before E0+2 is still sent.

A stream that a swap enables, or that a restart request names, restarts at the start of the target frame in the same way, except that its pending egress word is still sent, and so is a word that passes issued before the frame complete, because the packer applies the restart only to the outputs of the frame's first passes. Its trim register is copied to its working trim at that moment. Because the channelizer restarts its numbering at the same frame and sends no beat before it is due, the first new beat of stream s is due at its pass 1, at least 8 cycles into the frame. A beat that the port register captures on the frame's first edge or the next one was sent before the frame began, so it belongs to the old numbering and is dropped. Passes with ``n < 0`` take fill samples of 0, and the stream's first egress word holds its passes 0 to 15.

A sync restarts the slot counter at an arbitrary point of the table, where a stream could come back sooner than 8 slots. Discarding the passes in flight and taking zero states in every first pass keeps the loop free of that hazard.

Requests with a target frame
============================

A SWAP, FLIP or RESTART write carries a 16-bit target frame. The scheduler checks it in the core domain when it arrives and keeps the bus waiting until the check completes. A frame lasts 60.24 ns, so the acceptance window of 1 to 32767 frames ahead reaches 1.97 ms into the future. A target outside it is either past or too far to tell from a past one in a 16-bit counter, and is refused at once. An accepted request therefore always takes effect, and the bus never waits for a frame.

The swap spacing check walks the 78 entries ``ACTIVE[57..63]``, ``SHADOW[0..63]``, ``SHADOW[0..6]`` one per core cycle, keeping for each stream the position of its last appearance, and fails when a valid stream returns within 8 entries. It answers 81 core edges after the request reaches the scheduler, within the 96 core cycles that the interface document allows. While a swap is armed the shadow table cannot change, and while a flip is armed the inactive sets of its streams cannot change, because such writes get an immediate ERROR. An armed swap always finds the table it checked.

The scheduler reads the table two edges ahead of the slot it issues, because a slot descriptor passes two registers on its way out. With I the edge that issues slot 0 of the target frame, the frame counter steps on I - 2, a swapped table and its slot counts are copied and the armed swap or restart is cleared. On I - 1 a flip toggles the active sets. A check that completes on I - 2 already sees the new frame number and refuses a request for that frame, so the last accepted completion is I - 3. A sync reaches the scheduler on E0+2, so it drops only the requests whose frame begins after E0+3.

A flip stays armed until I + 30. Passes issued just before I read their coefficients up to about I + 6, and the margin keeps every COEF write to the set that has just become inactive behind them. A stream's inactive set can therefore never be written while a pass still reads it.

Floorplan
=========

The outline is a rectangle of about 1.6 to 1, long from west to east, sized at the first synthesis for 54% utilization, counting cells and macros over the core area. The 12 macros take 4,916 um\ :sup:`2` (4 banks of 16.72 x 42 um, 3 state macros of 8.36 x 28 um, 5 coefficient and packer macros of 8.36 x 33.6 um). The synthesized netlist has 13,231 um\ :sup:`2` of standard cells, 18,043 um\ :sup:`2` with the macros' Liberty area, and the scan swap adds about 9%. At 54% the core is therefore 241.92 by 151.20 um and the die 246.24 by 155.52 um. The alignment unit holds 58% of the cell area, which sets the west region at about 100 um. Signals route on M1 to M7, and M8 and M9 carry power.

The plan estimated about 44,000 cells at synthesis. The flat netlist has 105,555. The table gives the cells per unit as measured with a 97-word write queue (91,247 in all), and the 161-word queue that the minimum delay of 12 needs adds 13,698 cells to the alignment (the flat netlist had 91,857 with 97 words). The three register files and the write queue are built from flops, so each stored bit costs a flop and one to two cells of read multiplexing. The scheduler's tables and the packer's per-stream state are built the same way.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 9 57

   * - Unit
     - Planned cells
     - Cells at synthesis
     - Flops
     - Reason for the difference
   * - ``sdm_clocks``
     - 200
     - 110
     - 17
     - within the estimate
   * - ``sdm_ingress``
     - 400
     - 125
     - 80
     - within the estimate
   * - ``sdm_align``
     - 13,000
     - 47,903
     - 15,652
     - the write queue (24,033 cells) keeps 7,469 data, stream, word and bank flops in 97 entries behind a 97-way read port, with two match comparators per entry, and the read-word, gather and pointer files keep 6,336 bits in flops, each read through one AND-OR term per bit and row (18,471 cells)
   * - ``sdm_sched``
     - 2,500
     - 13,379
     - 2,170
     - two 64 x 7 slot tables, two sets of 64 four-bit slot counts and seven 64-bit stream masks are flops, and the tables are read through 64-way ports for the slot issue, the register reads and the spacing check, which alone takes 2,685 cells
   * - ``sdm_loop``
     - 24,000
     - 21,342
     - 2,747
     - within the estimate, with 17,618 cells in the four sections (4,405 each)
   * - ``sdm_packer``
     - 2,000
     - 7,204
     - 1,065
     - per-stream nibble counters, slot copies and six flag vectors are 1,065 flops, each with a 64-way decode, and the rate-first arbiter compares slot counts in a tree of 63 nodes
   * - ``sdm_regs``
     - 2,000
     - 1,176
     - 209
     - within the estimate
   * - total
     - 44,100
     - 91,247
     - 21,940
     - includes 8 placeholder buffers on ``scan_out``, which scan stitching replaces

Flip-flops take 6,398 um\ :sup:`2`, 48% of the cell area at synthesis. A section is 4.8% of the cells, so three sections would still leave about 86,800.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - west, x up to about 100 um
     - ingress pins and registers at mid height, alignment banks in pairs at the north-west and south-west corners, the gather, read-word and queue logic between and around the pair channels, the divide-by-2
   * - centre
     - the loop, with the coefficient macros in facing pairs along the north edge, the state macros along the south edge and the multipliers and adders between them
   * - east
     - packer macro with its pins facing the loop, the clustered ``clk_quarter`` registers, egress pins, the divide-by-4
   * - north band
     - AHB slave and registers, near the coefficient macros they write
   * - south edge
     - scan pins

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Pins
     - Edge
     - Placement
   * - ``clk_core``, ``rst_n``, ``sync``, ``ing_*``
     - west
     - ingress at mid height
   * - ``egr_*``
     - east
     - beside the packer
   * - ``hclk``, ``hresetn``, ``ahb_*``, ``irq``
     - north
     - near the register logic
   * - ``scan_*``
     - south
     - spread along the edge

Every macro has its pins on one vertical edge on M4, so it is placed in R0 or MY with the pin edge facing a channel of logic, never the die edge or another macro's back. A pair shares one channel between its two pin edges. The fakeregfile pins are 96 nm apart, so each channel is wide enough to buffer about 200 nets. Macros are placed by script from queries on the netlist, with halos and placement blockages that keep the channel mouths free. The alignment logic would fill a 60 um west band to 63% before halos, so the floorplan check in CI reports utilization by region as well as for the whole core.

Power
=====

M1 and M2 carry the row rails. M5 and M6 straps form the core grid and cross the macros' M4 supply pins, sparse M7 straps link M6 to M8, and M8 and M9 form the top grid. The block's supply pins are its M9 straps. In the hub those straps meet the bump array, so IR drop is analysed with a feed point every 50 um along each M9 strap. The static drop must stay within 3% of the supply on each rail. It is analysed at TT against the 0.70 V supply, so the limit is 21.0 mV. The drops of the block and of the hub's grid add, and the integration notes give the hub's share.

Each macro is counted at 2 mW, 24 mW for the 12. The kit's macro views carry placeholder clock-pin energy of about 2.9 mW per clock pin at 1.0625 GHz, which would add to the 2 mW, so power and IR are run with copies of the macro views made at run time outside the repository without power tables. The cell power comes from the workload run's activity. Power and IR figures are therefore estimates, and the macro timing, from a typical view only, carries a 10% derate with the 218 ps clock-to-output timed as 240 ps.

Timing budget
=============

LVT is the base flavor for flops and logic, and SLVT is used only where a path needs it and for the clock trees' cells (about 2,000), within 35% of cells. At SS an LVT scan flop (SDFHx1) takes about 84 ps from clock to output and 25 ps of setup.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget at SS
   * - core flop to core flop
     - 941 ps less 28 ps uncertainty, 109 ps of flop overhead and the 5% derate leaves about 730 ps of logic, less local skew
   * - macro read to register
     - 941 ps less 240 ps clock-to-output leaves about 600 ps, so macro outputs are registered before the multipliers
   * - 24 x 18 multiply
     - split after the compression tree over two cycles
   * - ingress pin to ``clk_half`` register
     - 1882 ps less 750 ps outside
   * - ``clk_half`` register to ``clk_core`` register
     - one core period, 941 ps, less the divider offset within the 80 ps skew budget
   * - packer read to egress pin
     - 3765 ps less 1700 ps outside holds the macro read and the egress register in one quarter cycle
   * - AHB
     - 2.5 ns outside on each side of the 5 ns period, so inputs and outputs are registered at the north edge

At RVT a core cycle would leave about 650 ps, and the first multiplier stage would not fit. The core-to-half and half-to-core paths at the west edge are short, so hold at FF is repaired with delay cells on the data side.

Verification
============

A bit-exact reference model follows this specification and the interface document. The testbench, written from them by an author other than the RTL's, checks every egress word and register read against the model.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it covers
   * - ``test=workload``
     - sustained full table, prints ``FIGURE samples_per_cycle``
   * - ``test=swaps``
     - table and coefficient swaps late in a frame and at a target frame, writes while a swap or flip is armed, beats for a stream without slots in idle ingress cycles
   * - ``test=trim_edges``
     - trims 0 and 63, an 8-slot stream beside the longest read run on one bank, a 2-slot stream among single-slot streams, all 64 streams at trim 63 with their reads on one bank (the fullest write queue), then one stream of each pair restarted while both hold parked words, and every stream restarted with 127 parked words in the write queue
   * - ``test=restart_trim``
     - streams removed and restored by swaps, RESTART requests, trims changed in traffic, an old beat captured on the edge that restarts its stream, an underrun in the last pass before a restart, then after a reset streams restarted in two consecutive frames (by two requests, or by a swap that gives them slots and a request), with a word of the middle numbering stored before the second restart
   * - ``test=overload``
     - loop overload on every stream with full-range coefficients, every sticky bit read and cleared, then RESTART rounds that leave out one slot at a time, then stream 0 on a zero row with its OVERLOAD bit set through a clear of OVERLOAD1 and cleared by bit 0 of OVERLOAD0
   * - ``test=resets``
     - each reset alone in mid-traffic and at its minimum length, an access in the first cycle after each reset, a bus reset during a swap check
   * - ``test=sync_traffic``
     - sync in mid-traffic with requests armed, and a sync four edges after a word's last pass, whose word must not reach the egress
   * - ``test=egress_burst``
     - 56 single-slot streams completing together beside an 8-slot stream
   * - ``test=latency``
     - 20 resets with sync at random offsets, prints ``FIGURE latency_spread_cycles`` and checks the latency against the egress timing
   * - ``test=ahb_errors``
     - refused requests, bad sizes and addresses, accesses while the core is in reset, writes to the flag-clear registers, then after a reset three 8-slot streams held back until 64, 65 and 112 words are missing: the first recovers, the other two stay behind with UNDERRUN set until a restart
   * - ``test=sync_phase``
     - a sync captured on each of the first four core edges after the core reset's release, from each divider phase, with the egress on E0+8+4k edges and the first word on I+144
   * - ``test=full_tables``
     - two full tables on which K = 8 underran (a 4-slot and a 5-slot stream behind many larger streams), after a swap and after a sync, then two pairs of full tables swapped 68 frames after their streams started, with most streams running on and some changing slot count, with no UNDERRUN bit set from 12 frames after each swap (an order by slot count sets it for streams 63 and 59, and the generator checks that it does)
