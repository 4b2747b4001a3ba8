trial-44: the divider hold, the shift hold repair and the lateness bound
========================================================================

Three defects were mended ahead of the release run run-44: a sync on the
first or second core edge after the core reset's release left the divided
clocks one core edge out of phase, passes underran on some full tables
because the minimum delay K = 8 did not cover the ingress schedule, and the
hold repairs in shift left every register behind a clock gate untimed. This
record holds the trials that decided the mends. The flow trial ran
``make BUILD=... THREADS=8`` up to the clock-tree database on the working
tree with the new clock control and the previous alignment (K = 8, 97-word
queue).

Divided clocks after a sync near the reset
------------------------------------------

The testbench's new ``sync_phase`` run gives a sync captured on R2+1 to R2+4
from each of the four divider phases at the release of ``rst_n``. On the
RTL before the mend (1a68383) it failed: the egress moved on E0+9+4k after
a sync on R2+1 (phases 1 to 3) and on R2+2 (all phases), on E0+11+4k after
a sync on R2+1 from phase 0, and the first word came on I+145 or I+143
instead of I+144. A sync on R2+3 or later passed. The park, which runs on
the three core edges after the release, took precedence over the hold count
that ``sdm_clocks`` loaded on E0+1 from the dividers' phase.

The dividers now hold against a phase counter loaded on E0+1, and the hold
compares that counter with a copy of the dividers beside it, so a park that
is still running on E0+1 or E0+2 is made up by holds. An exhaustive model of
the control (every divider and copy state at power-up, four release phases,
a sync on R2+1 to R2+7) gave both divided clocks rising on E0+8+4k with no
``clk_quarter`` level shorter than two core cycles, and ``sync_phase``
passes on the new RTL.

The first placement of the new control stopped in the detailed placement's
repair::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clocks.u_divider.half_q$_SDFFE_PP0N_/D' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net _025779_

The divider flop is held at its root mux in the west band, and its
next-state gate (an AOI21) had stayed at (138.4, 106.7) um beside the new
phase logic, 160 um away. The placement script now moves the flop's
next-state gate with the flop, and the trial then passed the placement
repair and the placement checks.

Registers behind clock gates in shift
-------------------------------------

A probe on the trial's clock-tree database (``4_1_scan_order``, shift
constraints at FF, the kit's views) ran the new check, first as the hold
repair stood and then with the gates opened::

  probe shift, scan_en held: 7766 register clock pins with a clock arrival, 14189 without
  probe shift, scan_en held: no clock at u_align.g_trim[0].row_q[0]$_DFF_P_/CLK
  probe: check failed as expected: probe shift, scan_en held: 14189 register clock pins have no clock arrival
  shift: scan_en freed at the clock gates and held at 1 on 21928 register scan enables
  probe shift, gates open: 21955 register clock pins with a clock arrival, 0 without
  worst slack min -32.9

With ``scan_en`` held at 1 by case analysis the kit's ICGx5 views pass no
clock, so 14,189 registers had no arrival and ``report_checks`` found no
path into their scan inputs. The sessions that time shift now free
``scan_en`` at the gates and hold each register's SE at 1, and every
session that times a mode stops when a register clock pin has no arrival.

On the trial, the FF shift repair with the gates open found -105.4 ps and
4,108 endpoints under its 10 ps margin, and placed 4,240 buffers, beside 2,019 in the tree's own repair at SS and 621 at FF in
func. The scan inputs behind gates
were mostly 0 to 20 ps from a miss at FF on placement wires (3,763 of them
between 0 and 10 ps, against 125 of the registers outside the gates). At SS
in shift no repair was needed (worst +25.6 ps).

Lateness of the ingress schedule
--------------------------------

The specification now bounds the lateness for every slot count by proof
(section Alignment): 127 cycles for any stream, and at most H - 4 passes of
its own for a stream that H streams outrank. Together they need K = 12.
Before the proof, an exact model of the bound was tried with the OR-Tools
CP-SAT solver (a pseudo-Boolean model of one 128-edge busy stretch over a
free table, written outside the repository). It showed that an 8-slot
stream waits for at most one pass of its own, and that a 7-slot stream can
wait for four, but within 5 to 25 minutes it decided none of the cases that
set K (7 slots waiting for 6, 5 and 6 slots waiting for 8), so no figure
here rests on it.

At K = 12 a stream at trim 63 parks up to two words, and the write queue
grows from 97 to 161 words. Synthesis of the flat netlist went from 91,857
cells (18,082 um2) to 105,556 cells (20,617 um2), and the clock tree's taps
from 1,689 to about 2,140, which three levels of leaves of 28 taps cannot
hold, so the leaves now take up to 36.

What was not run
----------------

The flow trial stopped at the clock tree. Its timing and hold figures are
on placement wires at K = 8. The solver's model was not kept.
