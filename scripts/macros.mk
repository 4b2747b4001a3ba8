# Macro views for sign-off's power and IR-drop checks
# Copies of the kit's macro Liberty without the placeholder power tables, written at run time
# into the build folder. The specification counts each macro at 2 mW, which sign-off adds.

MACRO_VIEW_NAMES = fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
MACRO_VIEWS = $(foreach name,$(MACRO_VIEW_NAMES),$(BUILD)/macros/$(name).lib)

.PHONY: macro-views

macro-views: $(MACRO_VIEWS)

$(BUILD)/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_views.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_views.py $< $@
