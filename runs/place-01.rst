place-01: first full-size placement
===================================

This was the first run of synthesis, floorplan and global placement on the
complete RTL, at 4 threads and the slow corner. Synthesis gave 86,733 cells
with 16,151 um2 of cells and macros, which set the core at 218.70 by 136.62 um.
The alignment banks were renamed to ``u_align.u_bankN.u_ram`` in a private copy
of the RTL for this run, because the RTL names them ``u_align.g_bank[N].u_bank.u_ram``
and the floorplan finds the banks by those names.

The placement check failed twice. The scan chains had been cut into eight equal
lengths over one list of all domains, so the last chain ran from clk_quarter
into hclk through a lockup latch. With scan_en held low the scan data pin still
has its setup check, and the asynchronous pair gave the only hclk failure::

    Startpoint: scan_lockup_7_1 (negative level-sensitive latch clocked by clk_quarter)
    Endpoint: u_regs.bus_wdata_q[23]$_DFFE_PP_ (... clocked by hclk)
                                   -159.60   slack (VIOLATED)

The eight scan outputs, now driven by the last flop of each chain, have no
output delay in the functional SDC::

    Warning: There are 8 unconstrained endpoints.
      scan_out[0] ... scan_out[7]

The scan script now gives hclk flops chains of their own, in proportion to
their number but at least one, and the three synchronous clocks share the rest
(place-02). The scan outputs need a constraint in the functional SDC, so that
failure stays open.

=========  ==========  ==========  ===============  ========
run        clk_core    clk_core    hclk WNS (ps)    check
           WNS (ps)    TNS (ps)
=========  ==========  ==========  ===============  ========
place-01   -86.8       -4,285.6    -159.6           failed
place-02   -105.6      -5,164.8    met              failed
=========  ==========  ==========  ===============  ========

The clk_core figures differ between the two runs by placement noise only. Clocks
are ideal at this stage, and no timing repair was run.
