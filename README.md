# agadez-sdm

agadez-sdm is a bank of 64 time-multiplexed eighth-order bandpass delta-sigma modulators for a distributed-antenna hub. It takes each carrier as real 16-bit IF samples over AXI4-Stream, delays each stream by its own trim, noise-shapes it in one pipelined loop of four resonator sections at 1062.5 MHz, and sends 4-bit outputs packed into 64-bit words to the fronthaul framer. The block `agadez_sdm` is hardened flat in ASAP7 (SS, 0.63 V, 100 C) with 12 SRAM macros, five clocks and two modes (func, shift).

![Routed layout of run-53 after its ECO, written by flow/layout_picture.py from the final stage's GDS](doc/layout_run53.png)

## State

The design is **not signed off**: no `make signoff` from a clean checkout has ended in SIGNOFF PASS with the own scripts passing.

The last finished layout is run-53: `make signoff THREADS=8` in one clean clone whose flow inputs are those of commit 7d70d27, with the RTL of f3165d9 (runs/run-53.rst). Its tree stage's hold sessions and balance ran at 4 threads. Its sign-off (signoff-53, `--record`) ends in SIGNOFF FAIL with 24 checks passed, rebuilt failed and slack, clocks and electrical open. Rebuilt failed because views/ still held run-52's timing models when the check read them. With run-53's views in views/, `signoff run --only rebuilt` on the same build (signoff-53b) passes 3 of 3. The full sign-off was not run again.

Run-53 repairs hold again after the core tree's balance, on a global route's wires, and meets hold at every corner in both modes. It pays for it in setup, signal slew, clock insertion and west utilization. Setup at SS is missed by 87.3 ps (run-52 met it), signal slew is over on 101 pins (run-52: 28), clk_core's insertion is 468.4 ps and clk_half's 514.1 ps (run-52: 438.0 and 427.8 ps), the core-to-half crossing is 119.0 ps (run-52: 70.8 ps), and the west region is at 72.8 % (run-52: 70.4 %). Run-53 therefore does not meet what run-43 met, and it is worse than run-52 on setup, signal slew, the three clocks' insertion, the core-to-half crossing and the west region's utilization. What it misses stands in signoff/pending and under Open below.

The table gives sign-off's figures (signoff-53) and the own scripts' on the same database and SPEF.

| target | required | run-53 (signoff-53, flow inputs of 7d70d27) | run-52 (signoff-52, 0bbe828) | run-43 (signoff-43, 20051a3) |
|---|---|---|---|---|
| setup, func and shift, SS and FF, with OCV | met | func -87.3 ps at SS on 114 endpoints (the alignment's `s3_word_q` into a write-queue clone's enable), +84.1 ps at TT, +172.7 ps at FF; shift +4,328.7 ps at SS | met: func +5.0 ps at SS | met: func +3.9 ps at SS |
| hold | met in both modes at SS and FF | met: func +15.8 ps SS, +7.4 ps TT, +1.3 ps FF; shift +8.5 ps SS, +7.4 ps TT, +1.3 ps FF; output hold and removal met | func -9.9 ps FF on 30 endpoints; shift -10.7 ps TT, -22.7 ps FF on 61 | func +1.3 ps FF; shift -33.1 ps FF on 5 (scan_in) |
| clock slew | 60 ps | 109.5 ps at TT on 1,495 of 27,271 register clock pins (write-queue clones) | 110.9 ps on 1,521 pins | 88.2 ps on 79 pins |
| signal slew and capacitance | within Liberty's limits | slew over on 101 pins at SS, 85 at TT and 76 at FF, worst 0.674 ns (a buffer of the write queue's `port_select` fanout); capacitance met | slew over on 28 pins at SS, worst 0.429 ns | met |
| routing, DRC and LVS | clean | clean: router 0 violations, sign-off's routing check, the kit's deck and LVS none | clean | clean |
| insertion delay | 350 ps clk_core, 420 ps divided | clk_core 468.4 ps SS, 347.9 ps FF; clk_half 514.1 / 354.3 ps; clk_quarter 421.8 / 289.7 ps | clk_core 438.0 / 306.2; clk_half 427.8 / 289.8; clk_quarter 386.1 / 259.2 | clk_core 382.0 / 275.4; clk_half 378.4 / 252.2; clk_quarter 374.2 / 244.2 |
| skew within each domain | 80 ps | clk_core 81.3 ps SS, 81.6 ps FF; clk_half 51.3 / 47.0 ps; clk_quarter 15.2 / 14.4 ps | clk_core 82.2 / 68.9; clk_half 32.7 / 28.7; clk_quarter 17.5 / 18.1 | clk_core 87.1 / 78.7; clk_half 22.0 / 20.1; clk_quarter 16.7 / 12.2 |
| skew at the crossing registers | 80 ps | core to half 119.0 ps SS, 80.2 ps FF; core to quarter 23.8 / 17.3 ps | core to half 70.8 / 50.1; core to quarter 24.8 / 22.5 | core to half 78.2 / 50.4; core to quarter 68.2 / 41.7 |
| hold buffers | (recorded) | 13,817 (4,009 after the tree at SS; on placement wires 968 at FF in func and 5,955 at FF in shift; after the balance on a global route 1,906 at FF in func, 969 at FF in shift and 2 at SS in shift; 8 at global route), besides 875 slew buffers in shift | 11,051 | 4,346 |
| SLVT share | at most 35 % of cells | 5.04 % of 120,887 cells | 4.19 % of 117,484 | 2.85 % of 95,288 |
| static IR drop at TT | within 3 % of 0.70 V (21.0 mV) per rail | 2.81 % (19.7 mV) on the worse rail at 56.9 mW (estimate) | 2.82 % at 56.8 mW (estimate) | 2.72 % (estimate) |
| utilization | 48 to 70 % (floorplan check) | 69.0 % routed; west 72.8 % (over), centre 64.7 %, east 63.5 % | 68.1 %; west 70.4 % (over) | 57.1 % |
| die area | at most 38,300 um2 | 246.24 by 155.52 um (38,295 um2) | the same | the same |
| modulator loop, state read to write-back | at most 8 core cycles | 7 edges by construction, with an RTL assertion in every bench run | the same | the same |
| latency, and its spread over 20 resets | stated; 0 cycles | 134 core cycles (126.118 ns); 0 cycles | the same | the same |
| samples per core cycle in the full-table workload | at least 1.0 | 1.0 | 1.0 | 1.0 |
| coverage | 90 % of lines and branches | 100 % of lines, 99.7 % of branches | the same | the same |
| mutants | 85 % over all modules, 70 % in control logic | 100 %, 95 % in control logic | the same | the same |
| gate-level simulation, equivalence, RTL match | pass | pass | pass | pass |
| planned size | 96,000 cells at most | over: 105,412 synthesized, 120,887 placed and routed | over: 117,484 routed | 95,288 routed |

