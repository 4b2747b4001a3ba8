# agadez-sdm

agadez-sdm is a bank of 64 time-multiplexed eighth-order bandpass delta-sigma modulators for a distributed-antenna hub. It takes each carrier as real 16-bit IF samples over AXI4-Stream, delays each stream by its own trim, noise-shapes it in one pipelined loop of four resonator sections at 1062.5 MHz, and sends 4-bit outputs packed into 64-bit words to the fronthaul framer. The block `agadez_sdm` is hardened flat in ASAP7 (SS, 0.63 V, 100 C) with 12 SRAM macros, five clocks and two modes (func, shift).

![Routed layout of run-52 after its ECO, written by flow/layout_picture.py from the final stage's GDS](doc/layout_run52.png)

## State

The design is **not signed off**: no `make signoff` from a clean checkout has ended in SIGNOFF PASS with the own scripts passing.

The last finished layout is run-52: `make signoff THREADS=8` in one clean clone, whose flow inputs are those of commit 0bbe828 (runs/run-52.rst). It carries the RTL of f3165d9. Its sign-off (signoff-52, `--record`) ends in SIGNOFF OPEN with 24 checks passed and slack, clocks, electrical and rebuilt open; rebuilt failed only because views/ then held run-43's views. views/ now holds run-52's (make views-commit), and a second sign-off of run-52's build with them and the new pending list (signoff-52b, without `--record`) ends in SIGNOFF OPEN with 26 checks passed, rebuilt and record among them, and slack, clocks and electrical open. What run-52 misses stands in signoff/pending and under Open below.

Against run-43 (20051a3, signoff-43), the last layout before the 161-word write queue, run-52 meets setup at every corner, hold in func at SS and TT, the divided clocks' skews and both crossings, clk_quarter's insertion, and keeps clk_core's skew under run-43's 87.1 ps. It misses hold at FF in func (-9.9 ps on 30 endpoints) and in shift (-10.7 ps at TT, -22.7 ps at FF), the signal slew limit on 28 pins, clk_half's insertion (427.8 ps against 420 ps), and is worse than run-43 on clk_core's insertion (438.0 against 382.0 ps) and clock slew (110.9 against 88.2 ps).

The table gives sign-off's figures (signoff-52) and the own scripts' on the same database and SPEF.

| target | required | run-52 (signoff-52, flow inputs of 0bbe828) | run-43 (signoff-43, 20051a3) |
|---|---|---|---|
| setup, func and shift, SS and FF, with OCV | met | met: func +5.0 ps at SS, +171.4 ps at TT, +242.0 ps at FF; shift +4,339.5 ps at SS | met: func +3.9 ps at SS, +208.5 ps at TT, +280.2 ps at FF; shift +4,316 ps at SS |
| hold | met in both modes at SS and FF | func +12.7 ps SS, +7.4 ps TT, -9.9 ps FF on 30 endpoints (the alignment's `w1_data_q` into write-queue entries' data); shift +2.4 ps SS, -10.7 ps TT on 16, -22.7 ps FF on 61 (the packer's `sent_q` into `sent_seen_q`); no removal or output-hold miss | func +17.0 ps SS, +9.6 ps TT, +1.3 ps FF; shift -33.7 ps SS, -30.0 ps TT, -33.1 ps FF on 5 endpoints, all from the scan_in ports |
| clock slew | 60 ps | 110.9 ps at TT on 1,521 of 27,271 register clock pins (write-queue clones) | 88.2 ps at TT on 79 of 21,943 pins |
| signal slew and capacitance | within Liberty's limits | slew over on 28 pins at SS, 17 at TT and 15 at FF, worst 0.429 ns (a write-queue clone's scan enable); capacitance met | met |
| routing, DRC and LVS | clean | clean: router 0 violations, sign-off's routing check, the kit's deck and LVS none | clean |
| insertion delay | 350 ps clk_core, 420 ps divided | clk_core 438.0 ps SS, 306.2 ps FF; clk_half 427.8 / 289.8 ps; clk_quarter 386.1 / 259.2 ps | clk_core 382.0 / 275.4 ps; clk_half 378.4 / 252.2 ps; clk_quarter 374.2 / 244.2 ps |
| skew within each domain | 80 ps | clk_core 82.2 ps SS, 68.9 ps FF; clk_half 32.7 / 28.7 ps; clk_quarter 17.5 / 18.1 ps | clk_core 87.1 / 78.7 ps; clk_half 22.0 / 20.1 ps; clk_quarter 16.7 / 12.2 ps |
| skew at the crossing registers | 80 ps | core to half 70.8 ps SS, 50.1 ps FF; core to quarter 24.8 / 22.5 ps | core to half 78.2 / 50.4 ps; core to quarter 68.2 / 41.7 ps |
| hold buffers | (recorded) | 11,051 (4,009 after the tree at SS, 968 at FF in func, 5,955 at FF in shift, 119 at global route), besides 270 scan-enable buffers | 4,346 |
| SLVT share | at most 35 % of cells | 4.19 % of 117,484 cells | 2.85 % of 95,288 cells |
| static IR drop at TT | within 3 % of 0.70 V (21.0 mV) per rail | 2.82 % (19.7 mV) on the worse rail at 56.8 mW (estimate) | 2.72 % (19.0 mV) on the worse rail (estimate) |
| utilization | 48 to 70 % (floorplan check) | 68.1 % routed; west 70.4 % (over), centre 63.9 %, east 62.9 % | 57.1 % routed |
| die area | at most 38,300 um2 | 246.24 by 155.52 um (38,295 um2) | the same |
| modulator loop, state read to write-back | at most 8 core cycles | 7 edges by construction, with an RTL assertion in every bench run | the same |
| latency, and its spread over 20 resets | stated; 0 cycles | 134 core cycles (126.118 ns); 0 cycles | the same |
| samples per core cycle in the full-table workload | at least 1.0 | 1.0 | 1.0 |
| coverage | 90 % of lines and branches | 100 % of lines, 99.7 % of branches | the same |
| mutants | 85 % over all modules, 70 % in control logic | 100 %, 95 % in control logic | the same |
| gate-level simulation, equivalence, RTL match | pass | pass | pass |
| planned size | 96,000 cells at most | over: 105,412 synthesized, 117,484 placed and routed | 91,247 synthesized, 95,288 routed |

Figures that rest on the macros' typical-only views (power, IR drop and the macros' timing) are estimates. The clock figures are the own clock-target script's on sign-off's extracted wires, one corner and mode a session.

