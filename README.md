# agadez-sdm

agadez-sdm is a bank of 64 time-multiplexed eighth-order bandpass delta-sigma modulators for a distributed-antenna hub. It takes each carrier as real 16-bit IF samples over AXI4-Stream, delays each stream by its own trim, noise-shapes it in one pipelined loop of four resonator sections at 1062.5 MHz, and sends 4-bit outputs packed into 64-bit words to the fronthaul framer. The block `agadez_sdm` is hardened flat in ASAP7 (SS, 0.63 V, 100 C) with 12 SRAM macros, five clocks and two modes (func, shift).

![Routed layout, M2 to M9](doc/layout_route.png)

## State

This is the first full pass, taken to GDS and through the whole sign-off. The design is **not signed off**: the last whole sign-off run (signoff-23, on route-23) ends in SIGNOFF OPEN, with routing, DRC, LVS, slack, IR drop, clock slew and electrical checks open in `signoff/pending`. A second full run, run-25, was made from synthesis at 5d17f47 with cell padding, port buffers on the scan ports, the divided roots at the centres of their sinks, shift hold repaired to 20 ps and the router allowed up to pass 9; its placement, tree and global route are recorded in runs/run-25.rst. Its detailed route was in its ninth pass, with 7 violations left after the eighth, when this README was written, so run-25 has no routed database, ECO or sign-off yet. The hold ECO on the routed database is now part of `make final` (b04c18b). The RTL is frozen at commit cce4547 (see below).

Figures: the routed rows come from route-23 (detailed route of grt-22 at af96e9d, final stage and `make signoff` at 1671542, with the clock-target script run again at the commit that fixed it, after its first run crashed on the extracted wires). The bench, coverage and mutant rows come from that sign-off run too. Earlier rows name their runs: place-22 and grt-22 at cce4547 and 2b69f14. Figures that rest on the macros' typical-only views (power, IR drop and the macros' timing at SS and FF) are estimates.

| target | required | measured | run |
|---|---|---|---|
| setup, func and shift, SS and FF, with OCV | met | func -75.7 ps at SS (145 endpoints, TNS -2.86 ns), +180.2 ps at TT, +240.6 ps at FF; shift +4,281 ps at SS | signoff-23 |
| hold | met in both modes at SS and FF | func +2.1 ps at SS, -14.3 ps at TT, -25.5 ps at FF (539 endpoints); shift -84.7 ps at SS, -56.8 ps at FF (550 endpoints) | signoff-23 |
| skew within each domain | 80 ps | clk_core 98.5 ps SS, 85.0 ps FF; clk_half 42.4 / 34.5 ps; clk_quarter 18.4 / 12.6 ps (extracted wires) | route-23 |
| skew at the crossing registers | 80 ps | core to half 141.3 ps SS, 131.1 ps FF; core to quarter 35.8 / 23.3 ps | route-23 |
| insertion delay | 350 ps clk_core, 420 ps divided | clk_core 560.6 ps SS, 365.3 ps FF; clk_half 609.2 / 415.7 ps; clk_quarter 513.8 / 314.6 ps | route-23 |
| SLVT share | at most 35 % of cells | 4.83 % of 102,986 cells | route-23 |
| static IR drop | within 3 % per rail | 5.58 % VDD, 5.51 % VSS at 112.2 mW (estimate) | signoff-23 |
| power | reported | 112.2 mW on the workload, 80.6 mW of it in the macros (estimate) | signoff-23 |
| routing and DRC | clean | 370 router violations after pass 3; sign-off finds 241 rule hits and 31 shorts, the kit's deck 18 hits, LVS 22 shorts | route-23, signoff-23 |
| modulator loop, state read to write-back | at most 8 core cycles | 7 edges by construction, with an RTL assertion in every bench run | RTL |
| latency spread over 20 resets | 0 cycles | 0 cycles | signoff-23 bench |
| samples per core cycle in the full-table workload | at least 1.0 | 1.0 | signoff-23 bench |
| coverage | 90 % of lines and branches | 100 % of lines, 99.7 % of branches | signoff-23 |
| mutants | 85 % over all modules, 70 % in control logic | 30 of 30 (100 %), 19 of 20 (95 %) | signoff-23 |
| gate-level simulation | every run on the synthesized and the final netlist | all ten runs on both netlists, from three random starts and from all ones | signoff-23 |
| macro area | at least 4,800 um2 | 4,915.7 um2, all 12 macros placed | signoff-23 |
| planned size | 96,000 cells at most (about 48,000 planned) | 91,247 synthesized (the size check passes), 90,082 at placement, 102,986 routed | signoff-23, place-22 |
| utilization | about 54 % at placement | 54.0 % at placement; 59.5 % routed (west 58.1 %, loop 58.1 %, east 37.5 %) | place-22, route-23 |
| die | | 246.24 by 155.52 um (38,295 um2), core 241.92 by 151.20 um | signoff-23 |

