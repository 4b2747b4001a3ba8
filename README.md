# agadez-sdm

agadez-sdm is a bank of 64 time-multiplexed eighth-order bandpass delta-sigma modulators for a distributed-antenna hub. It takes each carrier as real 16-bit IF samples over AXI4-Stream, delays each stream by its own trim, noise-shapes it in one pipelined loop of four resonator sections at 1062.5 MHz, and sends 4-bit outputs packed into 64-bit words to the fronthaul framer. The block `agadez_sdm` is hardened flat in ASAP7 (SS, 0.63 V, 100 C) with 12 SRAM macros, five clocks and two modes (func, shift).

![Routed layout, M2 to M9](doc/layout_route.png)

## State

This is the first full pass, taken to GDS and through the whole sign-off. The design is **not signed off**. The last whole sign-off run, signoff-34 (`make signoff` at a26d9b2 with the routed databases held, `make -o`), judged eco-34: eco-31's routed database (route-27's ECO placement routed again as a whole, runs/eco-31.rst) with the 829 Vt swaps of the ECO plan (flow/eco_vt.tcl, `make eco-swap`), which keep every pin and wire, then the final stage. It ended in SIGNOFF OPEN: 22 checks pass, setup is met at every corner in both modes, and hold at FF (-6.4 ps on 16 endpoints), routing, DRC and LVS at eco-31's two spots, clock slew at TT and signal slew stay open in `signoff/pending` (runs/eco-33.rst). The ECO in place that would close most of them (eco-33: 50 hold buffers, 22 split buffers, 8 clock cells and the route of 178 nets among the wires that stay) routed to 0 violations in 10,610 s and was then lost to a stop in fill; the fix is landed and the route has not run again. The placement-repair slew margin landed at 54e45ef (place-32) is in no routed database. The RTL is frozen at commit cce4547 (see below).

