# agadez-sdm

agadez-sdm is a bank of 64 time-multiplexed eighth-order bandpass delta-sigma modulators for a distributed-antenna hub. It takes each carrier as real 16-bit IF samples over AXI4-Stream, delays each stream by its own trim, noise-shapes it in one pipelined loop of four resonator sections at 1062.5 MHz, and sends 4-bit outputs packed into 64-bit words to the fronthaul framer. The block `agadez_sdm` is hardened flat in ASAP7 (SS, 0.63 V, 100 C) with 12 SRAM macros, five clocks and two modes (func, shift).

![Placed layout](doc/layout_place.png)

## State

This is the first full pass, stopped at detailed routing. The RTL, specification, reference model and testbench are complete, and the bench, coverage and mutants pass in sign-off. The flow runs through the clock tree, hold repair in both modes and at both corners, and global routing. Detailed routing of that database had not finished when these figures were taken, so there is no GDS and no whole sign-off run yet, and the design is **not signed off**. The RTL is frozen at commit 5b4335d (see below). The figures come from commit c14f963 (runs place-17, cts-19 and grt-19 in `runs/`) and, for the bench, from commit 7ce3ad6.

| target | required | measured | run |
|---|---|---|---|
| setup, func and shift, SS and FF, with OCV | met | global-route wire estimate, SS func: WNS -1.6 ps, TNS -5.0 ps; FF func +291.9 ps; shift +4,261.8 ps (SS). Not a sign-off figure | grt-19 |
| hold | met in both modes at SS and FF | global route: SS func +15.1 ps, FF func -14.8 ps, SS shift -7.5 ps, FF shift -14.2 ps, all misses on alignment bank 0's inputs. Not a sign-off figure | grt-19 |
| skew within each domain | 80 ps | clk_core 105.8 ps SS, 92.1 ps FF; clk_half 26.1 ps, clk_quarter 16.4 ps (placement wires) | cts-19 |
| skew at the crossing registers | 80 ps | core to half 58.8 ps, core to quarter 32.1 ps at SS | cts-19 |
| insertion delay | 350 ps clk_core, 420 ps divided | clk_core 516.3 ps SS, 331.5 ps FF; clk_half 443.0 / 274.8 ps; clk_quarter 464.5 / 270.9 ps | cts-19 |
| SLVT share | at most 35 % of cells | 4.3 % after global route | grt-19 |
| static IR drop | within 3 % per rail | not measured: no routed database | |
| modulator loop, state read to write-back | at most 8 core cycles | 7 edges by construction, with an RTL assertion in every bench run | RTL |
| latency spread over 20 resets | 0 cycles | 0 cycles | sign-off bench, 7ce3ad6 |
| samples per core cycle in the full-table workload | at least 1.0 | 1.0 | sign-off bench, 7ce3ad6 |
| coverage | 90 % of lines and branches | 100 % of lines, 99.7 % of branches | sign-off coverage, 7ce3ad6 |
| mutants | 85 % over all modules, 70 % in control logic | 29 of 30 (96.7 %), 19 of 20 (95 %) | sign-off mutants, 7ce3ad6 |
| macro area | at least 4,800 um2 | 4,915.7 um2, all 12 macros placed | place-17 |
| planned size | 96,000 cells at most (about 48,000 planned) | 91,273 synthesized, 91,974 after placement repair, 109,941 after the tree and hold repair | place-17, grt-19 |
| utilization | about 54 % at placement | 54.0 % at placement (west 57.6 %, loop 55.7 %, east 36.2 %), 60.5 % after global route | place-17, grt-19 |

## Closed and open

Closed:

- The specification, interface and design review documents, with the minimum delay (8 samples), write-queue depth (97 words), reset lengths, restart rules and register map derived.
- The bit-exact reference model with its own tests, the case generator and ten generated cases.
- The full-size RTL of every unit at NUM_SECTIONS = 4, with all 12 macros behind wrappers. The alignment implements the specification's minimum delay of 8 samples and its 97-word write queue. All ten bench runs pass, and so do coverage and mutants in sign-off.
- Constraints for func and shift, the sign-off configuration, and the flow through global routing: a designed floorplan (core 241.92 by 151.20 um), power grid up to M9 with feed points every 50 um, eight location-ordered scan chains with lockup latches, SLVT clock trees with the dividers tapped where the divided leaves meet the core leaves, and hold repair in one corner and mode per session.
- The project's own scripts: scan shift through every chain of a layout netlist (passes on the global-routed database, 8 chains and 21,924 flops), the four-state reset simulation in Icarus (DR-04, with a run that must fail), the clock-target and SLVT scripts, and the floorplan and scan check.
- CI: `make check` runs sign-off lock, design, bench and coverage, then mutants, the four-state check, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check. It took 848 s on a clean clone of 0ba9871 at 4 threads.

Open (each stands in `signoff/pending` where `signoff` judges it):

- Detailed routing, GDS and the whole sign-off run (`make signoff`). The router's first pass on grt-19 left 49,997 violations, most of them end-of-line keep-outs, shorts and spacing on M2 and M3, and took 51 minutes and 37 GB at 8 threads. The second pass left 10,367 after about 80 minutes and the third 8,653 after about 65, and the run (route-19) was stopped in the fourth.
- The clock targets at SS: clk_core insertion 516 ps against 350 ps and skew 106 ps against 80 ps, and the divided insertion 443 and 465 ps against 420 ps. About 14,800 of the 21,300 core sinks sit behind 355 clock gates on a tree of their own. The skew cost 13,312 hold buffers, which raised utilization from 54 % to 60.5 % and crowd M2.
- Alignment bank 0's clock pin hangs on a leaf 54.5 um away and comes late, which leaves hold misses of up to 14.8 ps on its inputs at FF. The hold ECO stage (`make eco`, flow/eco.tcl) is written for such misses and has not been run yet.
- The scheduler synthesizes to about 9,700 cells against 2,500 planned, the alignment to about 38,000 against 13,000, and the packer to about 5,300 against 2,000. The section sums are mapped into ripple chains although the RTL builds them as prefix adders, because ABC maps the flat design at once.
- Two mutants survive the bench (a pointer-row clock gate's inverted clock, and a bank-read condition stuck at 1 in the alignment). Both look equivalent in effect but are not proved so.

## RTL freeze

The RTL is frozen at commit 5b4335d. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit. At 54 % utilization at placement, with the 9 % that the scan swap adds to the synthesized 18,043 um2 of cells and macros, the frozen netlist gives a core of 241.92 by 151.20 um (36,578 um2) and a die of 246.24 by 155.52 um (38,295 um2).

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
| `flow/` | flow settings and the Tcl for floorplan, power grid, scan, clock tree, hold repair, ECO and checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the floorplan and scan check, scan shift, four-state, clock-target and SLVT scripts |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
