=============
Design review
=============

Each finding below is a case that fails in the plan, worked through from the requirements and the plan alone, and each was fixed in the plan before design work. DR-01 to DR-11 were found first. DR-12 to DR-16 were found in the revised plan, and each of those cases held once its fix was in. The last column names the testbench run (``+test=NAME``) or the check that covers the finding, and the README says which of those pass today. DR-17 and DR-18 were found while the specification and the reference model were written.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - At trim 63 the 16-word ring overruns. If the minimum delay includes the longest write-queue wait, word w+16 of an 8-slot stream is written up to 57 cycles before word w is read. A 2-slot stream among single-slot streams loses a word the same way.
     - high
     - A queued word is forwarded to a read, so the queue wait leaves the minimum delay. A completed word whose ring entry is unread parks in the queue without error. The specification derives K = 8, a queue of 97 words and one parked word per stream at trim 63.
     - ``test=trim_edges``
   * - DR-02
     - A swap can land one frame apart in the block and in the channelizer, because each takes the first frame boundary after its own bus access. Moving stream 3 from 1 to 8 slots then drifts its samples by 7.
     - high
     - A frame counter cleared by sync, and a swap request that names a target frame, which the channelizer also gets.
     - ``test=swaps``
   * - DR-03
     - Sync restarts the slot counter at an arbitrary point, so a stream can return within 8 slots. Stream 5 in slots 5 and 60 with a sync just after slot 61 reads its state on the edge where slot 60 writes it.
     - high
     - Sync restarts the datapath. Passes in flight are discarded, every stream's next pass takes zero states, pointers and nibble counters restart, and armed requests are dropped.
     - ``test=sync_traffic``, ``test=latency``
   * - DR-04
     - Only sync resets the dividers. After power-up the divider flops stay unknown, the divided clocks never toggle and their domains never leave reset.
     - medium
     - The core reset loads phase 0 into the dividers, which run while the divided domains are still in reset. A sync must follow every release of ``rst_n``.
     - four-state reset simulation (Icarus), ``test=resets``
   * - DR-05
     - A coefficient write can land in a set whose flip is armed, so the set goes live holding words of two designs. Shadow table writes race a swap the same way.
     - medium
     - Such writes are refused while the request is armed. The plan first made them wait with HREADYOUT low, which DR-12 replaced with an immediate ERROR.
     - ``test=swaps``, ``test=ahb_errors``
   * - DR-06
     - A table refused at the frame boundary still lets a flip through. Stream 5 moves from 1 to 2 slots with coefficients for the new rate, the table is refused, and the stream runs new coefficients at the old rate.
     - medium
     - The spacing check runs when the request is written. A bad table gets an ERROR and arms nothing, so an armed swap always takes effect.
     - ``test=swaps``
   * - DR-07
     - In shift every root mux took ``scan_clk``, which removes the divider delay that the func trees are balanced against (about 91 ps at FF in the west, up to 196 ps in the east). Half-to-core and quarter-to-core paths then fail hold in shift.
     - high
     - In shift each divided root passes its divider's clock input. Hold is repaired in both modes, the ``hclk`` crossings included.
     - sign-off timing in mode ``shift`` at FF, scan shift simulation
   * - DR-08
     - The divider's clock-to-output and root mux (about 133 ps at SS in RVT) exceed the 80 ps skew budget, and with stock clock wires ``clk_quarter`` reaches about 449 ps against 420.
     - medium
     - SLVT divider flops and divided root muxes, the east trunk on M7 with the divide-by-4 on its last repeater, and a budget per clock segment.
     - skew and insertion delay script after clock tree synthesis, sign-off clocks
   * - DR-09
     - The cycle budget assumed 50 ps clock-to-output and 20 ps setup. The kit's SDFHx1 at SS takes 88 to 112 ps and 33 ps in RVT, and the first multiplier stage misses by about 45 ps.
     - medium
     - The budget is taken from the kit. LVT is the base flavor, and SLVT is used only where a path needs it, within 35% of cells.
     - placed timing at SS on the trial netlist, SLVT share script
   * - DR-10
     - A 60 um west band cannot hold the alignment logic at 54%. About 2,850 um\ :sup:`2` of cells in 4,529 um\ :sup:`2` free before halos is 63%, and the gap between the bank pairs holds less than the register files.
     - medium
     - The west region grows and the files spread around the pair channels. The floorplan check reports utilization by region.
     - floorplan check in CI
   * - DR-11
     - The kit's macro views draw about 56.6 mW for the 12 macros, 2.4 times the 24 mW planned, and the 2 mW per macro would be added on top.
     - medium
     - Power and IR count each macro at 2 mW, using run-time copies of the macro views without power tables, and the figures are marked as estimates.
     - sign-off power and IR
   * - DR-12
     - A swap armed for a past frame, or one too far ahead, never took effect, and a shadow write behind it held the bus with HREADYOUT low until that frame, which could be never.
     - high
     - A request is accepted only for a target 1 to 32767 frames ahead. Writes to an armed table or set get an immediate ERROR, so the bus never waits for a frame.
     - ``test=ahb_errors``, ``test=swaps``
   * - DR-13
     - At the east edge ``clk_quarter`` added up to 40 + 200 + 80 + 120 = 440 ps against 420, and sat 120 ps behind the core leaves at 320 ps against 80.
     - medium
     - The local ``clk_quarter`` tree is budgeted at 60 ps, with the egress and packer read registers clustered at the packer, giving 380 ps and 60 ps.
     - skew and insertion delay script after clock tree synthesis, sign-off clocks
   * - DR-14
     - A stream removed by one swap and restored by a later one resumed with old samples in its ring and a packer word that mixed outputs from before and after.
     - medium
     - A stream that a swap gives slots restarts at the target frame, with its samples, queued words and partial packer word discarded and its first pass at zero states.
     - ``test=restart_trim``
   * - DR-15
     - At a sync nothing told beats sent under the old numbering from the first new ones, so the ring could start on an old beat and the latency differed between syncs.
     - high
     - A beat is new if the port register captures it at or after the second core edge of the restart frame. Older beats are dropped.
     - ``test=sync_traffic``, ``test=latency``
   * - DR-16
     - A trim changed while its stream ran moved the read pointer in traffic, which skipped or repeated samples.
     - medium
     - A trim takes effect only at the stream's restart (sync, enable or RESTART request). Passes before the first sample take fill samples of 0 without error.
     - ``test=restart_trim``
   * - DR-17
     - The plan's minimum delay of a few samples is too short for the ingress schedule. With the channelizer sending due beats most-slots first, a 2-slot stream among 3-slot streams was found 124 core cycles late, so the odd beat of a word misses the pass that reads the word's first sample.
     - high
     - The minimum delay is 8 samples. Trims of 60 to 63 then park one word per stream, and the write queue holds 97 words.
     - ``test=trim_edges``, ``test=workload``
   * - DR-18
     - With the output fed back into the a states and each b state taking the old a state, the closed loop's state matrix has a determinant of 1 for any coefficients, so no stable noise transfer function exists and the states drift until overload clears them.
     - high
     - The output is fed back into the b states, and both updates are checked for overload. The testbench's coefficients place every closed-loop pole within a radius of 0.92.
     - ``test=overload``, ``test=workload``
