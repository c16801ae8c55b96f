CHECKS ?= build/checks
CHECK_STAGE ?= placed
CHECK_OUT = $(CHECKS)/$(LEVEL)

# inputs by stage: the placed level, or the routed one under final/
DESIGN_placed = $(BUILD)/7_detail.odb
DESIGN_routed = $(BUILD)/final/$(LEVEL).def
NETLIST_placed = $(BUILD)/7_detail.v
NETLIST_routed = $(BUILD)/final/$(LEVEL).v
CHECK_DESIGN ?= $(DESIGN_$(CHECK_STAGE))
CHECK_NETLIST ?= $(NETLIST_$(CHECK_STAGE))
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
TILE_BUILD ?= build/srr_tile
TILE_NETLIST ?= $(TILE_BUILD)/$(if $(filter routed,$(CHECK_STAGE)),final/srr_tile.v,7_detail.v)
TILE_CHAINS ?= $(TILE_BUILD)/scan_chains.txt
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL ?= model/fakeregfile_128x64.sv

# a check passes only when it exits 0 and its report ends in PASS; a check that stops early fails
# $(call verdict,NAME,REPORT,LOG,STATUS)
verdict = \
	if [ -f $(2) ]; then cat $(2); fi; \
	if [ $(4) -eq 0 ] && [ -f $(2) ] && tail -n 1 $(2) | grep -q ': PASS'; then exit 0; fi; \
	if ! { [ -f $(2) ] && tail -n 1 $(2) | grep -q ': FAIL'; }; then \
		tail -n 5 $(3); echo "$(1): FAIL (the check did not finish, see $(3))"; fi; \
	exit 1

# the simulator's call stands in tools/tools.mk; without it the simulations fail
ifndef simulator
simulator = echo "no simulator call in tools/tools.mk" > $(3); false
endif

.PHONY: check-floorplan check-slvt check-scan-flush check-reset-state check-mbist check-mbist-pass check-mbist-fault \
	check-flat-timing checks checks-cases

# floorplan and scan targets, on the placed or the routed level
check-floorplan:
	@mkdir -p $(CHECK_OUT)
	@rm -f $(CHECK_OUT)/floorplan.$(CHECK_STAGE).rpt
	@CHECK_DESIGN=$(CHECK_DESIGN) CHECK_STAGE=$(CHECK_STAGE) CHECK_CHAINS=$(CHECK_CHAINS) \
		CHECK_REPORT=$(CHECK_OUT)/floorplan.$(CHECK_STAGE).rpt \
		$(call router,scripts/check_floorplan.tcl,$(CHECK_OUT)/floorplan.$(CHECK_STAGE).log); \
		status=$$?; \
		$(call verdict,floorplan check $(LEVEL) $(CHECK_STAGE),$(CHECK_OUT)/floorplan.$(CHECK_STAGE).rpt,$(CHECK_OUT)/floorplan.$(CHECK_STAGE).log,$$status)

# SLVT share of the level's cells
check-slvt:
	@mkdir -p $(CHECK_OUT)
	@python3 scripts/check_slvt.py $(CHECK_NETLIST) --level $(LEVEL) > $(CHECK_OUT)/slvt.rpt 2>&1; \
		status=$$?; \
		$(call verdict,SLVT share $(LEVEL),$(CHECK_OUT)/slvt.rpt,$(CHECK_OUT)/slvt.rpt,$$status)

# netlist simulations; the top's netlist runs with the tile's netlist and the SRAM model
BENCH_INPUTS_srr_top = --tile-netlist $(TILE_NETLIST) --sram-model $(SRAM_MODEL)
CHAIN_INPUTS_srr_top = --tile-chains $(TILE_CHAINS)

# $(call netlist_bench,KIND,BENCH,NAME,EXTRA)
define netlist_bench
	@rm -rf $(CHECK_OUT)/$(1) && mkdir -p $(CHECK_OUT)/$(1)
	@python3 scripts/netlist_bench.py $(1) --level $(LEVEL) --netlist $(CHECK_NETLIST) $(BENCH_INPUTS_$(LEVEL)) $(4) \
		--models $(CELL_MODELS) --out $(CHECK_OUT)/$(1) --report $(CHECK_OUT)/$(1)/$(1).rpt \
		> $(CHECK_OUT)/$(1)/bench.log 2>&1 && \
		$(call simulator,$(CHECK_OUT)/$(1)/$(1).f,$(2),$(CHECK_OUT)/$(1)/simulation.log); \
		status=$$?; \
		cat $(CHECK_OUT)/$(1)/bench.log; \
		$(call verdict,$(3),$(CHECK_OUT)/$(1)/$(1).rpt,$(CHECK_OUT)/$(1)/simulation.log,$$status)
endef