Stage times of run-52 at 8 threads: synthesis 137 s, floorplan 58 s, global placement 631 s, detailed placement 114 s, placement repair 145 s, tree and scan order 562 s, hold repair and balance 667 s, global route 1,635 s, detailed route 5,842 s (peak 43.6 GB), final stage 385 s, the swap ECO with its final stage 2,030 s, sign-off's SPEF and the hand-off views about 2,300 s, sign-off about 2,800 s. Worst paths per mode, corner and check: runs/run-52-paths.txt (scripts/worst_paths.py).

## Closed and open

Closed:

- The specification, interface and design review documents, with the schedule's lateness bounded by proof (64 core cycles, reached in the bench run `overload`) and the minimum delay (12 samples), parked words (two per stream at trim 63) and write-queue depth (161 words) derived from it, reset lengths, restart rules and register map derived, the size per unit at synthesis with the reason for each overrun (runs/size-42.rst), and the clock tree plan with its review (design review DR-19 to DR-27).
- The bit-exact reference model with its own tests, a stress of its ingress schedule (`make stress-schedule`), the case generator and twelve generated cases, among them `sync_phase` (a sync on each of the first four core edges after the core reset's release, from every divider phase), `full_tables` (two full tables that underran at K = 8, and two swaps between full tables that underran under an order by slot count), `trim_edges` (the write queue filled to 159 of 161 words by the generator's count, then restarts of streams that hold parked words), `restart_trim` (restarts in two consecutive frames), `ahb_errors` (streams held back until 64, 65 and 112 words are missing), `sync_traffic` (a sync four edges after a word's last pass: the bench fails if that word reaches the egress) and `overload` (ending with a clear of OVERLOAD1 that must leave stream 0's bit set, then a clear of that bit alone). At a sync the bench holds each stream to the words that can join the egress arbitration by E0+2, as the specification's Sync section gives, and allows at most two of those to be dropped.
- The full-size RTL of every unit at NUM_SECTIONS = 4, with all 12 macros behind wrappers, 105,424 cells in the flow's synthesis and 105,412 in sign-off's (run-52). NUM_SECTIONS stays 4: the four sections took 19.3 % of the 91,247 synthesized cells with the 97-word queue (runs/size-42.rst), so no setting comes near the plan's 44,000, and the overrun lies in the alignment, the scheduler and the packer, whose per-entry and per-stream state is built from flops.
- Constraints for func and shift, the sign-off configuration, and the flow to GDS: a designed floorplan, a power grid up to M9 with feed points every 50 um, eight scan chains with lockup latches, the project's own clock trees (each root driving its branches through a buffer of its own, clock-gate clones by count, leaves and macro taps balanced on a global route), hold repair per corner and mode on placement wires before the balance and again on a global route's wires after it, with the scan-enable slew repair in shift on those wires, a global-route repair on the calibrated signal wire model, a detailed route that runs to no violation, a Vt-swap ECO on the routed database planned on sign-off's own SPEF, and the hand-off views.
- Routing: the detailed route converges (run-52: 54,136 violations to 0 in eight passes, 5,842 s at 8 threads); sign-off's routing check, the kit's DRC deck and LVS found nothing on run-52.
- Setup at every corner in both modes, hold in func at SS and TT, and output hold and removal in both modes (signoff-52); IR drop within 3 % (2.82 %, an estimate); SLVT at 4.19 %; the divided clocks' insertion at FF and skew, and both crossings at SS and FF (own clock-target script).
- Scan: the own scan-shift script passed on run-52's final netlist (8 chains, 27,253 flops); the four-state reset check passed, and the abstract check passed all 19 items on run-52's views.
- Hand-off views (`make views`, run inside `make signoff`): GDS, LEF abstract, func timing models at SS and FF written one corner a session, the netlist, sign-off's SPEF and the hub's SDC of each mode with the port budgets as numbers; `make abstract-check` reads them as the hub would (19 items; seen to fail on a moved pin and an edited arc), and sign-off's rebuilt check holds views/ to the built ones. Integration notes for the hub (doc/integration.rst, with figures from `make port-figures` on run-52), and `make latency` (134 core cycles, 126.118 ns).
- CI: `make check` runs Verilator lint, the model's tests, the schedule stress, sign-off lock, design, bench and coverage, then `make bench`, mutants, the four-state check, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check. Rehearsals on clean clones with an empty HOME passed at 12bd3e1 in 1,395 s and at 14e6de3 (with `make port-figures`) in 1,828 s.

