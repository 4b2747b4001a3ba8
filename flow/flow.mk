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

$(FLOW_WORK)/synth.odb: $(FLOW_RTL) $(FLOW_SDC) flow/config.mk flow/flow.mk flow/setup.tcl
	@echo "flow: synthesis with $(THREADS) threads"
	@start=$$(date +%s); \
	$(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth && \
	cp $(FLOW_RESULTS)/1_synth.odb $@ && \
	echo "flow: synthesis took $$(( $$(date +%s) - start )) s"

# The scan swap replaces registers that the SDC's exceptions name, and the
# flow's rewritten copy then loses them, so the project's SDC is put back.
$(FLOW_WORK)/floorplan.odb: $(FLOW_WORK)/synth.odb flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/check.tcl
	@echo "flow: floorplan"
	@start=$$(date +%s); \
	$(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-2_1_floorplan && \
	cp $(FLOW_SDC) $(FLOW_RESULTS)/2_1_floorplan.sdc && \
	$(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	$(FLOW_CHECK) CHECK_STAGE=floorplan RUN_LOG_NAME_STEM=2_check && \
	cp $(FLOW_RESULTS)/2_floorplan.odb $@ && \
	echo "flow: floorplan took $$(( $$(date +%s) - start )) s"

$(FLOW_WORK)/place.odb: $(FLOW_WORK)/floorplan.odb flow/connect.tcl flow/picture.py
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

$(FLOW_WORK)/place_repair.odb: $(FLOW_WORK)/detail_place.odb flow/place_repair.tcl flow/check.tcl
	@echo "flow: placement repair"
	@start=$$(date +%s); \
	$(ORFS_SLOW) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_repair && \
	$(FLOW_CHECK) CHECK_STAGE=repair RUN_LOG_NAME_STEM=3_6_check && \
	cp $(FLOW_RESULTS)/3_6_place_repair.odb $@ && \
	echo "flow: placement repair took $$(( $$(date +%s) - start )) s"
