# top level: its own floorplan, grid and placement, the framework's stages for the rest
ifeq ($(LEVEL),srr_top)

TILE_VIEWS = build/srr_tile/srr_tile.lef build/srr_tile/srr_tile.slow.lib build/srr_tile/srr_tile.typical.lib \
	build/srr_tile/srr_tile.fast.lib

# the tile is hardened first, and the top reads its abstract and timing views
$(TILE_VIEWS) &: FORCE
	$(clean_environment) $(MAKE) views LEVEL=srr_tile BUILD=build/srr_tile SETTINGS=flow/srr_tile.settings.tcl \
		RTL="$(RTL_srr_tile)" BLACKBOXES= SDC=constraints/srr_tile.sdc FUNC_SDC=constraints/srr_tile_func.sdc \
		NETLIST=build/srr_tile/1_synth.v MACRO_LEFS= MACRO_SLOW_LIBS= MACRO_FAST_LIBS= MACRO_TYPICAL_LIBS=

# the mode and layout constraints share one file of clocks and interfaces
$(BUILD)/1_synth.md5 $(BUILD)/2_floorplan.md5 $(BUILD)/3_pdn.md5 $(BUILD)/4_scan_swap.md5 $(BUILD)/5_place.md5 \
	$(BUILD)/6_scan_stitch.md5 $(BUILD)/7_detail.md5 $(BUILD)/8_timing.md5 $(BUILD)/9_cts.md5 $(BUILD)/10_route.md5 \
	$(BUILD)/11_eco.md5 $(BUILD)/12_final.md5 $(BUILD)/views.md5: constraints/srr_top_base.sdc

# the stages from the tree on share their reports and repairs
$(BUILD)/9_cts.md5 $(BUILD)/10_route.md5 $(BUILD)/11_eco.md5 $(BUILD)/12_final.md5: flow/srr_top.common.tcl

# hold is repaired in shift mode as well from the tree on
$(BUILD)/9_cts.md5 $(BUILD)/10_route.md5: constraints/srr_top_shift.sdc

$(BUILD)/2_floorplan.md5: flow/srr_top.floorplan.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.md5
	$(call router,flow/srr_top.floorplan.tcl,$(BUILD)/2_floorplan.log)

$(BUILD)/3_pdn.md5: flow/srr_top.pdn.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.md5
	$(call router,flow/srr_top.pdn.tcl,$(BUILD)/3_pdn.log)

$(BUILD)/5_place.md5: flow/srr_top.place.tcl

$(BUILD)/5_place.odb: $(BUILD)/5_place.md5
	$(call router,flow/srr_top.place.tcl,$(BUILD)/5_place.log)

# the slew patch: a stage of its own between the eco stage and fill
$(BUILD)/11_patch.md5: $(BUILD)/11_eco.odb flow/srr_top.patch.tcl $(LAYOUT_INPUTS) constraints/srr_top_base.sdc FORCE
	$(call stamp,$(BUILD)/11_eco.def $(filter-out FORCE $(BUILD)/11_eco.odb,$^))

$(BUILD)/11_patch.odb: $(BUILD)/11_patch.md5
	CORNER="$(TREE_CORNERS)" $(call router,flow/srr_top.patch.tcl,$(BUILD)/11_patch.log)

$(BUILD)/11_patch.def: $(BUILD)/11_patch.odb
$(BUILD)/11_patch.odb: private ROUTER_THREADS = 8

$(BUILD)/12_final.md5: $(BUILD)/11_patch.def

patch: $(BUILD)/11_patch.odb

# the slew patch on bad settings, each from the routed top's eco database; a case passes when the
# stage stops with the words of its check
PATCH_CASES = build/cases/slew_patch
define patch_case
	rm -rf $(PATCH_CASES)/$(1) && mkdir -p $(PATCH_CASES)/$(1)/reports
	ln -s $(abspath $(BUILD))/11_eco.odb $(PATCH_CASES)/$(1)/11_eco.odb
	if BUILD=$(PATCH_CASES)/$(1) SETTINGS=tests/cases/$(1).settings.tcl CORNER="$(TREE_CORNERS)" \
		$(call router,flow/srr_top.patch.tcl,$(PATCH_CASES)/$(1)/11_patch.log); then \
		echo "FAIL $(1): the stage passed"; exit 1; fi
	grep -q "$(2)" $(PATCH_CASES)/$(1)/11_patch.log || { echo "FAIL $(1): the stage stopped, but not with '$(2)'"; exit 1; }
	echo "PASS $(1): $$(grep -m 1 -o "$(2).*" $(PATCH_CASES)/$(1)/11_patch.log)"
