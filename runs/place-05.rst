place-05: gated scan outputs and equal chains
=============================================

After place-02 the last flop of each chain drove its scan output directly, so
scan_out had no clock in the functional mode and the placement check failed
with the project's SDC::

    Warning: There are 8 unconstrained endpoints.
      scan_out[0]
      ...
      scan_out[7]

The scan script now drives each scan output through an AND2x2_ASAP7_75t_L
(``scan_out_gate_N``) whose other input is scan_mode. The functional SDC holds
scan_mode at 0, so every scan output is a constant there and needs no output
delay. Shift mode holds scan_mode at 1 and sees the chain. With this change
place-04 passed its own checks on constraints/func.sdc as committed.

place-04 still had the chains of place-02, with the 90 hclk flops on a chain of
their own, and the floorplan and scan check failed on their lengths::

    check_floorplan: FAIL scan: ... chains are unbalanced: 2222 2222 2222 2222 2222 2222 2216 90

The domains are now put in sequence (clk_half, clk_core, clk_quarter and hclk
last) and the list is cut into eight equal chains, so only chain 7 passes into
hclk. Its lockup latch is followed by a second AND with scan_mode
(``scan_lockup_7_1_gate``). In the functional mode the scan data path from
clk_quarter into hclk is then a constant and has no setup check, which was the
hclk failure of place-01. Shift mode keeps the latch.

The floorplan now finds the alignment banks by master and name pattern. Both
runs used the working-tree RTL, whose generate names
(``u_align.g_bank[N].u_bank.u_ram``) were placed without a private copy::

    floorplan: u_align.g_bank\[0\].u_bank.u_ram fakeram_256x64       MY at (2.160, 95.040)

The RTL had changed since detail-03, and synthesis gave 72,699 cells with
15,285.5 um2 of cells and macros, against 86,391 cells before.

=========  ===========================  ==========  ===========  =========  ==========  =================
run        chains (flops)               clk_core    clk_core     failing    make place  floorplan and
                                        WNS (ps)    TNS (ps)     endpoints  check       scan check
=========  ===========================  ==========  ===========  =========  ==========  =================
place-04   7 x 2,222 (one 2,216) + 90   -141.2      -10,645.4    255        passed      failed
place-05   7 x 1,955 + 1,953            -132.2      -5,233.3     216        passed      see below
=========  ===========================  ==========  ===========  =========  ==========  =================

Clocks are ideal and no repair ran, so the difference between the two runs
comes from placement alone. clk_half, clk_quarter and hclk met setup, and the
worst hold slack of place-05 was 22.5 ps. ``make place`` took 6 min 34 s from
an empty build folder (synthesis 125 s, floorplan 66 s, global placement and
checks 203 s). place-05 reused the synthesis and took 4 min 29 s.

The floorplan and scan check in CI follows only buffers between chain cells, so
it stops at the new AND gates. With the AND gates named ``scan_*gate*`` also
followed from their A pin, it passes every item on place-05::

    check_floorplan: PASS scan: 8 chains of 1955, 1955, 1955, 1955, 1955, 1955, 1955, 1953 flops

The early sign-off now fails only on the pending row that waited for this
change::

    fail pending/output_delay/func: nothing fails under the pending row
      early/agadez_sdm:constrained:output_delay/func: remove the row

Shift-mode timing of the new gates, and a flush of the chains, were not run.