Open (signoff/pending lists sign-off's misses on run-52 and the own scripts' misses):

- The release is not signed off, and release 1.0 is not tagged. signoff-52 is open on slack, clocks and electrical, and the own clock-target and floorplan scripts fail on run-52.
- Hold at FF: -9.9 ps in func on 30 endpoints (the alignment's `w1_data_q` into write-queue entries' data) and, in shift, -10.7 ps at TT on 16 and -22.7 ps at FF on 61 (the packer's `clk_quarter` register `sent_q` into `sent_seen_q`), after the swap ECO (signoff-52; before it -20.9 and -33.9 ps). Run-52's flow repaired hold on placement wires only, before the core tree's leaf balance, which then moves most core registers' clocks later; in shift the divided registers hang on the divider taps, which the balance does not move. The flow now repairs hold again after the balance on a global route's wires (runs/run-53.rst); no layout of it has finished.
- Clocks: clk_core's insertion is 438.0 ps at SS against 350 ps (run-43: 382.0 ps), its skew 82.2 ps against 80 ps, and clk_half's insertion 427.8 ps against 420 ps. The balance raises the early leaves to the latest, whose registers sit behind the write queue's gate clones in the west half, so it does not lower the insertion. Clock slew at TT is 110.9 ps on 1,521 pins behind those clones (run-43: 88.2 ps on 79).
- Signal slew over Liberty's limit on 28 pins at SS, 17 at TT and 15 at FF (signoff-52, worst 0.429 ns at a write-queue clone's scan enable). Run-52's scan-enable repair ran on placement wires, which read these nets short; the flow now runs it on a global route's wires after the balance (runs/run-53.rst), and no layout of it has finished.
- Utilization: the west region is at 70.4 % against the floorplan check's 70 % (own floorplan check on run-52). The planned size of 96,000 cells is exceeded (105,412 synthesized, 117,484 placed). The detailed route peaks at 43.6 GB at 8 threads on a 48 GB machine.
- The hub needs multicycles on the divided-clock ports, which the models cannot carry; the models hold func only and no OCV, and clock-to-output arcs only the maximum delay (doc/integration.rst).
- Weaknesses of the tests: the consecutive restarts of `restart_trim` reach the fault only when the old word sits in a higher queue entry than the new word 0, which the model does not see, so the seed was picked by trial and a later RTL change could stop it reaching the fault; the behind part of `ahb_errors` uses a 53-slot table, not a full one, and on the RTL before f3165d9 it stopped after 37 errors, all of stream 40, so the 65-word case alone was not seen to fail there; the parked-word restarts of `trim_edges` kill the entry-59 mutant only while the new copy lands in a lower entry, and entries 144 to 159 are empty at both restarts; the model may run up to about 3 edges past a request's first edge, and the schedule stress stops on an event that falls there; it passes at its default seeds, and not every other seed has been tried. In RTL simulation the divided clocks rise a delta after clk_core, so a clk_quarter or clk_half register takes the value that a core register takes on the same edge, where on silicon it takes the one before: a probe of `full_tables` saw a word join the egress arbitration on the clk_quarter edge that set its pending flag (t + 15, against the specification's t + 16). The bench's bound at a sync admits that edge. No other crossing from clk_core into a divided domain was probed for it, and the gate-level runs, whose cells have no delay, were not examined for it.
- Weaknesses carried over: the ECO route's DRT-1231 stops with no pre-check; one mutant of sign-off's sample (c1_live stuck at 1, which only adds bank reads in fill passes) survives from the ports, and the bank-read check of `make bench` catches it; placement is sensitive to small RTL changes; the pin placer does not keep bit order along the edges; sign-off's RTL-match check once failed in a run by hand beside another (5,332 s at 6 jobs), whose proof ran at ABC's conflict limit of 100 where the passing runs ran at 3,000; what sets the limit was not traced, so the check can still fail on a loaded machine. `make port-figures` leaves shift to sign-off, since OpenSTA leaves the registers behind the clock gates unclocked there.

