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

.PHONY: clock-targets slvt-share layout-floorplan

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
