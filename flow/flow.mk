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

$(FLOW_WORK)/place.odb: $(FLOW_WORK)/floorplan.odb flow/connect.tcl flow/port_buffers.tcl flow/dividers.tcl flow/picture.py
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
# have no miss. The tree and its setup and hold repair run at SS, and hold is then repaired
# at FF in both modes and at SS in shift, each in a session of its own. The placement-repair
# result stands in for the flow's own 3_place.odb.
FLOW_LATE = $(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	FLOW_FUNC_SDC=$(abspath constraints/func.sdc) FLOW_SHIFT_SDC=$(abspath constraints/shift.sdc)
# The FF and shift sessions repair to margins below the 15 ps of the SS repair, with which the FF
# session found 15,703 functional endpoints to pad, most of them plain register-to-register
# paths. On route-23, repaired to 5 ps on placement wires, the routed design missed hold by up to
# 25.5 ps in func at FF and by 56.8 to 84.7 ps in shift, mostly from scan_in ports and on chain
# hops into gated branches. Shift is now repaired to 20 ps (func at FF stays at 5): shift paths
# have over 4 ns of setup to spare and scan data pins are not timed in func, so the shift
# margin costs func nothing. The rest is left to the hold ECO on the routed database.
HOLD_MARGIN_FUNC = 5
HOLD_MARGIN_SHIFT = 20
FLOW_HOLD = $(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl
# The chains are ordered again on the built tree, at FF, ahead of the hold repair.
FLOW_SCAN_ORDER = $(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scan_order.tcl CORNER=BC \
	SCAN_ORDER_INPUT=4_1_cts SCAN_ORDER_OUTPUT=4_1_scan_order FLOW_SCAN_ORDER=$(CURDIR)/flow/scan_order.py \
	RUN_LOG_NAME_STEM=4_1_scan_order

.PHONY: clock-tree global-route detail-route final

clock-tree: $(FLOW_WORK)/cts.odb
global-route: $(FLOW_WORK)/grt.odb
detail-route: $(FLOW_WORK)/route.odb
final: $(FLOW_WORK)/final.odb

$(FLOW_WORK)/cts.odb: $(FLOW_WORK)/place_repair.odb flow/clock.tcl flow/clock_repair.tcl flow/hold.tcl \
  flow/scan_order.tcl flow/scan_order.py
	@echo "flow: clock tree"
	@start=$$(date +%s); \
	cp $(FLOW_WORK)/place_repair.odb $(FLOW_RESULTS)/3_place.odb && \
	cp constraints/func.sdc $(FLOW_RESULTS)/3_place.sdc && \
	$(FLOW_LATE) do-4_1_cts && \
	$(FLOW_SCAN_ORDER) && \
	$(FLOW_HOLD) HOLD_SLACK_MARGIN=$(HOLD_MARGIN_FUNC) CORNER=BC HOLD_MODE=func HOLD_INPUT=4_1_scan_order HOLD_OUTPUT=4_2_hold_func_fast \
	  RUN_LOG_NAME_STEM=4_2_hold_func_fast && \
	$(FLOW_HOLD) HOLD_SLACK_MARGIN=$(HOLD_MARGIN_SHIFT) CORNER=BC HOLD_MODE=shift HOLD_INPUT=4_2_hold_func_fast HOLD_OUTPUT=4_3_hold_shift_fast \
	  RUN_LOG_NAME_STEM=4_3_hold_shift_fast && \
	$(FLOW_HOLD) HOLD_SLACK_MARGIN=$(HOLD_MARGIN_SHIFT) CORNER=WC HOLD_MODE=shift HOLD_INPUT=4_3_hold_shift_fast HOLD_OUTPUT=4_4_hold_shift_slow \
	  RUN_LOG_NAME_STEM=4_4_hold_shift_slow && \
	cp $(FLOW_RESULTS)/4_4_hold_shift_slow.odb $(FLOW_RESULTS)/4_cts.odb && \
	cp $(FLOW_RESULTS)/4_cts.odb $@ && \
	echo "flow: clock tree took $$(( $$(date +%s) - start )) s"

$(FLOW_WORK)/grt.odb: $(FLOW_WORK)/cts.odb flow/route_layers.tcl
	@echo "flow: global route"
	@start=$$(date +%s); \
	$(FLOW_LATE) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_layers.tcl do-5_1_grt && \
	cp $(FLOW_RESULTS)/5_1_grt.odb $@ && \
	echo "flow: global route took $$(( $$(date +%s) - start )) s"

# The detailed router stops after pass ROUTE_LAST_PASS (numbered from 0), violations or not, or
# earlier once none are left. On route-23 the first four passes took 46, 69, 67 and about 40
# minutes at 8 threads and left 44,306, 8,780, 7,068 and 370 violations. On route-25 the fifth
# pass took 18 minutes and left 83, and the sixth took over 21, so the later passes cost a
# quarter to a half of the first each; six of them add about two hours. The kit's 64 would not end within a working session if the count stalled. The
# violations left are sign-off's routing and DRC misses.
ROUTE_LAST_PASS ?= 9

$(FLOW_WORK)/route.odb: $(FLOW_WORK)/grt.odb
	@echo "flow: detailed route, passes 0 to $(ROUTE_LAST_PASS)"
	@start=$$(date +%s); \
	$(FLOW_LATE) DETAILED_ROUTE_END_ITERATION=$(ROUTE_LAST_PASS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	cp $(FLOW_RESULTS)/5_route.odb $@ && \
	echo "flow: detailed route took $$(( $$(date +%s) - start )) s"

# Final stage: fill, the final database and its report, GDS and the layout picture
FLOW_FINAL = $(FLOW_LATE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	klayout -zz -r flow/layout_picture.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd image=$(FLOW_WORK)/final.png

# The final stage runs once on the routed database, whose SPEF the hold ECO reads, and once
# more after the ECO.
$(FLOW_WORK)/final_pre_eco.odb: $(FLOW_WORK)/route.odb flow/layout_picture.py
	@echo "flow: final stage on the routed database"
	@start=$$(date +%s); \
	$(FLOW_FINAL) && \
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_WORK)/final_pre_eco.spef && \
	cp $(FLOW_RESULTS)/6_final.odb $@ && \
	echo "flow: final stage took $$(( $$(date +%s) - start )) s"

# ECO on the routed database
# Sign-off times the routed database (its slack check alone), flow/eco_plan.py turns that into a
# hold plan, and one session at SS in func splits the nets that break the slew limit, sizes cells
# for setup and puts in the planned hold buffers (flow/eco.tcl). The changed placement is then
# routed again from a new global route, in a flow variant of its own, and the final stage runs
# on that route. Hold is planned at every corner of both modes with 2 ps to spare
# (ECO_HOLD_MARGIN): sign-off's hold uncertainty is on top of it.
ECO_HOLD_MARGIN ?= 2
ECO_SETUP_MARGIN ?= 10
ECO_TIMING = $(FLOW_WORK)/eco_timing
ECO_RESULTS = $(FLOW_WORK)/results/asap7/agadez_sdm/eco
FLOW_ECO = $(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl CORNER=WC \
	ECO_SPEF=$(abspath $(FLOW_WORK))/final_pre_eco.spef ECO_HOLD_PLAN=$(abspath $(FLOW_WORK))/eco_hold_plan.txt \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_SPLIT_FANOUT=8 ECO_SPLIT_GROUP=12 ECO_SPLIT_BUFFER=BUFx4f_ASAP7_75t_L ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L

# The new global route keeps the ECO's cells as they are: its own repair would work from
# global-route estimates, where the ECO's plan comes from sign-off's extracted timing. Padding is
# off, because the ECO places its cells without it and the stage's placement check then fails
# on 863 cells beside them (DPL-0033, on route-27's ECO).
FLOW_ECO_ROUTE = $(FLOW_LATE) FLOW_VARIANT=eco PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_layers.tcl \
	SKIP_INCREMENTAL_REPAIR=1 CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0 DETAILED_ROUTE_END_ITERATION=$(ROUTE_LAST_PASS) \
	do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_WORK)/final.odb: $(FLOW_WORK)/final_pre_eco.odb flow/eco.tcl flow/eco_plan.py flow/eco_strip.tcl $(MACRO_VIEWS)
	@echo "flow: ECO on the routed database"
	@start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) --only slack -D build=$(BUILD) -j $(THREADS) --out $(ECO_TIMING); \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) python3 flow/eco_plan.py $(ECO_TIMING)/timing $(FLOW_WORK)/eco_hold_plan.txt && \
	cp $(FLOW_WORK)/route.odb $(FLOW_RESULTS)/5_4_pre_eco.odb && \
	$(FLOW_ECO) ECO_INPUT=5_4_pre_eco ECO_OUTPUT=5_5_eco RUN_LOG_NAME_STEM=5_5_eco && \
	$(FLOW_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_strip.tcl ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco_strip \
	  RUN_LOG_NAME_STEM=5_6_eco_strip && \
	mkdir -p $(ECO_RESULTS) && \
	cp $(FLOW_RESULTS)/5_6_eco_strip.odb $(ECO_RESULTS)/4_cts.odb && \
	cp $(FLOW_RESULTS)/4_cts.sdc $(ECO_RESULTS)/4_cts.sdc && \
	echo "flow: ECO placement routed again, passes 0 to $(ROUTE_LAST_PASS)" && \
	$(FLOW_ECO_ROUTE) && \
	cp $(ECO_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.odb && \
	$(FLOW_FINAL) && \
	cp $(FLOW_RESULTS)/6_final.odb $@ && \
	echo "flow: ECO, route and final stage took $$(( $$(date +%s) - start )) s"
