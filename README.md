# agadez-sdm

agadez-sdm is a bank of 64 time-multiplexed eighth-order bandpass delta-sigma modulators for a distributed-antenna hub. It takes each carrier as real 16-bit IF samples over AXI4-Stream, delays each stream by its own trim, noise-shapes it in one pipelined loop of four resonator sections at 1062.5 MHz, and sends 4-bit outputs packed into 64-bit words to the fronthaul framer. The block `agadez_sdm` is hardened flat in ASAP7 (SS, 0.63 V, 100 C) with 12 SRAM macros, five clocks and two modes (func, shift).

![Placed layout](doc/layout_place.png)

## State

This is the trial netlist: the full-size RTL, its specification, reference model, testbench, constraints, sign-off configuration and the flow through placement. Routing, the clock tree and the full sign-off have not been run, and the design is **not signed off**. The figures below come from commit 64cdc8f (runs place-14 and repair-15 in `runs/`, made from a clean checkout) and the runs named beside them.

| target | required | measured | run |
|---|---|---|---|
| setup at SS, func and shift, SS and FF, with OCV | met, no clock groups among the three core clocks | at placement, SS, func, ideal clocks: clk_core WNS -0.5 ps, TNS -1.2 ps after repair (-39.0 ps before); clk_half, clk_quarter, hclk met. Shift and FF not timed | repair-15 |
| hold | met in both modes at SS and FF | +25.6 ps at SS, func, ideal clocks; not a sign-off figure | repair-15 |
| skew within each domain and at crossings | 80 ps | not measured: no clock tree yet | |
| insertion delay | 350 ps clk_core, 420 ps divided | not measured: no clock tree yet | |
| SLVT share | at most 35 % of cells | 0.05 % after placement repair | repair-15 |
| static IR drop | within 3 % per rail | not measured: no routed database | |
| modulator loop, state read to write-back | at most 8 core cycles | 7 edges by construction, with an RTL assertion in every bench run | RTL |
| latency spread over 20 resets | 0 cycles | not measured: the bench run fails on the alignment (below) | |
| samples per core cycle in the full-table workload | at least 1.0 | not measured: the bench run fails on the alignment (below) | |
| macro area | at least 4,800 um2 | 4,915.7 um2, all 12 macros placed | place-14 |
| planned size | 96,000 cells at most (about 48,000 planned) | 74,787 synthesized, 74,458 after placement repair | place-14, repair-15 |
| utilization at placement | about 54 % | 54.4 % of the core (west 56.4 %, loop 55.7 %, east 44.3 %, macros included) | place-14 |

## Closed and open

Closed:

- The specification, interface and design review documents, with the minimum delay (8 samples), write-queue depth (97 words), reset lengths, restart rules and register map derived.
- The bit-exact reference model with its own tests, the case generator and ten generated cases.
- The full-size RTL of every unit at NUM_SECTIONS = 4, with all 12 macros behind wrappers. The first synthesis gave 86,733 cells with ABC's speed script and 74,787 with its area script, well above the plan's 48,000 and below the 96,000 ceiling, so NUM_SECTIONS stays at 4.
- Constraints for func and shift, the sign-off configuration, and the flow through placement with a designed floorplan, power grid and eight location-ordered scan chains. Placed timing at SS with ideal clocks is within 0.5 ps of the core period after repair.
- CI: `make check` runs sign-off lock, design and bench, the flow through global placement, early sign-off on the placed database, and the floorplan and scan check. It took about 13 minutes on this machine at 4 threads.

Open (each stands in `signoff/pending` where `signoff` judges it):

- Every bench run fails. The alignment RTL still reads sample p - T - 4 where the specification sets a minimum delay of 8 samples and a 97-word write queue, makes a beat visible 2 edges early, stores beats of streams without slots (which fills the queue and sets OVERFLOW), and takes a beat captured on a frame-start edge as new. The AHB slave also ignores a transfer in the first hclk cycle after hresetn. Mutants therefore do not run yet, and CI says so.
- In the workload run of the model, four streams overload now and then with the testbench's coefficients (21 overloads in the run); the coefficient rows may need a smaller input gain.
- The scheduler synthesizes to about 9,700 cells against 2,500 planned, the alignment to about 38,000 against 13,000, and the packer to about 5,300 against 2,000.
- Clock trees, routing, GDS, the fast corner, shift-mode timing, power, IR, DRC and LVS have not been run, and neither have the project's own scan-shift, four-state, clock-target and SLVT scripts for the routed design.
- The worst placed paths still end in ripple chains at the end of the multipliers' final additions, although the RTL builds them as prefix adders, because ABC maps the whole flat design at once. Synthesizing the loop apart met every loop stage by more than 270 ps in a trial without wires.

## Using the repository

You need the tools of this machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, and Python 3. `build/` holds every result and is made anew by make. The design counts as signed off only when `signoff run signoff/agadez_sdm.toml` ends in SIGNOFF PASS.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: sign-off lock, design and bench, then mutants once the bench passes, then the flow through global placement, early sign-off on the placed database, and the floorplan and scan check |
| `make bench` | the ten testbench runs in Verilator, with their times and figures |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from `tests/gen_cases.py` |
| `make lint`, `make rtl-synth-check` | Verilator lint and a generic synthesis of the top |
| `make synth`, `make floorplan`, `make place`, `make detail-place`, `make place-repair` | the flow by stage, each saving a database under `build/flow/` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioral models of the three SRAM macros |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the testbench, the case generator and the generated cases |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | flow settings and the Tcl for floorplan, power grid, scan and checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the floorplan and scan check |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