Figures that rest on the macros' typical-only views (power, IR drop and the macros' timing) are estimates. The clock figures are the own clock-target script's on sign-off's extracted wires, one corner and mode a session.

Stage times of run-53 at 8 threads: synthesis 147 s, floorplan 75 s, global placement 497 s, detailed placement 109 s, placement repair 139 s, tree and scan order 578 s, hold repair and balance 4,034 s (at 4 threads beside two trials), global route 1,474 s, detailed route 5,856 s (peak 42.7 GB), final stage 383 s, the swap ECO with its final stage 1,813 s, sign-off's SPEF and the hand-off views about 1,600 s, sign-off about 2,700 s. Worst paths per mode, corner and check: runs/run-53-paths.txt (scripts/worst_paths.py).

## Closed and open

Closed:

- The specification, interface and design review documents, with the schedule's lateness bounded by proof (64 core cycles, reached in the bench run `overload`) and the minimum delay (12 samples), parked words (two per stream at trim 63) and write-queue depth (161 words) derived from it, reset lengths, restart rules and register map derived, the size per unit at synthesis with the reason for each overrun (runs/size-42.rst), and the clock tree plan with its review (design review DR-19 to DR-27).
- The bit-exact reference model with its own tests, a stress of its ingress schedule (`make stress-schedule`), the case generator and twelve generated cases, among them `sync_phase` (a sync on each of the first four core edges after the core reset's release, from every divider phase), `full_tables` (two full tables that underran at K = 8, and two swaps between full tables that underran under an order by slot count), `trim_edges` (the write queue filled to 159 of 161 words by the generator's count, then restarts of streams that hold parked words), `restart_trim` (restarts in two consecutive frames), `ahb_errors` (streams held back until 64, 65 and 112 words are missing), `sync_traffic` (a sync four edges after a word's last pass: the bench fails if that word reaches the egress) and `overload` (ending with a clear of OVERLOAD1 that must leave stream 0's bit set, then a clear of that bit alone). At a sync the bench holds each stream to the words that can join the egress arbitration by E0+2, as the specification's Sync section gives, and allows at most two of those to be dropped.
- The full-size RTL of every unit at NUM_SECTIONS = 4, with all 12 macros behind wrappers, 105,424 cells in the flow's synthesis and 105,412 in sign-off's (run-53). NUM_SECTIONS stays 4: the four sections took 19.3 % of the 91,247 synthesized cells with the 97-word queue (runs/size-42.rst), so no setting comes near the plan's 44,000, and the overrun lies in the alignment, the scheduler and the packer, whose per-entry and per-stream state is built from flops.
- Constraints for func and shift, the sign-off configuration, and the flow to GDS: a designed floorplan, a power grid up to M9 with feed points every 50 um, eight scan chains with lockup latches, the project's own clock trees (each root driving its branches through a buffer of its own, clock-gate clones by count, leaves and macro taps balanced on a global route), hold repair per corner and mode on placement wires before the balance and again on a global route's wires after it, with the scan-enable slew repair in shift on those wires, a global-route repair on the calibrated signal wire model, a detailed route that runs to no violation, a Vt-swap ECO on the routed database planned on sign-off's own SPEF, and the hand-off views.
- Routing: the detailed route converges (run-53: 55,493 violations to 0 in eight passes, 5,856 s at 8 threads); sign-off's routing check, the kit's DRC deck and LVS found nothing on run-53.
- Hold at every corner in both modes, setup at TT and FF and in shift, and output hold and removal in both modes (signoff-53); IR drop within 3 % (2.81 %, an estimate); SLVT at 5.04 %; the divided clocks' insertion at FF and their skew, clk_core's insertion at FF, and the core-to-quarter crossing at SS and FF (own clock-target script).
- Scan: the own scan-shift script passed on run-53's final netlist (8 chains, 27,253 flops); the four-state reset check passed, and the abstract check passed all 19 items on run-53's views.
- Hand-off views (`make views`, run inside `make signoff`): GDS, LEF abstract, func timing models at SS and FF written one corner a session, the netlist, sign-off's SPEF and the hub's SDC of each mode with the port budgets as numbers; `make abstract-check` reads them as the hub would (19 items; seen to fail on a moved pin and an edited arc), and sign-off's rebuilt check holds views/ to the built ones. Integration notes for the hub (doc/integration.rst, with figures from `make port-figures` on run-53), and `make latency` (134 core cycles, 126.118 ns).
- CI: `make check` runs Verilator lint, the model's tests, the schedule stress, sign-off lock, design, bench and coverage, then `make bench`, mutants, the four-state check, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check. Rehearsals on clean clones with an empty HOME passed at 6390622 in 1,454 s and at d5f682b in 1,334 s.

