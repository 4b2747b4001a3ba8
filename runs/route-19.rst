route-19: detailed routing of grt-19, stopped unfinished
========================================================

``make detail-route`` at 8 threads took grt-19's database (109,941 cells,
60.5 % utilization, no global-route overflow) into the detailed router. Pin
access took about 15 minutes. The first pass took 51 minutes, peaked at
37 GB and left 49,997 violations, most of them on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0    850      0    552      0
    EOL                  0      0   2286      0    669      0    488      0     50
    Metal Spacing      403      0   1306      0   3602      0   1752      0    475
    Recheck             44      0   5974      0   4039      0   1122      0    224
    Short                0      1   4757    242   1696     71   1369     55    257
    eolKeepOut           0      0  12033      0   2349      0   2562      0    252

The second pass took about 80 minutes and left 10,367, and the third took
about 65 minutes and left 8,653. The run was stopped in the fourth pass, so
it gave no routed database. Convergence after the second pass is slow, which
points at crowding rather than at a few hard spots. Detailed routing of this size needs about three hours at 8
threads, and the 13,312 hold buffers that the clock skew cost (the cells
grew from 91,974 to 109,941) are most of what crowds M2. The next routing
run should follow a tree with less skew, so that fewer hold buffers are
needed.
