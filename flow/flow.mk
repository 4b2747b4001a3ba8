# Physical flow targets

FLOW_WORK = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/agadez_sdm/base
FLOW_RTL = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
FLOW_SDC = $(or $(SDC_FILE),constraints/func.sdc)

# The kit's list is replaced, not extended, so it is repeated here. DFFHQx4 has no
# scan twin, RVT is read only for the SDC's port drivers, and synthesis maps to
# LVT only so that SLVT goes where repair needs it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(THREADS) SDC_FILE=$(abspath $(FLOW_SDC)) \
	$(if $(VERILOG_FILES),VERILOG_FILES='$(abspath $(VERILOG_FILES))')

# Stages up to placement repair read the slow corner alone, so that CI's path
# stays short. The clock tree and later stages take both corners.
ORFS_SLOW = $(ORFS) CORNERS=

FLOW_CHECK = $(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/check.tcl

.PHONY: synth floorplan place detail-place place-repair

synth: $(FLOW_WORK)/synth.odb
floorplan: $(FLOW_WORK)/floorplan.odb
place: $(FLOW_WORK)/place.odb
detail-place: $(FLOW_WORK)/detail_place.odb
place-repair: $(FLOW_WORK)/place_repair.odb

$(FLOW_WORK)/synth.odb: $(FLOW_RTL) $(FLOW_SDC) flow/config.mk flow/setup.tcl
	@echo "flow: synthesis with $(THREADS) threads"
	@start=$$(date +%s); \
	$(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth && \
	cp $(FLOW_RESULTS)/1_synth.odb $@ && \
	echo "flow: synthesis took $$(( $$(date +%s) - start )) s"

# The scan swap replaces registers that the SDC's exceptions name, and the
# flow's rewritten copy then loses them, so the project's SDC is put back.
$(FLOW_WORK)/floorplan.odb: $(FLOW_WORK)/synth.odb flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/check.tcl flow/report.tcl
	@echo "flow: floorplan"
	@start=$$(date +%s); \
	$(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-2_1_floorplan && \
	cp $(FLOW_SDC) $(FLOW_RESULTS)/2_1_floorplan.sdc && \
	$(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	$(FLOW_CHECK) CHECK_STAGE=floorplan RUN_LOG_NAME_STEM=2_check && \
	cp $(FLOW_RESULTS)/2_floorplan.odb $@ && \
	echo "flow: floorplan took $$(( $$(date +%s) - start )) s"

$(FLOW_WORK)/place.odb: $(FLOW_WORK)/floorplan.odb flow/hold_mux_nets.tcl flow/connect.tcl flow/port_buffers.tcl flow/dividers.tcl flow/picture.py
	@echo "flow: global placement"
	@start=$$(date +%s); \
	$(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	$(FLOW_CHECK) CHECK_STAGE=place RUN_LOG_NAME_STEM=3_check && \
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $@ && \
	echo "flow: global placement took $$(( $$(date +%s) - start )) s"

$(FLOW_WORK)/detail_place.odb: $(FLOW_WORK)/place.odb
	@echo "flow: detailed placement"
	@start=$$(date +%s); \
	$(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	cp $(FLOW_RESULTS)/3_place.odb $@ && \
	echo "flow: detailed placement took $$(( $$(date +%s) - start )) s"

# The clock-tree stage leaves the repaired placement in 3_place.odb, so the detailed placement
# is put back first for a second run.
$(FLOW_WORK)/place_repair.odb: $(FLOW_WORK)/detail_place.odb flow/place_repair.tcl flow/check.tcl flow/report.tcl
	@echo "flow: placement repair"
	@start=$$(date +%s); \
	cp $(FLOW_WORK)/detail_place.odb $(FLOW_RESULTS)/3_place.odb && \
	$(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_repair && \
	$(FLOW_CHECK) CHECK_STAGE=repair RUN_LOG_NAME_STEM=3_6_check && \
	cp $(FLOW_RESULTS)/3_6_place_repair.odb $@ && \
	echo "flow: placement repair took $$(( $$(date +%s) - start )) s"

# Clock tree, routing and the final database
# Each session loads one corner. With two loaded, a divided clock takes the slow corner's
# latency up to its divider at the fast corner too, and hold repair then pads crossings that
# have no miss. The tree and its setup and hold repair run at SS, hold is then repaired at FF
# in both modes and at SS in shift on placement wires, the core tree's leaves are balanced, and
# hold is repaired once more in the same three corners and modes on the global route's wires, each
# in a session of its own. The placement-repair result stands in for the flow's own 3_place.odb.
FLOW_LATE = $(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_DONT_USE)' FLOW_RVT=1 \
	FLOW_FUNC_SDC=$(abspath constraints/func.sdc) FLOW_SHIFT_SDC=$(abspath constraints/shift.sdc)
# The FF and shift sessions repair to margins below the 15 ps of the SS repair. With the
# project's own clock tree, 5,378 of the 5,858 shift hold paths under 20 ps at FF lay between 10
# and 20 ps (scan hops between registers of one group), and a 20 ps margin padded 5,419 of them
# (cts-42g) where 10 ps padded 494 (cts-42h). Shift is repaired to 10 ps and func at FF to 5.
# On run-53's tree a 5 ps shift margin padded 223 paths where 10 ps padded 5,955, but the global
# route after those sessions then read clk_core's registers up to 498.6 ps against 464.4 ps, the
# balance's target rose from 436.3 to 475.0 ps, and the func session after it stalled at -70.3 ps
# (runs/run-53.rst), so the margin stays 10.
HOLD_MARGIN_FUNC = 5
HOLD_MARGIN_SHIFT = 10
FLOW_HOLD = $(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl HOLD_REPAIR_DESIGN=0 HOLD_OUTPUT_EXTRA=0 \
	HOLD_WIRES=placement HOLD_BUFFER_PERCENT=20
# After the balance, hold is repaired again at FF in both modes, and slew, capacitance and hold
# at SS in shift, each session on the global route's wires of a route of its own
# (flow/hold.tcl). The balance moves the early leaves' registers later, which the sessions ahead
# of it cannot see (run-52: hold at FF -20.9 ps in func and -33.9 ps in shift before its ECO).
# On run-53's tree they found 2,024 endpoints under the margin in func at FF (-33.5 ps) and 971 in
# shift (-50.2 ps), and met it with 1,906 and 969 buffers. Each of these sessions may add at most
# HOLD_LATE_BUFFER_PERCENT % of the cells as buffers, so that a session that stalls ends.
HOLD_MARGIN_LATE = 5
HOLD_LATE_BUFFER_PERCENT = 3
FLOW_HOLD_LATE = $(FLOW_HOLD) HOLD_WIRES=global HOLD_BUFFER_PERCENT=$(HOLD_LATE_BUFFER_PERCENT) \
	HOLD_SLACK_MARGIN=$(HOLD_MARGIN_LATE)
# The shift sessions hold the outputs HOLD_OUTPUT_EXTRA_SHIFT ps further, for the balance's move of
# the reference register (flow/hold.tcl).
HOLD_OUTPUT_EXTRA_SHIFT = 30
# The chains are ordered again on the built tree, at FF, ahead of the hold repair.
FLOW_SCAN_ORDER = $(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scan_order.tcl CORNER=BC \
	SCAN_ORDER_INPUT=4_1_cts SCAN_ORDER_OUTPUT=4_1_scan_order FLOW_SCAN_ORDER=$(CURDIR)/flow/scan_order.py \
	RUN_LOG_NAME_STEM=4_1_scan_order
# The core tree's leaves and macro taps are then balanced on a global route at SS after the hold
# repairs, in a session of their own (flow/clock_balance.tcl).
# Before it, every clock gate whose registers see more than CLOCK_GATE_SLEW_LIMIT ps of clock slew
# at SS on that route's wires becomes CLOCK_GATE_STRONG_CELL; an empty name turns that step off.
# It is off: on run-53's tree, ICGx8DC for the 172 gates over 78 ps (2,409 register clock pins,
# the rank of signoff-52's 1,521 pins over 60 ps at TT) took the registers' arrivals before the
# balance from 339.2-464.4 to 346.6-527.2 ps and its target from 436.3 to 488.5 ps
# (runs/run-53.rst).
CLOCK_GATE_STRONG_CELL ?=
CLOCK_GATE_SLEW_LIMIT ?= 1000
FLOW_BALANCE = $(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/clock_balance.tcl CORNER=WC \
	BALANCE_INPUT=4_4_hold_shift_slow BALANCE_OUTPUT=4_5_clock_balance RUN_LOG_NAME_STEM=4_5_clock_balance \
	CLOCK_GATE_STRONG_CELL=$(CLOCK_GATE_STRONG_CELL) CLOCK_GATE_SLEW_LIMIT=$(CLOCK_GATE_SLEW_LIMIT)

.PHONY: tree clock-tree global-route detail-route final final-stage eco-plan eco-plan-clock eco-whatif eco-apply eco-route eco-swap

clock-tree: $(FLOW_WORK)/cts.odb
tree: $(FLOW_WORK)/tree.odb
global-route: $(FLOW_WORK)/grt.odb
detail-route: $(FLOW_WORK)/route.odb
final: $(FLOW_WORK)/final.odb

# The tree and its scan order are saved before the hold repairs and the balance, so that a change
# to those starts from that database.
$(FLOW_WORK)/tree.odb: $(FLOW_WORK)/place_repair.odb flow/clock.tcl flow/clock_gates.tcl flow/clock_tree.tcl flow/clock_repair.tcl flow/unclocked.tcl \
  flow/scan_order.tcl flow/scan_order.py
	@echo "flow: clock tree"
	@start=$$(date +%s); \
	cp $(FLOW_WORK)/place_repair.odb $(FLOW_RESULTS)/3_place.odb && \
	cp constraints/func.sdc $(FLOW_RESULTS)/3_place.sdc && \
	$(FLOW_LATE) do-4_1_cts && \
	$(FLOW_SCAN_ORDER) && \
	cp $(FLOW_RESULTS)/4_1_scan_order.odb $@ && \
	echo "flow: clock tree took $$(( $$(date +%s) - start )) s"

$(FLOW_WORK)/cts.odb: $(FLOW_WORK)/tree.odb flow/hold.tcl flow/unclocked.tcl flow/clock_balance.tcl flow/route_layers.tcl flow/signal_wires.tcl
	@echo "flow: hold repair and clock balance"
	@start=$$(date +%s); \
	cp $(FLOW_WORK)/tree.odb $(FLOW_RESULTS)/4_1_scan_order.odb && \
	$(FLOW_HOLD) HOLD_SLACK_MARGIN=$(HOLD_MARGIN_FUNC) CORNER=BC HOLD_MODE=func HOLD_INPUT=4_1_scan_order HOLD_OUTPUT=4_2_hold_func_fast \
	  RUN_LOG_NAME_STEM=4_2_hold_func_fast && \
	$(FLOW_HOLD) HOLD_SLACK_MARGIN=$(HOLD_MARGIN_SHIFT) CORNER=BC HOLD_MODE=shift HOLD_INPUT=4_2_hold_func_fast HOLD_OUTPUT=4_3_hold_shift_fast \
	  HOLD_OUTPUT_EXTRA=$(HOLD_OUTPUT_EXTRA_SHIFT) RUN_LOG_NAME_STEM=4_3_hold_shift_fast && \
	$(FLOW_HOLD) HOLD_SLACK_MARGIN=$(HOLD_MARGIN_SHIFT) CORNER=WC HOLD_MODE=shift HOLD_INPUT=4_3_hold_shift_fast HOLD_OUTPUT=4_4_hold_shift_slow \
	  HOLD_OUTPUT_EXTRA=$(HOLD_OUTPUT_EXTRA_SHIFT) RUN_LOG_NAME_STEM=4_4_hold_shift_slow && \
	$(FLOW_BALANCE) && \
	$(FLOW_HOLD_LATE) CORNER=BC HOLD_MODE=func HOLD_INPUT=4_5_clock_balance HOLD_OUTPUT=4_6_hold_func_fast_late \
	  RUN_LOG_NAME_STEM=4_6_hold_func_fast_late && \
	$(FLOW_HOLD_LATE) CORNER=BC HOLD_MODE=shift HOLD_INPUT=4_6_hold_func_fast_late HOLD_OUTPUT=4_7_hold_shift_fast_late \
	  HOLD_OUTPUT_EXTRA=$(HOLD_OUTPUT_EXTRA_SHIFT) RUN_LOG_NAME_STEM=4_7_hold_shift_fast_late && \
	$(FLOW_HOLD_LATE) CORNER=WC HOLD_MODE=shift HOLD_INPUT=4_7_hold_shift_fast_late HOLD_OUTPUT=4_8_hold_shift_slow_late \
	  HOLD_OUTPUT_EXTRA=$(HOLD_OUTPUT_EXTRA_SHIFT) HOLD_REPAIR_DESIGN=1 RUN_LOG_NAME_STEM=4_8_hold_shift_slow_late && \
	cp $(FLOW_RESULTS)/4_8_hold_shift_slow_late.odb $(FLOW_RESULTS)/4_cts.odb && \
	cp $(FLOW_RESULTS)/4_cts.odb $@ && \
	echo "flow: hold repair and clock balance took $$(( $$(date +%s) - start )) s"

# The repair after global routing keeps 30 % of slew and 20 % of capacitance in hand and removes no
# buffer. On run-40's route, sign-off's extraction gave 27 to 38 % more slew than this estimate,
# and the timing repair's removal of two buffers after the design repair merged nets into ones of
# 17 and 18 loads that stayed over the slew limit (runs/slew-42.rst). Hold at FF is not repaired after
# this stage's setup repair: sessions of one corner at FF there (run-43) put 1,286 buffers on paths
# whose setup at SS they cannot see, and setup before the ECO fell from -20.7 to -156.9 ps. The
# sessions at the end of the tree stage come ahead of this repair, which can mend their setup.
$(FLOW_WORK)/grt.odb: $(FLOW_WORK)/cts.odb flow/global_route_pre.tcl flow/route_layers.tcl flow/signal_wires.tcl
	@echo "flow: global route"
	@start=$$(date +%s); \
	$(FLOW_LATE) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/global_route_pre.tcl SLEW_MARGIN=30 CAP_MARGIN=20 \
	  SKIP_BUFFER_REMOVAL=1 do-5_1_grt && \
	cp $(FLOW_RESULTS)/5_1_grt.odb $@ && \
	echo "flow: global route took $$(( $$(date +%s) - start )) s"

# The detailed router runs until no violation is left. ROUTE_LAST_PASS (numbered from 0) stops it
# earlier, violations or not, for a trial; a release leaves it empty.
ROUTE_LAST_PASS ?=
ECO_ROUTE_LAST_PASS ?= 9

$(FLOW_WORK)/route.odb: $(FLOW_WORK)/grt.odb
	@echo "flow: detailed route$(if $(ROUTE_LAST_PASS), to pass $(ROUTE_LAST_PASS))"
	@start=$$(date +%s); \
	$(FLOW_LATE) $(if $(ROUTE_LAST_PASS),DETAILED_ROUTE_END_ITERATION=$(ROUTE_LAST_PASS)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	cp $(FLOW_RESULTS)/5_route.odb $@ && \
	echo "flow: detailed route took $$(( $$(date +%s) - start )) s"

# Final stage: fill, the final database and its report, GDS and the layout picture
FLOW_FINAL = $(FLOW_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	klayout -zz -r flow/layout_picture.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=$(FLOW_WORK)/final.png

# The final stage alone, on whatever 5_route.odb holds
final-stage:
	$(FLOW_FINAL)

# The final stage runs once on the routed database, whose SPEF the hold ECO reads, and once
# more after the ECO.
$(FLOW_WORK)/final_pre_eco.odb: $(FLOW_WORK)/route.odb flow/layout_picture.py
	@echo "flow: final stage on the routed database"
	@start=$$(date +%s); \
	$(FLOW_FINAL) && \
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_WORK)/final_pre_eco.spef && \
	cp $(FLOW_RESULTS)/6_final.odb $@ && \
	echo "flow: final stage took $$(( $$(date +%s) - start )) s"

# ECO on the routed database, in place
# Sign-off times the routed database (its slack check alone, which also writes its SPEF of each
# corner), and sessions of one corner and one mode each on that SPEF plan the ECO
# (flow/eco_vt.tcl): cells on failing hold paths move to RVT at FF, first in func and then in
# shift, then cells on failing setup paths to SLVT at SS, the drivers of nets over the slew limit to
# SLVT at SS and FF, and what is then left is listed: hold endpoints under the margin, nets still
# over the slew limit, and clock nets with a pin over ECO_CLOCK_SLEW at TT. One session at SS
# (flow/eco_apply.tcl) then makes the swaps, buffers the listed hold endpoints, splits the listed
# nets, gives the slow clock nets a second driver, places the new cells with the others locked,
# and routes the changed nets and the nets at the router's last markers among the wires that
# stay. The final stage then runs on that route.
# Swaps keep each cell's footprint and pins, so they need no new wires; on eco-31 the swaps alone
# took setup at SS from -94.1 to +5.1 ps and hold at FF from -16.6 to -6.4 ps on sign-off's SPEF.
ECO_HOLD_MARGIN ?= 3
ECO_SETUP_MARGIN ?= 5
ECO_TIMING = $(FLOW_WORK)/eco_timing
ECO_LISTS = $(abspath $(FLOW_WORK))/eco
ECO_DRC_REPORT ?= $(abspath $(FLOW_WORK))/reports/asap7/agadez_sdm/base/5_route_drc.rpt
ECO_INPUT ?= 5_4_pre_eco
# The clock list takes register clock pins over sign-off's 60 ps at TT. At 58 ps it also took two
# write-queue entries' leaf nets, whose clones moved their registers' clocks and, on placement
# wires, took scan hops beside them 8.7 ps nearer to a hold miss at FF (tried for eco-37).
ECO_VT = $(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl ECO_INPUT=$(ECO_INPUT) \
	ECO_TIMING=$(abspath $(ECO_TIMING)) ECO_CLOCK_SLEW=60
ECO_SWAP_LISTS = $(addprefix $(ECO_LISTS)/,1_hold_func.txt 2_hold_shift.txt 3_setup.txt 4_slew_ss.txt 5_slew_ff.txt)
# ECO_HOLD_EXTRA names more hold lists ("pin hold" lines), for endpoints that the clock edits
# take under the margin (runs/eco-37-hold.txt).
ECO_HOLD_EXTRA ?=
# ECO_SWAP_EXTRA names more swap lists ("instance vt" lines), applied after the plan's
# (runs/eco-38-swaps.txt).
ECO_SWAP_EXTRA ?=
# Hold buffers go only where setup at SS keeps ECO_HOLD_SETUP_MIN ps; a clock net's far loads are
# those over ECO_CLOCK_REACH um (Manhattan) from its driver, in groups of ECO_CLOCK_GROUP. The new
# clock driver stands three quarters of the way to its loads: halfway, eco-33's clock cells left
# 50 to 60 um to their far loads and 69 to 76 ps at TT (signoff-36).
FLOW_ECO = $(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl CORNER=WC ECO_CORNER=SS ECO_INPUT=$(ECO_INPUT) \
	ECO_TIMING=$(abspath $(ECO_TIMING)) ECO_SWAPS="$(ECO_SWAP_LISTS) $(ECO_SWAP_EXTRA)" \
	ECO_HOLD_PLANS="$(ECO_LISTS)/6_plan_func.txt $(ECO_LISTS)/7_plan_shift.txt $(ECO_HOLD_EXTRA)" \
	ECO_SLEW_PLANS="$(ECO_LISTS)/4_slew_ss.txt $(ECO_LISTS)/5_slew_ff.txt" ECO_CLOCK_PLANS=$(ECO_LISTS)/8_clock.txt \
	ECO_DRC_REPORT=$(ECO_DRC_REPORT) ECO_HOLD_SETUP_MIN=40 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
	ECO_SPLIT_FANOUT=8 ECO_SPLIT_GROUP=12 ECO_SPLIT_BUFFER=BUFx4f_ASAP7_75t_SL \
	ECO_CLOCK_REACH=30 ECO_CLOCK_GROUP=3 ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_SL ECO_CLOCK_SHARE=0.75
FLOW_ECO_ROUTE = $(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl CORNER=WC \
	ECO_ROUTE_LAST_PASS=$(ECO_ROUTE_LAST_PASS) ECO_ROUTE_ATTEMPTS=4

# The plan's sessions, in order; each applies the lists before it
# eco_session: ORFS corner, sign-off corner, mode, phase, margin (ps), lists applied, list written
eco_session = $(ECO_VT) CORNER=$(1) ECO_CORNER=$(2) ECO_MODE=$(3) ECO_PHASE=$(4) ECO_MARGIN=$(5) \
	ECO_APPLY="$(6)" ECO_OUTPUT=$(ECO_LISTS)/$(7) RUN_LOG_NAME_STEM=5_5_eco_$(basename $(7))
ECO_CLOCK_SESSION = $(call eco_session,TC,TT,func,clock,0,$(ECO_SWAP_LISTS),8_clock.txt)
eco-plan:
	@mkdir -p $(ECO_LISTS)
	$(call eco_session,BC,FF,func,hold,$(ECO_HOLD_MARGIN),,1_hold_func.txt)
	$(call eco_session,BC,FF,shift,hold,$(ECO_HOLD_MARGIN),$(wordlist 1,1,$(ECO_SWAP_LISTS)),2_hold_shift.txt)
	$(call eco_session,WC,SS,func,setup,$(ECO_SETUP_MARGIN),$(wordlist 1,2,$(ECO_SWAP_LISTS)),3_setup.txt)
	$(call eco_session,WC,SS,func,slew,0,$(wordlist 1,3,$(ECO_SWAP_LISTS)),4_slew_ss.txt)
	$(call eco_session,BC,FF,func,slew,0,$(wordlist 1,4,$(ECO_SWAP_LISTS)),5_slew_ff.txt)
	$(call eco_session,BC,FF,func,plan,$(ECO_HOLD_MARGIN),$(ECO_SWAP_LISTS),6_plan_func.txt)
	$(call eco_session,BC,FF,shift,plan,$(ECO_HOLD_MARGIN),$(ECO_SWAP_LISTS),7_plan_shift.txt)
	$(ECO_CLOCK_SESSION)

# The clock session alone, on lists that an earlier eco-plan wrote
eco-plan-clock:
	$(ECO_CLOCK_SESSION)

# What-if of the edits (eco-apply's 5_5_eco_placed against ECO_INPUT) at FF in func, before their
# route: scripts/eco_whatif.py lists in 9_whatif.txt the hold endpoints that the edits take under
# ECO_HOLD_MARGIN, for a second eco-apply with ECO_HOLD_EXTRA=$(ECO_LISTS)/9_whatif.txt.
eco_whatif_session = $(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_whatif.tcl CORNER=BC ECO_CORNER=FF \
	ECO_MODE=func ECO_TIMING=$(abspath $(ECO_TIMING)) WHATIF_DB=$(abspath $(FLOW_RESULTS))/$(1).odb \
	WHATIF_SPEF=$(2) WHATIF_OUT=$(ECO_LISTS)/$(3) RUN_LOG_NAME_STEM=5_5_eco_$(basename $(3))
eco-whatif:
	$(call eco_whatif_session,$(ECO_INPUT),$(abspath $(ECO_TIMING))/parasitics/FF.spef,whatif_signoff.txt)
	$(call eco_whatif_session,$(ECO_INPUT),,whatif_before.txt)
	$(call eco_whatif_session,5_5_eco_placed,,whatif_after.txt)
	python3 scripts/eco_whatif.py --signoff $(ECO_LISTS)/whatif_signoff.txt \
	  --before $(ECO_LISTS)/whatif_before.txt --after $(ECO_LISTS)/whatif_after.txt \
	  --margin $(ECO_HOLD_MARGIN) --planned $(ECO_LISTS)/6_plan_func.txt $(ECO_LISTS)/7_plan_shift.txt \
	  --out $(ECO_LISTS)/9_whatif.txt

# The session of the edits, and the route of the changed nets
eco-apply:
	$(FLOW_ECO) ECO_OUTPUT=5_5_eco_placed RUN_LOG_NAME_STEM=5_5_eco_apply

eco-route:
	$(FLOW_ECO_ROUTE) ECO_INPUT=5_5_eco_placed ECO_OUTPUT=5_5_eco RUN_LOG_NAME_STEM=5_5_eco_route

# The plan's Vt swaps alone on the routed database, with no other edit and no route
eco-swap:
	$(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl CORNER=WC ECO_CORNER=SS ECO_INPUT=$(ECO_INPUT) \
	  ECO_TIMING=$(abspath $(ECO_TIMING)) ECO_SWAPS="$(ECO_SWAP_LISTS) $(ECO_SWAP_EXTRA)" ECO_OUTPUT=5_5_eco_swap RUN_LOG_NAME_STEM=5_5_eco_swap

# The ECO round of `make final` (and so of `make signoff`): ECO_ROUND = swap makes the plan's Vt
# swaps alone (make eco-swap), which keep every footprint and pin and need no new wires; ECO_ROUND
# = route also buffers hold endpoints, splits nets and clones slow clock drivers, and routes the
# changed nets (make eco-apply, make eco-route). The route alone took 10,610 to 14,120 s at 12
# threads (eco-33, eco-35, eco-37), so with it the chain from a clean checkout is longer than a
# working session, and swap is the default.
ECO_ROUND ?= swap
ifeq ($(filter swap route,$(ECO_ROUND)),)
$(error ECO_ROUND is '$(ECO_ROUND)'; it must be swap or route)
endif
ECO_ROUND_STEPS = $(if $(filter route,$(ECO_ROUND)),\
	$(MAKE) --no-print-directory eco-apply && $(MAKE) --no-print-directory eco-route && \
	cp $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_RESULTS)/5_route.odb,\
	$(MAKE) --no-print-directory eco-swap && \
	cp $(FLOW_RESULTS)/5_5_eco_swap.odb $(FLOW_RESULTS)/5_route.odb)

# Sign-off's slack check reads the macros' views from make macro-views. MACRO_VIEWS is defined in
# scripts/macros.mk, which the Makefile includes after this file, so as a prerequisite here it was
# empty: the release run from a clean checkout (run-40) stopped at this step without the views.
$(FLOW_WORK)/final.odb: $(FLOW_WORK)/final_pre_eco.odb flow/eco_vt.tcl flow/eco_apply.tcl flow/eco_route.tcl \
  flow/eco_swap.tcl flow/eco_common.tcl flow/unclocked.tcl
	@echo "flow: ECO on the routed database ($(ECO_ROUND))"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory macro-views && \
	signoff run $(SIGNOFF_CONFIG) --only slack -D build=$(BUILD) -j $(THREADS) --out $(ECO_TIMING); \
	test -f $(ECO_TIMING)/parasitics/SS.spef && test -f $(ECO_TIMING)/parasitics/FF.spef && \
	cp $(FLOW_WORK)/route.odb $(FLOW_RESULTS)/$(ECO_INPUT).odb && \
	$(MAKE) --no-print-directory eco-plan && \
	$(ECO_ROUND_STEPS) && \
	$(FLOW_FINAL) && \
	cp $(FLOW_RESULTS)/6_final.odb $@ && \
	echo "flow: ECO and final stage took $$(( $$(date +%s) - start )) s"