# scan flush through every chain of the level's netlist
check-scan-flush:
	$(call netlist_bench,flush,scan_flush_bench,scan flush $(LEVEL),--chains $(CHECK_CHAINS) $(CHAIN_INPUTS_$(LEVEL)))

# no control output unknown after reset, in four states
check-reset-state:
	$(call netlist_bench,reset,reset_state_bench,reset state $(LEVEL),)

# MBIST through the TAP on the top's netlist: a run on sound SRAMs that must read no fail bit, and
# one with a bit stuck at 1 in the SRAMs of MBIST_STUCK_PATH that must read exactly their fail bits
MBIST_STUCK_PATH ?= u_slot2.u_ram.u_lo,u_slot5.u_ram.u_hi
MBIST_STUCK_BIT ?= 37
MBIST_PASS_FAULT ?=

check-mbist-pass:
	$(call netlist_bench,mbist,mbist_bench,MBIST $(LEVEL),$(MBIST_PASS_FAULT))

check-mbist-fault:
	$(call netlist_bench,mbist_fault,mbist_bench,MBIST with a stuck bit $(LEVEL),--stuck-path $(MBIST_STUCK_PATH) --stuck-bit $(MBIST_STUCK_BIT))

check-mbist:
	@mkdir -p $(CHECK_OUT)
	@failed=0; \
	$(MAKE) --no-print-directory check-mbist-pass || failed=1; \
	$(MAKE) --no-print-directory check-mbist-fault || failed=1; \
	cat $(CHECK_OUT)/mbist/mbist.rpt $(CHECK_OUT)/mbist_fault/mbist_fault.rpt > $(CHECK_OUT)/mbist.rpt 2> /dev/null; \
	if [ $$failed -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "MBIST runs $(LEVEL): $$verdict" | tee -a $(CHECK_OUT)/mbist.rpt; \
	[ $$failed -eq 0 ]

# flat timing of the top with each tile's netlist and parasitics, one session a mode and corner
# the tile's own constraints hold only its clock, derates and port budgets, which the flat run
# replaces with the top's clocks and the real paths, so each mode reads the top's constraints alone
SIGNOFF_OUT ?= build/signoff
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/srr_top/layout/final.v
FLAT_TILE_NETLIST ?= $(SIGNOFF_OUT)/srr_tile/layout/final.v
FLAT_SPEF_slow = SS.spef
FLAT_SPEF_fast = FF.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_func ?= constraints/srr_top_func.sdc
FLAT_SDC_shift ?= constraints/srr_top_shift.sdc
FLAT_OUT = $(CHECKS)/flat_timing
close := )

check-flat-timing:
	@mkdir -p $(FLAT_OUT)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
		sdc=; spef=; \
		case $$mode in $(foreach mode,$(FLAT_MODES),$(mode)$(close) sdc=$(FLAT_SDC_$(mode));;) esac; \
		for corner in $(FLAT_CORNERS); do \
			case $$corner in $(foreach corner,$(FLAT_CORNERS),$(corner)$(close) spef=$(FLAT_SPEF_$(corner));;) esac; \
			run=$$mode.$$corner; \
			rm -f $(FLAT_OUT)/$$run.rpt $(FLAT_OUT)/$$run.rpt.paths; \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_OUT)/$$run.rpt FLAT_SDC=$$sdc \
				FLAT_MACRO_LIBS=$(LIB_DIR)/fakeregfile_128x64.lib \
				FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
				FLAT_TOP_SPEF=$(SIGNOFF_OUT)/srr_top/parasitics/$$spef \
				FLAT_TILE_SPEF=$(SIGNOFF_OUT)/srr_tile/parasitics/$$spef \
				$(call router,scripts/flat_timing.tcl,$(FLAT_OUT)/$$run.log); \
			status=$$?; \
			( $(call verdict,flat timing $$mode $$corner,$(FLAT_OUT)/$$run.rpt,$(FLAT_OUT)/$$run.log,$$status) ) || failed=1; \
		done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "flat timing srr_top: PASS"; else echo "flat timing srr_top: FAIL"; exit 1; fi

# MBIST only where the level has the TAP
CHECKS_srr_top = check-mbist

checks: check-floorplan check-slvt check-scan-flush check-reset-state $(CHECKS_$(LEVEL))

# a bad design for a case of the checks, made by the case's script from a level's database
check-case-design:
	@mkdir -p $(CHECKS)/cases
	@CASE_SOURCE=$(CASE_SOURCE) CASE_CHAINS=$(CASE_CHAINS) CASE_DESIGN=$(CHECKS)/cases/$(notdir $(basename $(CASE))).odb \
		$(call router,$(CASE),$(CHECKS)/cases/$(notdir $(basename $(CASE))).edit.log)

# the checks, each against the bad inputs that make it fail; each case names its own level
checks-cases:
	$(clean_environment) tests/cases/run_check_cases.sh
