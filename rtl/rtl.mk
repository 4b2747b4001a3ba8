# RTL lint and synthesis check

RTL_TOP := agadez_sdm
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_MODELS := tb/kit_cells.sv $(wildcard macros/*.sv)
RTL_CHECK_DIR = $(BUILD)/rtl
RTL_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Kit cells that the RTL instantiates, and the macros, read as black boxes
RTL_LIBS = $(RTL_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(RTL_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(RTL_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(RTL_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(RTL_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(RTL_LIB_DIR)/fakeram_256x64.lib \
	$(RTL_LIB_DIR)/fakeregfile_64x64.lib \
	$(RTL_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: lint rtl-synth-check

# Lint the RTL with the kit cell and macro models as libraries, so that only RTL is judged
lint:
	@echo "lint: verilator -Wall on $(words $(RTL_FILES)) RTL files"
	verilator --lint-only -Wall --top-module $(RTL_TOP) $(addprefix -v ,$(RTL_MODELS)) $(RTL_FILES)
	@echo "lint: clean"

# Synthesize the top to generic gates and fail on a latch, a loop or a bad driver
rtl-synth-check:
	@mkdir -p $(RTL_CHECK_DIR)
	@echo "rtl-synth-check: yosys on $(words $(RTL_FILES)) RTL files"
	@yosys -q -l $(RTL_CHECK_DIR)/synth_check.log -p " \
		$(foreach lib,$(RTL_LIBS),read_liberty -lib $(lib);) \
		read_slang --top $(RTL_TOP) $(RTL_FILES); \
		hierarchy -check -top $(RTL_TOP); \
		synth -top $(RTL_TOP) -flatten; \
		check -assert; \
		select -assert-none t:\$$_DLATCH* t:\$$_SR_* t:\$$dlatch t:\$$sr; \
		tee -q -o $(RTL_CHECK_DIR)/synth_check_stat.txt stat"
	@echo "rtl-synth-check: $$(awk '/ cells$$/ {print $$1; exit}' $(RTL_CHECK_DIR)/synth_check_stat.txt) generic cells, report in $(RTL_CHECK_DIR)/synth_check_stat.txt"