Open (signoff/pending lists sign-off's misses on run-53 and the own scripts' misses):

- The release is not signed off, and release 1.0 is not tagged. signoff-53 is open on slack, clocks and electrical (its rebuilt failure is cleared by signoff-53b), and the own clock-target and floorplan scripts fail on run-53.
- Setup at SS: -87.3 ps in func on 114 endpoints after the swap ECO (signoff-53; -180.8 ps before it, where run-52 read -80.5 ps), worst from the alignment's `s3_word_q` into a write-queue clone's enable. Before the ECO the worst path ran from the write queue's `port_select` fanout through an HB4xp67 into bank 2's `wd_in`. The hold sessions after the balance load FF alone, so they pad the banks' data inputs without seeing setup at SS, and the global-route stage's repair, which ended at -48.1 ps on its wire model, did not recover it. The ECO's route round, which could remove or move those buffers, was not run.
- Clocks: at SS clk_core's insertion is 468.4 ps against 350 ps (run-52: 438.0, run-43: 382.0), its skew 81.3 ps against 80 ps (81.6 ps at FF), clk_half's insertion 514.1 ps and clk_quarter's 421.8 ps against 420 ps, and the core-to-half crossing 119.0 ps at SS and 80.2 ps at FF against 80 ps. The balance raises the early leaves to the latest, whose registers sit behind the write queue's gate clones in the west half, 21 to 26 ps late at their leaves and 8 to 12 ps more in the clones' last stage (runs/run-53.rst). Why clk_half came 86 ps later than on run-52 was not traced. Clock slew at TT is 109.5 ps on 1,495 pins behind those clones (run-43: 88.2 ps on 79). A stronger cell for the slowest clones made the tree later on the global route and is off (runs/run-53.rst).
- Signal slew over Liberty's limit on 101 pins at SS, 85 at TT and 76 at FF (signoff-53, worst 0.674 ns at a buffer of the write queue's `port_select` fanout; run-52: 28 pins, 0.429 ns). The scan-enable repair now runs on a global route's wires, but four clones' scan-enable nets and long data nets of the write queue and gather file were still over the limit after the ECO's slew session.
- Utilization: the west region is at 72.8 % against the floorplan check's 70 % (run-52: 70.4 %). After the tree stage it held 409.5 um2 of hold buffers, all HB4xp67, of its 5,310 um2. A 5 ps shift margin before the balance cut the shift buffers from 5,955 to 223, but the global route then read the tree 34 ps later and the func hold session after the balance stalled (runs/run-53.rst). The planned size of 96,000 cells is exceeded (105,412 synthesized, 120,887 placed). The detailed route peaks at 42.7 GB at 8 threads on a 48 GB machine.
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
| `make signoff THREADS=8` | the flow to GDS, sign-off's SPEF and the hand-off views, then the whole sign-off and the own scan-shift, four-state, clock-target, SLVT, floorplan and abstract scripts on the layout; from a clean checkout about 5 h at 8 threads (run-52; run-53 took about 5.4 h with its tree stage at 4 threads), with the detailed route run to no violation (42.7 GB at its peak on run-53, so run nothing large beside it) |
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
| `views/` | the LEF abstract and the SS and FF timing models, written by `make views` from run-53 |
| `doc/` | specification, interface, design review, integration notes for the hub |
| `runs/` | the table of runs and a record of each run that decided something |
