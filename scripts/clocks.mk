# Clock tree, SLVT and layout utilization targets

CLOCK_DB ?=
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_THREADS ?= 2
CLOCK_OUT = $(BUILD)/clocks

# Liberty lists of one corner, as the flow settings give them
CLOCK_ORFS_PRINT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(CLOCK_OUT))/orfs print-$(1)_LIB_FILES \
	| sed -n 's/^$(1)_LIB_FILES: //p'
CLOCK_ORFS_PRINT_MACROS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(CLOCK_OUT))/orfs print-MACRO_LIBS \
	| sed -n 's/^MACRO_LIBS: //p'

.PHONY: clock-targets slvt-share layout-floorplan port-figures

# Each corner and mode runs in a session of its own, because a generated clock's latency
# mixes corners when several are loaded.
clock-targets:
	@test -n "$(CLOCK_DB)" || { echo "clock-targets: FAIL no database, give CLOCK_DB=<odb>"; exit 1; }
	@mkdir -p $(CLOCK_OUT)
	@export CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7; \
	export CLOCK_LIBS_SLOW="$$($(call CLOCK_ORFS_PRINT,SLOW))" CLOCK_LIBS_FAST="$$($(call CLOCK_ORFS_PRINT,FAST))"; \
	failed=""; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    echo "clock-targets: $$corner corner, $$mode mode"; \
	    CLOCK_CORNER=$$corner CLOCK_MODE=$$mode openroad -no_splash -threads $(CLOCK_THREADS) -exit \
	      scripts/clock_targets.tcl > $(CLOCK_OUT)/clock_targets_$${corner}_$${mode}.log 2>&1; \
	    status=$$?; \
	    grep -E '^clock_targets:| (PASS|FAIL|report) |measured ps' \
	      $(CLOCK_OUT)/clock_targets_$${corner}_$${mode}.log; \
	    [ $$status -eq 0 ] || failed="$$failed $$corner/$$mode"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-targets: FAIL in$$failed (logs in $(CLOCK_OUT))"; exit 1; fi; \
	echo "clock-targets: all targets met at both corners"

slvt-share:
	@test -n "$(CLOCK_DB)" || { echo "slvt-share: FAIL no database, give CLOCK_DB=<odb>"; exit 1; }
	@mkdir -p $(CLOCK_OUT)
	@SLVT_DB=$(abspath $(CLOCK_DB)) openroad -no_splash -threads 1 -exit scripts/slvt_share.tcl \
	  > $(CLOCK_OUT)/slvt_share.log 2>&1; status=$$?; \
	grep -v '^\[' $(CLOCK_OUT)/slvt_share.log; exit $$status

# Utilization by region is the floorplan check's own, run here on the layout database
layout-floorplan:
	@test -n "$(CLOCK_DB)" || { echo "layout-floorplan: FAIL no database, give CLOCK_DB=<odb>"; exit 1; }
	FLOORPLAN_DB=$(CLOCK_DB) FLOW_CONFIG=flow/config.mk SCAN_STITCHED=1 \
	  openroad -no_splash -threads 1 -exit scripts/check_floorplan.tcl

# Port figures of the integration notes at SS, TT and FF, on sign-off's SPEF (FIGURES_SPEF_DIR)
FIGURES_SPEF_DIR ?= $(BUILD)/signoff/full/parasitics
port-figures:
	@test -n "$(CLOCK_DB)" || { echo "port-figures: FAIL no database, give CLOCK_DB=<odb>"; exit 1; }
	@mkdir -p $(CLOCK_OUT)
	@export PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FIGURES_DB=$(abspath $(CLOCK_DB)); \
	typical="$$($(call CLOCK_ORFS_PRINT,TC_NLDM)) $$($(CLOCK_ORFS_PRINT_MACROS)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"; \
	for corner in SS TT FF; do \
	  case $$corner in SS) libs="$$($(call CLOCK_ORFS_PRINT,SLOW))";; FF) libs="$$($(call CLOCK_ORFS_PRINT,FAST))";; TT) libs="$$typical";; esac; \
	  FIGURES_CORNER=$$corner FIGURES_SPEF=$(abspath $(FIGURES_SPEF_DIR))/$$corner.spef FIGURES_LIBS="$$libs" \
	    openroad -no_splash -threads $(CLOCK_THREADS) -exit scripts/port_figures.tcl > $(CLOCK_OUT)/port_figures_$$corner.log 2>&1; \
	  status=$$?; grep '^port_figures:' $(CLOCK_OUT)/port_figures_$$corner.log; \
	  [ $$status -eq 0 ] || { echo "port-figures: FAIL at $$corner, see $(CLOCK_OUT)/port_figures_$$corner.log"; exit 1; }; \
	done
