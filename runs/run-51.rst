run-51: the leaf balance and the root mux's move, laid out
==========================================================

Run-51 is ``make signoff THREADS=8`` on a clean clone of 9a29b99, which holds
the RTL of f3165d9, the leaf balance as the tree stage's last session and the
core root mux beside the root. It finished in 14,083 s and ended in an error,
because two own scripts fail. Its build folder was lost with the machine
before its records were committed, so the figures below are the ones read
from its logs and reports in the session that ran it; its signoff.csv and
its path reports are not kept.

Stages
------

::

  synthesis                105,424 cells
  tree stage               1,167 s; hold buffers 4,009 (SS) + 968 (FF func) + 5,939 (FF shift);
                           balance 212 buffers, clk_core 339.2-464.4 ps -> 404.4-467.2 ps
                           at SS on the balance's global-route wires
  global route             no overflow, 41.06 %, 1,405,669 um; repair from -185.0 ps on
                           1,681 endpoints to -23.3 ps on 31 at SS; 127 hold buffers; 1,521 s
  detailed route           55,119 / 10,534 / 9,159 / 344 / 34 / 5 / 5 / 0 violations,
                           4,773 s, peak 42.2 GB
  ECO round and final      1,443 s

Sign-off's slack check before the ECO
-------------------------------------

::

  setup func SS     -175.3 ps on 494 endpoints
  hold func FF      -25.1 ps
  hold shift FF     -35.3 ps

The worst setup path runs from ``port_select`` through its fanout into bank
0's ``wd_in``. The launching register's leaf, which took four balance
buffers, comes 49 ps after the bank's clock pin: the macro taps were left
out of the balance, so the banks kept their early clock. The select's fanout
has weak buffers with 220 to 355 ps of slew, which the global route's
estimate read about 150 ps short.

The swap ECO's own sessions on sign-off's SPEF ended at -67.2 ps of setup at
SS, -10.3 ps of hold at FF in func and -20.3 ps in shift, with 34 nets over
the slew limit at SS.

Sign-off (signoff-51)
---------------------

The sign-off run of the same ``make signoff`` after the swap ECO, with
``--record``::

  SIGNOFF OPEN agadez_sdm (not signed off): 24 passed; open: slack, clocks, electrical, rebuilt
  setup func SS        -67.2 ps on 78 endpoints, s3_stream_q into port_select
  hold func FF         -10.3 ps on 34 endpoints, a scan hop into the read word file
  hold shift TT        -8.6 ps
  hold shift FF        -20.2 ps on 73 endpoints, the packer's sent_q into sent_seen_q
  output hold shift FF -22.5 ps at ahb_hrdata
  clock slew TT        98.3 ps on 1,469 of 27,271 register clock pins
  signal slew SS       98 pins over Liberty's limit, worst 0.845 ns at a gate clone's scan enable
  rebuilt              views/ held run-43's views

RTL match, equivalence, gate-level simulation, DRC, LVS, routing, bench,
coverage, mutants, power and IR passed, so the RTL of f3165d9 passed its
checks on this layout.

Own scripts
-----------

The clock-target script on the final database and sign-off's SPEF::

  target                       SS       FF       limit
  clk_core insertion           429.7    301.5    350
  clk_core skew                 78.3     62.4     80
  clk_half insertion           446.4    309.4    420
  clk_quarter insertion        390.3      -      420
  core to half crossing         84.6     66.5     80
  core to quarter crossing      23.3      -       80

(The FF column gives the figures read; every FF target passed.) The
floorplan check failed on the west region's utilization, 70.7 % against
70 % (run-47: 69.5 %). The abstract check (19 items), the scan-shift
script, the four-state check and the SLVT share passed.