## RTL freeze

The RTL is frozen at f3165d9. Each change since the first freeze (5b4335d) has its reason from a failing test or a report, named in its commit, and 7cde340 and 25ed8f1 are proved equivalent to the RTL before them (scripts/equiv_revision.sh). An RTL change needs a reason from a report, a review or a failing test, named in its commit. The die of 246.24 by 155.52 um (38,295 um2) stands at the 38,300 um2 goal; it was sized for 54 % utilization at placement with the 97-word queue, and the 161-word queue takes the placed core to 63 %.

## ECO scripts kept outside the flow

`make final` runs the swap ECO. The route round (`ECO_ROUND=route`: flow/eco_apply.tcl, flow/eco_route.tcl, and the what-if of flow/eco_whatif.tcl with scripts/eco_whatif.py) and the hand lists runs/eco-37-hold.txt and runs/eco-38-swaps.txt (`ECO_HOLD_EXTRA`, `ECO_SWAP_EXTRA`) are not run by `make signoff` or CI. The route round last ran on eco-37 at 55046b5, and the hand lists on eco-38 at 3c26be4 (runs/eco-37.rst, runs/eco-38.rst).

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout, and Python 3. `build/` holds every result and is made anew by make. The design counts as signed off only when one `make signoff` from a clean checkout ends in SIGNOFF PASS from `signoff run signoff/agadez_sdm.toml` and the own scripts pass.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: Verilator lint, the model's tests, the schedule stress, sign-off lock, design, bench and coverage, then `make bench`, mutants, the four-state reset check, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check |
| `make signoff THREADS=8` | the flow to GDS, sign-off's SPEF and the hand-off views, then the whole sign-off and the own scan-shift, four-state, clock-target, SLVT, floorplan and abstract scripts on the layout; from a clean checkout about 5 h at 8 threads (run-52), with the detailed route run to no violation (43.6 GB at its peak, so run nothing large beside it) |
| `make views`, `make views-commit`, `make abstract-check`, `make abstract-check-negative` | the hand-off views from the final database and sign-off's SPEF (`VIEWS_DB`, `VIEWS_SPEF_DIR`), their copy into `views/` for sign-off's rebuilt check, the abstract check, and the check's run on two bad copies, which must fail |
| `make latency` | the testbench's latency run alone, printed in core cycles and ns (`LATENCY_LOG` reads a bench output instead) |
| `make bench` | the twelve testbench runs in Verilator, with their times and figures |
| `make model-test` | the reference model's own tests |
| `make stress-schedule` | random valid tables, swaps, restarts, flips and syncs on the model's ingress schedule, failing on a beat later than 64 core cycles or an underrun (`STRESS_ARGS=--former-order` shows it failing) |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |
| `make lint`, `make rtl-synth-check` | Verilator lint and a generic synthesis of the top |
| `make synth`, `make floorplan`, `make place`, `make detail-place`, `make place-repair`, `make tree`, `make clock-tree`, `make global-route`, `make detail-route`, `make final` | the flow by stage, each saving a database under `build/flow/`; `make tree` builds the clock trees and orders the chains, and `make clock-tree` then repairs hold on placement wires, balances the core tree's leaves and macro taps, and repairs hold, and slew and capacitance in shift, on a global route's wires |
| `make final` | the final stage on the routed database, then one ECO round in place: sign-off's slack check on it, sessions of one corner and mode each on sign-off's SPEF that move hold-critical cells to RVT and setup-critical cells and weak drivers to SLVT (flow/eco_vt.tcl), then with `ECO_ROUND=swap` (the default) the swaps alone (flow/eco_swap.tcl), or with `ECO_ROUND=route` one session that makes the swaps, buffers the hold endpoints still short, splits nets still over the slew limit and gives slow clock nets a second driver (flow/eco_apply.tcl) and a detailed route of the changed nets among the wires that stay (flow/eco_route.tcl, three to four hours at 12 threads); and the final stage again |
| `make eco-plan`, `make eco-apply`, `make eco-route`, `make eco-swap`, `make final-stage` | the ECO in place by step (give `ECO_INPUT`, `ECO_TIMING`, `ECO_LISTS` to run it on another routed database), the plan's Vt swaps alone, and the final stage alone |
| `make macro-views` | copies of the macros' Liberty views without their placeholder power tables, for sign-off's power and IR checks (every sign-off target makes them) |
| `make scan-shift`, `make four-state`, `make clock-targets`, `make slvt-share`, `make layout-floorplan` | the own checks on their own (give `SCAN_NETLIST` or `CLOCK_DB`) |
| `make port-figures` | the integration notes' port figures at SS, TT and FF in func (give `CLOCK_DB` and `FIGURES_SPEF_DIR`) |
| `scripts/equiv_revision.sh COMMIT MODULE DIR [NET ...]` | proves one RTL module of the working tree equivalent to itself at an earlier commit, with the named nets left unmatched (Yosys equiv_simple and equiv_status); used for RTL changes made for timing |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioral models of the three SRAM macros |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the testbench, the case generator and the generated cases |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | flow settings and the Tcl for floorplan, power grid, scan, scan order on the tree, the clock gates' clones and the clock trees, hold repair, global-route layers, ECO and checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the floorplan and scan check, scan shift, four-state, clock-target, SLVT, port-figure, latency, hand-off view, abstract-check and revision-equivalence scripts |
| `views/` | the LEF abstract and the SS and FF timing models, written by `make views` from run-52 |
| `doc/` | specification, interface, design review, integration notes for the hub |
| `runs/` | the table of runs and a record of each run that decided something |