The stage times of route-23 at 8 threads were: detailed route 13,728 s (four passes), final stage 286 s, whole sign-off about 20 minutes. Earlier stages of grt-22 at 8 threads: clock tree and hold repair 796 s, global route 834 s. The scan-shift script passed on the final netlist (8 chains, 21,925 flops), the four-state check passed in all three reset orders, and the floorplan script passed on the final database.

## Closed and open

Closed:

- The specification, interface and design review documents, with the minimum delay (8 samples), write-queue depth (97 words), reset lengths, restart rules and register map derived.
- The bit-exact reference model with its own tests, the case generator and ten generated cases.
- The full-size RTL of every unit at NUM_SECTIONS = 4, with all 12 macros behind wrappers. The bench, coverage, mutants, size check, equivalence, RTL match and gate-level simulation of the synthesized and the final netlist pass in sign-off.
- Constraints for func and shift, the sign-off configuration, and the flow to GDS: a designed floorplan, power grid up to M9 with feed points every 50 um, eight scan chains with lockup latches, stitched by location and ordered again on the built tree, SLVT clock trees with the dividers tapped where the divided leaves meet the core leaves, hold repair per corner and mode, global routing that leaves more of M2 and M3 to the pins, detailed routing up to pass 9, and a hold ECO on the routed wires.
- The whole sign-off ran once on the routed design (`make signoff`), and the project's own scripts ran on it: scan shift, four-state reset, clock targets on extracted wires at SS and FF, SLVT share and the floorplan check.
- CI: `make check` runs sign-off lock, design, bench and coverage, then mutants, the four-state check, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check.

Open (each stands in `signoff/pending` where `signoff` judges it):