endef

patch-cases: $(BUILD)/11_eco.odb
	$(call patch_case,slew_patch_many_nets,more than the)
	$(call patch_case,slew_patch_no_remedy,still over the slew limit)

# the layout with the cells' and the tile's own layouts streamed in; the queue SRAM has none
$(BUILD)/final/$(LEVEL).gds: flow/srr_top.gds.py build/srr_tile/final/srr_tile.gds
	MACRO_GDS=build/srr_tile/final/srr_tile.gds GDS_ALLOW_EMPTY='fakeregfile_.*' \
		$(call streamer,flow/srr_top.gds.py,$(BUILD)/13_gds.log)

# a small picture of the routed band, about 1000 pixels across
$(BUILD)/$(LEVEL)_routed.png: $(BUILD)/final/$(LEVEL).def $(call stage,picture) tools/tools.mk
	PICTURE_DEF=$(BUILD)/final/$(LEVEL).def PICTURE=$@ PICTURE_RESOLUTION=1.0 \
		$(call viewer,$(call stage,picture),$(BUILD)/picture_routed.log)

# sign-off's power inputs: supply feed points on the M9 straps under each bump pad, and the queue
# SRAM's Liberty without the platform's placeholder power, so that each SRAM counts the
# specification's 2 mW
power-sources: $(BUILD)/power_sources.toml $(BUILD)/fakeregfile_128x64.power.lib

$(BUILD)/fakeregfile_128x64.power.lib: $(LIB_DIR)/fakeregfile_128x64.lib scripts/sram_power_view.py
	@mkdir -p $(BUILD)
	python3 scripts/sram_power_view.py $< $@

sram-power-view: $(BUILD)/fakeregfile_128x64.power.lib

$(BUILD)/power_sources.toml: $(BUILD)/3_pdn.odb flow/srr_top.sources.tcl $(SETTINGS)
	$(call router,flow/srr_top.sources.tcl,$(BUILD)/power_sources.log)

# clock arrival at each kind of sink on the routed top and sign-off's parasitics, one corner a
# session, as the tables of doc/integration.rst
CLOCK_TABLE_DB ?= $(BUILD)/final/$(LEVEL).odb
CLOCK_TABLE_SIGNOFF ?= $(SIGNOFF_OUT)/$(LEVEL)
CLOCK_TABLE_OUT ?= build/clock_tables/$(LEVEL)

# corner of the flow, sign-off's name for it and the tile's Liberty view
clock_table_corners = slow:SS:$(filter %/srr_tile.slow.lib,$(MACRO_SLOW_LIBS)) \
	typical:TT:$(filter %/srr_tile.typical.lib,$(MACRO_TYPICAL_LIBS)) \
	fast:FF:$(filter %/srr_tile.fast.lib,$(MACRO_FAST_LIBS))

clock-tables:
	@mkdir -p $(CLOCK_TABLE_OUT)
	@set -e; corners=; \
	for run in $(clock_table_corners); do \
		corner=$${run%%:*}; name=$${run#*:}; name=$${name%%:*}; liberty=$${run##*:}; \
		rm -f $(CLOCK_TABLE_OUT)/$$name.tsv; \
		CORNER=$$corner CLOCK_TABLE_DB=$(CLOCK_TABLE_DB) CLOCK_TABLE_SPEF=$(CLOCK_TABLE_SIGNOFF)/parasitics/$$name.spef \
			CLOCK_TABLE_ROWS=$(CLOCK_TABLE_OUT)/$$name.tsv \
			$(call router,scripts/clock_table.tcl,$(CLOCK_TABLE_OUT)/$$name.log) \
			|| { tail -n 5 $(CLOCK_TABLE_OUT)/$$name.log; echo "clock table $$name: the timer stopped"; exit 1; }; \
		corners="$$corners --corner $$name $(CLOCK_TABLE_OUT)/$$name.tsv $$liberty"; \
	done; \
	python3 scripts/clock_table.py $$corners --signoff-report $(CLOCK_TABLE_SIGNOFF)/report.json \
		> $(CLOCK_TABLE_OUT)/clock_tables.rst; \
	cat $(CLOCK_TABLE_OUT)/clock_tables.rst

.PHONY: power-sources sram-power-view patch patch-cases clock-tables

endif