Figures come from signoff-34 and its own scripts (clock targets on sign-off's extracted wires, SLVT share, scan shift, four-state, floorplan check), unless a row names another run. Figures that rest on the macros' typical-only views (power, IR drop and the macros' timing at SS and FF) are estimates.

| target | required | measured | run |
|---|---|---|---|
| setup, func and shift, SS and FF, with OCV | met | met: func +5.1 ps at SS (into bank 1's write data), +202.0 ps at TT, +231.2 ps at FF; shift +4,290.6 ps at SS | signoff-34 |
| hold | met in both modes at SS and FF | +15.9 ps at SS, +4.4 ps at TT, -6.4 ps at FF (16 endpoints, -0.04 ns), the same in func and shift | signoff-34 |
| skew within each domain | 80 ps | clk_core 97.0 ps SS, 81.6 ps FF; clk_half 30.1 / 24.4 ps; clk_quarter 44.6 / 31.2 ps | signoff-34 |
| skew at the crossing registers | 80 ps | core to half 61.5 ps SS, 50.5 ps FF; core to quarter 39.4 / 30.9 ps | signoff-34 |
| insertion delay | 350 ps clk_core, 420 ps divided | clk_core 536.8 ps SS, 331.7 ps FF; clk_half 472.9 / 279.5 ps; clk_quarter 476.6 / 274.4 ps | signoff-34 |
| SLVT share | at most 35 % of cells | 4.88 % of 108,496 cells | signoff-34 |
| static IR drop | within 3 % per rail | VDD 2.54 % (17.8 mV), VSS 2.39 % (16.7 mV) at 57.7 mW, macros at 2 mW each (estimate) | signoff-34 |
| power | reported | 57.7 mW on the workload, 25.6 mW of it in the macros, 15.8 mW in the clock (estimate) | signoff-31 |
| routing and DRC | clean | router: 70 violations after pass 4; sign-off: 31 rule hits and 14 shorts, the kit's deck 4 markers (M4.S.1, M4.S.2) at one spot, LVS 9 shorts (the swaps changed no wire) | eco-31, signoff-34 |
| modulator loop, state read to write-back | at most 8 core cycles | 7 edges by construction, with an RTL assertion in every bench run | RTL |
| latency spread over 20 resets | 0 cycles | 0 cycles | signoff-34 bench |
| samples per core cycle in the full-table workload | at least 1.0 | 1.0 | signoff-34 bench |
| coverage | 90 % of lines and branches | 100 % of lines, 99.7 % of branches | signoff-34 |
| mutants | 85 % over all modules, 70 % in control logic | 100 %, 95 % in control logic | signoff-34 |
| gate-level simulation | every run on the synthesized and the final netlist | 20 of 20 items pass | signoff-34 |
| macro area | at least 4,800 um2 | 4,915.7 um2, all 12 macros placed | signoff-34 |
| planned size | 96,000 cells at most (about 48,000 planned) | 91,247 synthesized, 90,467 at placement, 108,496 routed (85,123 logic cells) | signoff-34, place-25 |
| utilization | about 54 % at placement | 54.5 % at placement; 60.2 % routed (west 59.2 %, centre 58.2 %, east 40.5 %), 0.2 points over the floorplan check's 60 % | place-25, signoff-34 |
| die | | 246.24 by 155.52 um (38,295 um2), core 241.92 by 151.20 um | signoff-34 |

Stage times at 8 threads (run-25): synthesis 100 s, floorplan 47 s, global placement 255 s, detailed placement 80 s, placement repair 94 s, clock tree and hold repair 1,077 s, global route 439 s. At 12 threads: detailed route to pass 5 14,928 s (route-27); the ECO's placement routed again to pass 4 13,301 s (eco-31), final stage 349 s, `make signoff` 31 minutes (signoff-31). The Vt swaps alone (eco-34) need no route; the ECO in place routed 178 nets to 0 violations in 10,610 s at 12 threads (eco-33, lost in fill); `make signoff` on eco-34 29 minutes at 8 threads (signoff-34). Worst paths per mode, corner and check: runs/eco-34-paths.txt (scripts/worst_paths.py). The scan-shift script passed on the final netlist (8 chains of 2,738 to 2,741 flops), and the four-state check passed.

## Closed and open

Closed:

- The specification, interface and design review documents, with the minimum delay (8 samples), write-queue depth (97 words), reset lengths, restart rules and register map derived.
- The bit-exact reference model with its own tests, the case generator and ten generated cases.
- The full-size RTL of every unit at NUM_SECTIONS = 4, with all 12 macros behind wrappers. The bench, coverage, mutants, size check, equivalence, RTL match and gate-level simulation of the synthesized and the final netlist pass in sign-off.
- Constraints for func and shift, the sign-off configuration, and the flow to GDS: a designed floorplan, power grid up to M9 with feed points every 50 um, eight scan chains with lockup latches, stitched by location and ordered again on the built tree, placement repair with 20 % slew and capacitance margins, SLVT clock trees with the dividers tapped where the divided leaves meet the core leaves, hold repair per corner and mode, global routing that leaves more of M2 and M3 to the pins, detailed routing up to pass 9, and an ECO in place on the routed database, planned one corner and mode at a time on sign-off's own SPEF: Vt swaps for hold (RVT) and setup and weak drivers (SLVT), which need no new wires, then hold buffers, slew splits and second drivers for slow clock nets, and a route of only the changed nets among the wires that stay.
- Setup at every corner in both modes (signoff-34: +5.1 ps at SS), by the ECO plan's 207 SLVT swaps on eco-31's wires.
- The whole sign-off ran on the routed design (`make signoff`: signoff-27 on route-27, signoff-31 on the ECO routed again, signoff-34 on that with the Vt swaps), and the project's own scripts ran on it: scan shift, four-state reset, clock targets on extracted wires at SS and FF, SLVT share and the floorplan check.
- Static IR drop within 3 % on the routed design: 2.54 % on VDD and 2.39 % on VSS (estimate) with each macro at 2 mW from `make macro-views` (signoff-31), against 5.6 % in signoff-23, which had counted the kit's placeholder macro energy.
- CI: `make check` runs sign-off lock, design, bench and coverage, then `make bench` (the bench with the bound bank-read check), mutants, the four-state check, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check.

Open (each stands in `signoff/pending` where `signoff` judges it):

- `make signoff` has not yet run from a clean checkout in one go: run-25's stages were made in one build folder from synthesis at 5d17f47. The chain is now one whole route (three and a half to four hours at 12 threads) and the ECO's route of its changed nets (about three hours, eco-33), more than a working session.
- The detailed router: route-27's passes 0 to 5 left 29 violations in 14,928 s, eco-31's passes 0 to 4 left 70 in 13,301 s, both at 12 threads; the first three passes, with about 46,000, 9,000 and 7,000 violations, are most of that time, and padding did not cut them. A route that ends within a working session with no violation needs fewer violations at pin access from the start.
- The ECO in place (`make final`) has not run to its end. On eco-31 its plan moved 616 cells to RVT for hold and 207 to SLVT for setup and 6 weak drivers to SLVT, and listed 50 hold endpoints, 4 nets for splits and 7 slow clock nets; eco-33 made those edits (80 cells) and routed the 178 changed and marker nets to 0 violations in 10,610 s at 12 threads, peak 44.7 GB, but fill stopped on the RVT implant (DPL-0050) before the database was written. The route is now written before fill and RVT fill is added. Its first three passes visit the whole die although only the changed nets are routed, so they take as long as a whole route's. The plan's swaps alone are eco-34 (signoff-34).
- Routing, DRC and LVS (signoff-31, the same in signoff-34): sign-off finds 31 rule hits and 14 shorts, 25 of them in one spot at x = 67.2 to 68.0 um, y = 71.3 to 71.8 um and 14 near x = 51 um, y = 79.6 to 87.5 um, among the write queue's gated clock nets; LVS finds 9 shorts, and the kit's deck 4 M4 spacing markers at the first spot. The ECO in place frees the nets at the router's last markers (31 nets on eco-31) and routes them again; that route was lost (eco-33).
- Hold at FF (signoff-34): -6.4 ps on 16 endpoints in both modes, scan hops into write-queue entries whose gated clock branches arrive late; the ECO's 50 hold buffers for them are in no database yet (eco-33).
- Clock slew at TT: 176.85 ps against 60 ps on 36 pins, worst at the divider flops (signoff-31). The core root mux, an AO22x2, drives the root net to both dividers across the die; the trial cts-26 put a buffer after it and a tree repeater every 60 um, which cut clk_core insertion at SS from 553 to 458 ps and the dividers' TT clock slew to under 92 ps on placement wires, but its global-route repair stalled on one hold endpoint, and it is not landed. Repeated as cts-29, its tree gave the same clock targets. Signal slew is over 320 ps on 15 to 25 pins per corner (signoff-34; 31 to 36 in signoff-31, 48 to 77 in signoff-27): loads of high-fanout nets, among them write-queue entries' D pins and their clock gates' SE pins, that placement repair left just under the limit on placement estimates and routing lengthened; their drivers are SLVT already, and the ECO's splits of the four nets are in no database yet.
- The clock targets (signoff-31, extracted wires): clk_core insertion 536.8 ps at SS against 350 ps, skew 97.0 ps at SS and 81.6 ps at FF against 80 ps, clk_half and clk_quarter insertion 472.9 and 476.6 ps at SS against 420 ps. The crossings meet 80 ps (61.5 and 39.4 ps at SS). About 14,800 of the 21,300 core sinks sit behind 355 clock gates on a tree of their own, and the trunk to the centred root muxes costs about 100 ps.
- Slew before routing: placement repair now keeps 20 % of the slew and capacitance limits in hand, with the divider flops' D nets held (on run-25's placement: 10 more nets buffered, 104 more cells, +0.3 % of cell area, and a global route with no overflow, place-32). A fanout bound of 16 had cost 5,609 buffers (place-30). No routed design has this change yet, so whether it clears sign-off's slew misses is not known, and the slew splits stay in the ECO.
- Utilization at routing is 60.2 % (signoff-31), just over the floorplan check's 48 to 60 % band (the check fails on it).
- Placement is not stable against small RTL changes: two more flops moved clk_core at global placement from -44.5 ps to -96.8 ps (place-17, place-22), though repair met both.
- The scheduler synthesizes to about 9,700 cells against 2,500 planned, the alignment to about 38,000 against 13,000, and the packer to about 5,300 against 2,000.
- Mutant 107 (a bank-read condition stuck at 1 in the alignment) only adds bank reads for passes that take fill samples, which no port shows, and it is not proved equivalent. `make bench` binds a check into the alignment (`tb/sdm_tb_bank_reads.sv`) that numbers each stream's passes from its restart and trim. It fails on a bank read in any pass but a live one at the first sample of a word, and on a missing or misaddressed read. With the mutant applied by hand to a copy of the RTL, every one of the ten runs fails on it. Sign-off builds its bench from `design.json` and simulates a flattened netlist, where no check can be bound, so its mutant check still counts 107 as a survivor (100 % over all modules, 95 % in control logic, run on this change). Mutant 17 is now caught by an underrun in the last pass before a restart.

## RTL freeze

The RTL was frozen at commit 5b4335d and is frozen again at commit cce4547. The change between them has its reason from a failing test: sign-off's gate-level simulation from random power-up states found the AHB slave's held-address flag keeping itself set through HREADY, so that HREADYOUT stayed low through a reset; the flag pair now clears one edge into any reset. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit. At 54 % utilization at placement, with the 9 % that the scan swap adds to the synthesized 18,043 um2 of cells and macros, the netlist gives a core of 241.92 by 151.20 um (36,578 um2) and a die of 246.24 by 155.52 um (38,295 um2).

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout, and Python 3. `build/` holds every result and is made anew by make. The design counts as signed off only when `signoff run signoff/agadez_sdm.toml` ends in SIGNOFF PASS.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: sign-off lock, design, bench and coverage, then `make bench`, mutants, the four-state reset check, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check |
| `make signoff` | the flow to GDS, then the whole sign-off and the own scan-shift, four-state, clock-target, SLVT and floorplan scripts on the layout |
| `make bench` | the ten testbench runs in Verilator, with their times and figures |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |
| `make lint`, `make rtl-synth-check` | Verilator lint and a generic synthesis of the top |
| `make synth`, `make floorplan`, `make place`, `make detail-place`, `make place-repair`, `make clock-tree`, `make global-route`, `make detail-route`, `make final` | the flow by stage, each saving a database under `build/flow/` |
| `make final` | the final stage on the routed database, then the ECO in place: sign-off's slack check on it, sessions of one corner and mode each on sign-off's SPEF that move hold-critical cells to RVT and setup-critical cells and weak drivers to SLVT (flow/eco_vt.tcl), one session that makes the swaps, buffers the hold endpoints still short, splits nets still over the slew limit and gives slow clock nets a second driver (flow/eco_apply.tcl), a detailed route of the changed nets among the wires that stay (flow/eco_route.tcl), and the final stage again |
| `make eco-plan`, `make eco-apply`, `make eco-route`, `make eco-swap`, `make final-stage` | the ECO in place by step (give `ECO_INPUT`, `ECO_TIMING`, `ECO_LISTS` to run it on another routed database), the plan's Vt swaps alone, and the final stage alone |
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