- `make signoff` has not yet run from a clean checkout in one go. run-25 made every stage in one new build folder from synthesis at 5d17f47, at 8 threads; its detailed route takes about four hours, so the whole chain takes over five.
- run-25's routing, its hold ECO and its sign-off had not finished when this README was written. Its global route had no overflow and +6 ps of setup at SS on global-route estimates, with 108,379 cells (grt-25). Its router passes left 45,984, 8,982, 7,010, 463, 83, 29, 7 and 7 violations, and from the fourth pass on each took 9 to 48 minutes, so the ten passes that `ROUTE_LAST_PASS = 9` allows take about six and a half hours at 8 threads. A route that ends within a working session needs fewer violations at pin access from the start, or an ECO route of the last few marked regions.
- The hold ECO (`make final`) ran only on the kit's gcd, where two sessions added 20 hold buffers and the touched nets routed with no violation. Sign-off times hold at TT as well, which no ECO session loads.
- Routing, DRC and LVS: the router stopped after pass 3 with 370 violations, in the alignment region west of x = 100 um. More passes, or an ECO route of the marked regions, are next. Pass 3 removed 95 % of what pass 2 left, so the kit's full schedule is likely to converge, at about four hours for the first four passes.
- Slack (route-23): setup -75.7 ps at SS into bank 1's write data, and hold misses at FF and TT in func and at every corner in shift, because hold was repaired on global-route estimates.
- IR drop 5.6 % against 3 % at the state macros on the south edge (route-23). That run counted the kit's placeholder clock-pin energy in the macros, 80.6 mW against the 24 mW that the specification gives; sign-off now reads copies of the macro views without power tables (`make macro-views`) and adds 2 mW a macro, and has not run on a layout since.
- Clock slew at TT (128.5 ps against 60 ps) on 76 pins and 30 signal pins over the slew limit at SS (route-23). The core root mux, an AO22x2, drives the root net to both dividers across the die; the trial cts-26 put a buffer after it and a tree repeater every 60 um, which cut clk_core insertion at SS from 553 to 458 ps on placement wires, but its global-route repair stalled on one hold endpoint, and it is not landed. The 19 scan ports that had no buffer now get one (port_buffers.tcl).
- The clock targets: clk_core insertion 561 ps at SS against 350 ps, skew 99 ps at SS and 85 ps at FF against 80 ps, clk_half insertion 609 ps and the core-to-half crossing 141 ps at SS. In route-23 the divide-by-2 sat beside the divide-by-4, about 140 um from the clk_half root mux, where the specification puts it in the west band. Each divided root mux is now placed at the centre of its sinks with its divider beside it (c5f3361, after route-23), which took the core-to-half crossing at placement wires from 68.7 to 55.1 ps at SS and from 68.3 to 38.5 ps at FF in the trial cts-24; it has not been routed yet. About 14,800 of the 21,300 core sinks sit behind 355 clock gates on a tree of their own, and the trunk to the centred root mux costs 99 ps (cts-20).
- Cell padding for pin access is landed (5d17f47) on the strength of grt-24 and grt-25 (no overflow). run-25's first pass left 45,984 violations and its second 8,982, against route-23's 44,306 and 8,780, so padding has not cut the router's work.
- Placement is not stable against small RTL changes: two more flops moved clk_core at global placement from -44.5 ps to -96.8 ps (place-17, place-22), though repair met both.
- The scheduler synthesizes to about 9,700 cells against 2,500 planned, the alignment to about 38,000 against 13,000, and the packer to about 5,300 against 2,000.
- Mutant 107 (a bank-read condition stuck at 1 in the alignment) survives the bench. It only adds bank reads for passes that take fill samples, which no port shows, and it is not proved equivalent. Mutant 17 is now caught by an underrun in the last pass before a restart.

## RTL freeze

The RTL was frozen at commit 5b4335d and is frozen again at commit cce4547. The change between them has its reason from a failing test: sign-off's gate-level simulation from random power-up states found the AHB slave's held-address flag keeping itself set through HREADY, so that HREADYOUT stayed low through a reset; the flag pair now clears one edge into any reset. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit. At 54 % utilization at placement, with the 9 % that the scan swap adds to the synthesized 18,043 um2 of cells and macros, the netlist gives a core of 241.92 by 151.20 um (36,578 um2) and a die of 246.24 by 155.52 um (38,295 um2).

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout, and Python 3. `build/` holds every result and is made anew by make. The design counts as signed off only when `signoff run signoff/agadez_sdm.toml` ends in SIGNOFF PASS.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: sign-off lock, design, bench and coverage, then mutants, the four-state reset check, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check |
| `make signoff` | the flow to GDS, then the whole sign-off and the own scan-shift, four-state, clock-target, SLVT and floorplan scripts on the layout |
| `make bench` | the ten testbench runs in Verilator, with their times and figures |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |
| `make lint`, `make rtl-synth-check` | Verilator lint and a generic synthesis of the top |
| `make synth`, `make floorplan`, `make place`, `make detail-place`, `make place-repair`, `make clock-tree`, `make global-route`, `make detail-route`, `make final` | the flow by stage, each saving a database under `build/flow/` |
| `make final` | the final stage on the routed database, then the hold ECO on its wires (func at FF, shift at FF and SS, each a session), one detailed route of the nets it touched, and the final stage again |
| `make macro-views` | copies of the macros' Liberty views without their placeholder power tables, for sign-off's power and IR checks (every sign-off target makes them) |
| `make scan-shift`, `make four-state`, `make clock-targets`, `make slvt-share` | the own checks on their own (give `SCAN_NETLIST` or `CLOCK_DB`) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioral models of the three SRAM macros |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the testbench, the case generator and the generated cases |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | flow settings and the Tcl for floorplan, power grid, scan, scan order on the tree, clock tree, hold repair, global-route layers, ECO and checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the floorplan and scan check, scan shift, four-state, clock-target and SLVT scripts |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
