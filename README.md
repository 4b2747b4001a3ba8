# agadez-sdm

agadez-sdm is a bank of 64 time-multiplexed eighth-order bandpass delta-sigma modulators for a distributed-antenna hub. It takes each carrier as real 16-bit IF samples over AXI4-Stream, delays each stream by its own trim, noise-shapes it in one pipelined loop of four resonator sections at 1062.5 MHz, and sends 4-bit outputs packed into 64-bit words to the fronthaul framer. The block `agadez_sdm` is hardened flat in ASAP7 (SS, 0.63 V, 100 C) with 12 SRAM macros, five clocks and two modes (func, shift).

![Placed layout](doc/layout_place.png)

## State

This is the first full pass, stopped before detailed routing finished. The RTL, specification, reference model and testbench are complete. The bench, coverage, mutants and the gate-level simulation of the synthesized netlist pass in sign-off. The flow runs through the clock tree, a scan order chosen on the built tree, hold repair in both modes and at both corners, and global routing. No detailed route has finished yet, so there is no GDS and no whole sign-off run, and the design is **not signed off**. The RTL is frozen at commit cce4547 (see below).

Figures: the bench, coverage, mutants, size and gate-level rows come from commit cce4547 (sign-off runs with `--only`); the flow rows from cce4547 and 2b69f14 (runs place-22, repair-22, cts-22, grt-22) and from earlier runs where the row names them: f6d0e66 (grt-21, the same flow on the RTL of 5b4335d) and c14f963 (cts-19, grt-19).

| target | required | measured | run |
|---|---|---|---|
| setup, func and shift, SS and FF, with OCV | met | SS func after the tree and its repair, placement wires: -0.6 ps; FF func +242.8 ps; shift +4,249.5 ps at SS. Global-route estimate after repair: +0.1 ps. Not sign-off figures | cts-22, grt-22 |
| hold | met in both modes at SS and FF | after each session's repair, placement wires: SS func +13.6 ps, FF func +4.3 ps, FF shift +5.1 ps, SS shift +9.6 ps (setup SS func -0.6 ps). Not sign-off figures | cts-22 |
| skew within each domain | 80 ps | clk_core 105.7 ps SS, 90.4 ps FF; clk_half 44.7 / 35.5 ps, clk_quarter 20.2 / 13.4 ps (global-route database, placement wires) | grt-22 |
| skew at the crossing registers | 80 ps | core to half 68.7 ps SS, 68.3 ps FF; core to quarter 30.8 / 24.0 ps | grt-22 |
| insertion delay | 350 ps clk_core, 420 ps divided | clk_core 534.7 ps SS, 338.2 ps FF; clk_half 512.5 / 326.2 ps; clk_quarter 484.9 / 286.3 ps | grt-22 |
| SLVT share | at most 35 % of cells | 4.83 % of 102,986 cells | grt-22 |
| static IR drop | within 3 % per rail | not measured: no routed database | |
| modulator loop, state read to write-back | at most 8 core cycles | 7 edges by construction, with an RTL assertion in every bench run | RTL |
| latency spread over 20 resets | 0 cycles | 0 cycles | sign-off bench, cce4547 |
| samples per core cycle in the full-table workload | at least 1.0 | 1.0 | sign-off bench, cce4547 |
| coverage | 90 % of lines and branches | 100 % of lines, 99.7 % of branches | sign-off coverage, cce4547 |
| mutants | 85 % over all modules, 70 % in control logic | 29 of 30 (96.7 %), 19 of 20 (95 %) | sign-off mutants, cce4547 |
| gate-level simulation | every run on the synthesized and the final netlist | synthesized netlist: all ten runs from three random starts and from all ones; final netlist: none yet | sign-off gatesim, cce4547 |
| macro area | at least 4,800 um2 | 4,915.7 um2, all 12 macros placed | place-22 |
| planned size | 96,000 cells at most (about 48,000 planned) | 91,247 synthesized (sign-off size check passes), 90,082 at placement; 102,234 after the tree, hold repair and global route on the RTL of 5b4335d | place-22, grt-21 |
| utilization | about 54 % at placement | 54.0 % at placement (west 57.5 %, loop 55.7 %, east 36.4 %) | place-22 |

