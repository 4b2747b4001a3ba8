route-22: detailed routing of grt-22, unfinished at landing
===========================================================

``make detail-route`` at 8 threads on grt-22 (102,986 cells, no global-route
overflow), started 12:05. Pin access took 4 minutes (route-19: 7). The first
pass took 45 minutes (route-19: 51), peaked at 36 GB and left 44,306
violations (route-19: 49,997)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    862      0    698      0
    EOL                  0   1610      0    418      0    471      0     75
    Metal Spacing      471    976      0   2922      0   1963      0    739
    Recheck             38   5831      0   4002      0   1446      0    382
    Short                0   2745    130   1180     48   1407    106    521
    eolKeepOut           0   9927      0   1530      0   2525      0    417

Wire after the first pass: 846 mm, 149 mm of it on M2 and 270 mm on M3.

Seven thousand fewer cells and less global wire on M2 cut the first pass's
violations by only 11 %, and M2's end-of-line keep-outs, shorts and rechecks
still lead. These sit at the cells' pin accesses rather than in global
congestion, so the next step is the density of pins: a lower placement
density in the alignment region, where the write queue's flops and their
hold buffers are packed, or a larger core. At route-19's pace the route needs
about three more hours, so it cannot finish in this session; the run is left
going and ends with the session.
