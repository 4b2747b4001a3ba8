place-16: 97-entry alignment write queue
========================================

This run took the working-tree RTL of 00:36, in which the alignment write
queue grows from 24 to 97 entries and ALIGN_MIN_DELAY from 4 to 8. In that RTL
the new input ``stream_active`` of sdm_align is not yet connected in
agadez_sdm, and synthesis warned::

    Warning: Wire agadez_sdm.\u_align.stream_active [63] is used but has no driver.

Synthesis ties undriven wires to 0, so the queue's entries can never be
written, and each entry's clock gate was left with its enable on a tie cell::

    ENA <- net10 u_align.u_write_queue.g_entry\[11\].u_gate.u_cell_11 TIELOx1_ASAP7_75t_L

OpenSTA then sees no clock on the entries' registers, and the placement check
failed on the scan data pins that they drive::

    Warning: There are 7465 unconstrained endpoints.
      u_align.delay_data_q[1][0]$_DFF_P_/SI
    check: FAIL check_setup reports unconstrained or unclocked logic

The failure is the RTL's and needs no change to the flow. The run still shows
the size of the new queue, which matters for the floorplan:

==========================  ======================  ======================
figure                      place-12                place-16
==========================  ======================  ======================
synthesized cells           74,297                  91,560
cells and macros (um2)      15,065.9                17,930.5
scan flops                  15,751                  21,714
core utilization            54.3 %                  65.5 %
west, loop, east            56.1, 56.4, 42.3 %      67.9, 63.5, 64.4 %
clk_core WNS, TNS (ps)      -47.0, -622.8           -69.5, -700.5
overflowed tiles (GPL)      0.09 %                  0.44 %
global placement step       144 s                   309 s
``make place``              6 min 10 s              9 min 27 s
==========================  ======================  ======================

The core is sized for 54 % at the first synthesis, and the floorplan check
holds it to 48 to 60 %. At 17,930 um2 the core must grow to about 231 by 144 um
to return to 54 %, which moves the M9 straps and so the feed points that
sign-off's power configuration lists. That was not done here, because the RTL
is still changing. The CI path is close to its 10 minutes at this size.
Detailed placement and placement repair were not run.