## Closed and open

Closed:

- The specification, interface and design review documents, with the minimum delay (8 samples), write-queue depth (97 words), reset lengths, restart rules and register map derived.
- The bit-exact reference model with its own tests, the case generator and ten generated cases.
- The full-size RTL of every unit at NUM_SECTIONS = 4, with all 12 macros behind wrappers. All ten bench runs pass, and so do coverage, mutants, the size check and the gate-level simulation of the synthesized netlist in sign-off.
- Constraints for func and shift, the sign-off configuration, and the flow through global routing: a designed floorplan (core 241.92 by 151.20 um), power grid up to M9 with feed points every 50 um, eight scan chains with lockup latches, stitched by location after placement and ordered again on the built tree for hold, SLVT clock trees with the dividers tapped where the divided leaves meet the core leaves, hold repair in one corner and mode per session, and global routing that leaves more of M2 and M3 to the pins.
- The project's own scripts: scan shift through every chain of a layout netlist (passes on grt-21's reordered chains, 8 chains and 21,924 flops), the four-state reset simulation in Icarus (DR-04; three reset orders, one of which fails on the RTL of 5b4335d, and a run that must fail), the clock-target and SLVT scripts, and the floorplan and scan check.
- CI: `make check` runs sign-off lock, design, bench and coverage, then mutants, the four-state check, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check.

Open (each stands in `signoff/pending` where `signoff` judges it):

- Detailed routing, GDS and the whole sign-off run (`make signoff`). route-19 (on grt-19, 109,941 cells) was stopped in its fourth pass with 8,653 violations after about three and a half hours. The scan order and the M2 and M3 reserve took the next database to about 102,000 cells and 20 % less M2 wire (grt-21); grt-22, on the RTL of cce4547, has no overflow, +0.1 ps of setup and 102,986 cells. Its detailed route (route-22) left 44,306 violations after the first pass (45 minutes, 36 GB), most of them end-of-line keep-outs, shorts and rechecks at M2 pin access, and had not finished when these figures were landed; at that pace it needs about three more hours. The next step is lower pin density where the alignment's write queue is packed, or a larger core.
- The divide-by-2 is placed beside the divide-by-4, 140 um from the clk_half root mux, where the specification puts it in the west band; its output net is held out of the global-route repair (cts-22).
- The clock targets: clk_core insertion 535 ps at SS against 350 ps, skew 106 ps at SS and 90 ps at FF against 80 ps, and the divided insertion 513 and 485 ps at SS against 420 ps (grt-22; clk_half is later than on cts-19 because of the far divide-by-2 below). About 14,800 of the 21,300 core sinks sit behind 355 clock gates on a tree of their own, the trunk from the pin to the centred root mux costs 99 ps, and two delay buffers (42 ps) balance the ungated registers against the gated tree (cts-20).
- Placement is not stable against small RTL changes: two more flops moved clk_core at global placement from -44.5 ps to -96.8 ps (place-17, place-22), though repair met both.
- The hold ECO stage (`make eco`, flow/eco.tcl) is written and has not been run.
- The scheduler synthesizes to about 9,700 cells against 2,500 planned, the alignment to about 38,000 against 13,000, and the packer to about 5,300 against 2,000. The section sums are mapped into ripple chains although the RTL builds them as prefix adders, because ABC maps the flat design at once.
- Two mutants survive the bench (a pointer-row clock gate's inverted clock, and a bank-read condition stuck at 1 in the alignment). Both look equivalent in effect but are not proved so.
- The bench's RTL runs start from zero state, so the reset fault below was found only by sign-off's gate-level simulation; the four-state check now has an order that finds it in RTL.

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
| `make eco` | hold repair at FF on the routed database, then the final stage again |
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
