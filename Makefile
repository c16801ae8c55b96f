LEVEL ?= srr_tile
BUILD ?= build/$(LEVEL)
SETTINGS ?= flow/$(LEVEL).settings.tcl

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# libraries, the first threshold gives the flops and clock buffers
VTS = R L SL
lib_name = $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)VT_$(3)_nldm_$(4)
corner_libs = $(foreach vt,$(VTS), \
	$(call lib_name,INVBUF,$(vt),$(1),220122.lib.gz) \
	$(call lib_name,SIMPLE,$(vt),$(1),211120.lib.gz) \
	$(call lib_name,AO,$(vt),$(1),211120.lib.gz) \
	$(call lib_name,OA,$(vt),$(1),211120.lib.gz) \
	$(call lib_name,SEQ,$(vt),$(1),220123.lib))
SLOW_LIBS = $(call corner_libs,SS)
TYPICAL_LIBS = $(call corner_libs,TT)
FAST_LIBS = $(call corner_libs,FF)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# from the clock tree on, setup is repaired at the slow corner and hold at the fast one together
TREE_CORNERS = slow fast

# sources and constraints by level
RTL_srr_tile = rtl/srr_pkg.sv $(filter-out rtl/srr_pkg.sv,$(sort $(wildcard rtl/srr_tile*.sv))) \
	rtl/srr_clock_gate.sv rtl/srr_sync.sv rtl/srr_reset_sync.sv
RTL_srr_top = rtl/srr_pkg.sv rtl/srr_top_pkg.sv \
	$(filter-out rtl/srr_pkg.sv rtl/srr_top_pkg.sv $(wildcard rtl/srr_tile*.sv),$(sort $(wildcard rtl/*.sv)))
RTL ?= $(RTL_$(LEVEL))
SDC ?= constraints/$(LEVEL).sdc
FUNC_SDC ?= constraints/$(LEVEL)_func.sdc
NETLIST ?= $(BUILD)/1_synth.v

# macros by level; the top takes the tile's own views
MACRO_LEFS_srr_top = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef build/srr_tile/srr_tile.lef
MACRO_SLOW_LIBS_srr_top = $(LIB_DIR)/fakeregfile_128x64.lib build/srr_tile/srr_tile.slow.lib
MACRO_TYPICAL_LIBS_srr_top = $(LIB_DIR)/fakeregfile_128x64.lib build/srr_tile/srr_tile.typical.lib
MACRO_FAST_LIBS_srr_top = $(LIB_DIR)/fakeregfile_128x64.lib build/srr_tile/srr_tile.fast.lib
MACRO_LEFS ?= $(MACRO_LEFS_$(LEVEL))
MACRO_SLOW_LIBS ?= $(MACRO_SLOW_LIBS_$(LEVEL))
MACRO_TYPICAL_LIBS ?= $(MACRO_TYPICAL_LIBS_$(LEVEL))
MACRO_FAST_LIBS ?= $(MACRO_FAST_LIBS_$(LEVEL))

LEVEL_VARIABLES = LEVEL BUILD SETTINGS PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS TECH_LEF CELL_LEFS CELL_GDS \
	RTL SDC FUNC_SDC NETLIST MACRO_LEFS MACRO_SLOW_LIBS MACRO_TYPICAL_LIBS MACRO_FAST_LIBS
export $(LEVEL_VARIABLES)

# a make of another level starts from a clean environment, or it would take this level's
# exported variables in place of its own defaults
clean_environment = env $(foreach variable,$(LEVEL_VARIABLES) MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL,-u $(variable))
export TMPDIR = /tmp

comma := ,
space := $(subst ,, )

include tools/tools.mk
include flow/checks.mk
export SYNTH_THREADS ROUTER_THREADS

# the stages from the clock tree on run on 8 threads
$(BUILD)/9_cts.odb $(BUILD)/10_route.odb $(BUILD)/11_eco.odb $(BUILD)/final/$(LEVEL).odb \
	$(BUILD)/$(LEVEL).slow.lib $(BUILD)/$(LEVEL).typical.lib $(BUILD)/$(LEVEL).fast.lib: private ROUTER_THREADS = 8

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan_swap place scan_stitch detail timing cts route eco final gds views \
	picture routed_picture equivalence equivalence-placed test signoff flow-checks clean FORCE \
	mutant-proof mutant-proofs model-check \
	handoff check-views views-cases

all: timing gds views picture routed_picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan_swap: $(BUILD)/4_scan_swap.odb
place: $(BUILD)/5_place.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
detail: $(BUILD)/7_detail.odb
timing: $(BUILD)/reports/8_timing.rpt
cts: $(BUILD)/9_cts.odb
route: $(BUILD)/10_route.odb
eco: $(BUILD)/11_eco.odb
final: $(BUILD)/final/$(LEVEL).odb
gds: $(BUILD)/final/$(LEVEL).gds
picture: $(BUILD)/$(LEVEL).png
routed_picture: $(BUILD)/$(LEVEL)_routed.png

# a stage runs again only when the content of its inputs changes: each stamp holds their sums
# and is rewritten only when these differ, so its date moves with the content
define stamp
	@mkdir -p $(BUILD)/reports
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a level may bring its own script for a stage, as flow/LEVEL.STAGE.tcl
stage = $(firstword $(wildcard flow/$(LEVEL).$(1).tcl) flow/$(1).tcl)

LAYOUT_INPUTS = flow/setup.tcl $(SETTINGS) $(SDC) $(MACRO_SLOW_LIBS) tools/tools.mk tools/router.tcl

$(BUILD)/1_synth.md5: $(RTL) $(SDC) $(MACRO_SLOW_LIBS) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.md5
	$(call synthesis,$(BUILD)/1_synth.log)

$(BUILD)/2_floorplan.md5: $(NETLIST) $(MACRO_LEFS) $(call stage,floorplan) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.md5
	$(call router,$(call stage,floorplan),$(BUILD)/2_floorplan.log)

$(BUILD)/3_pdn.md5: $(BUILD)/2_floorplan.odb $(call stage,pdn) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(BUILD)/2_floorplan.def $(filter-out FORCE $(BUILD)/2_floorplan.odb,$^))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.md5
	$(call router,$(call stage,pdn),$(BUILD)/3_pdn.log)

$(BUILD)/4_scan_swap.md5: $(BUILD)/3_pdn.odb $(call stage,scan_swap) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(BUILD)/3_pdn.def $(filter-out FORCE $(BUILD)/3_pdn.odb,$^))

$(BUILD)/4_scan_swap.odb: $(BUILD)/4_scan_swap.md5
	$(call router,$(call stage,scan_swap),$(BUILD)/4_scan_swap.log)

$(BUILD)/5_place.md5: $(BUILD)/4_scan_swap.odb $(call stage,place) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(BUILD)/4_scan_swap.def $(filter-out FORCE $(BUILD)/4_scan_swap.odb,$^))

$(BUILD)/5_place.odb: $(BUILD)/5_place.md5
	$(call router,$(call stage,place),$(BUILD)/5_place.log)

$(BUILD)/6_scan_stitch.md5: $(BUILD)/5_place.odb $(call stage,scan_stitch) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(BUILD)/5_place.def $(filter-out FORCE $(BUILD)/5_place.odb,$^))

$(BUILD)/6_scan_stitch.odb: $(BUILD)/6_scan_stitch.md5
	$(call router,$(call stage,scan_stitch),$(BUILD)/6_scan_stitch.log)

$(BUILD)/7_detail.md5: $(BUILD)/6_scan_stitch.odb $(call stage,detail) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(BUILD)/6_scan_stitch.def $(filter-out FORCE $(BUILD)/6_scan_stitch.odb,$^))

$(BUILD)/7_detail.odb: $(BUILD)/7_detail.md5
	$(call router,$(call stage,detail),$(BUILD)/7_detail.log)

$(BUILD)/8_timing.md5: $(BUILD)/7_detail.odb $(call stage,timing) $(FUNC_SDC) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(BUILD)/7_detail.def $(filter-out FORCE $(BUILD)/7_detail.odb,$^))

$(BUILD)/reports/8_timing.rpt: $(BUILD)/8_timing.md5
	$(call router,$(call stage,timing),$(BUILD)/8_timing.log)

$(BUILD)/9_cts.md5: $(BUILD)/7_detail.odb $(call stage,cts) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(BUILD)/7_detail.def $(filter-out FORCE $(BUILD)/7_detail.odb,$^))

$(BUILD)/9_cts.odb: $(BUILD)/9_cts.md5
	CORNER="$(TREE_CORNERS)" $(call router,$(call stage,cts),$(BUILD)/9_cts.log)

$(BUILD)/10_route.md5: $(BUILD)/9_cts.odb $(call stage,route) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(BUILD)/9_cts.def $(filter-out FORCE $(BUILD)/9_cts.odb,$^))

$(BUILD)/10_route.odb: $(BUILD)/10_route.md5
	CORNER="$(TREE_CORNERS)" $(call router,$(call stage,route),$(BUILD)/10_route.log)

$(BUILD)/11_eco.md5: $(BUILD)/10_route.odb $(call stage,eco) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(BUILD)/10_route.def $(filter-out FORCE $(BUILD)/10_route.odb,$^))

$(BUILD)/11_eco.odb: $(BUILD)/11_eco.md5
	CORNER="$(TREE_CORNERS)" $(call router,$(call stage,eco),$(BUILD)/11_eco.log)

# fill, and the final database, DEF, netlist and constraints
$(BUILD)/12_final.md5: $(BUILD)/11_eco.odb $(call stage,final) $(FUNC_SDC) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(BUILD)/11_eco.def $(filter-out FORCE $(BUILD)/11_eco.odb,$^))

$(BUILD)/final/$(LEVEL).odb: $(BUILD)/12_final.md5
	$(call router,$(call stage,final),$(BUILD)/12_final.log)

$(BUILD)/final/$(LEVEL).def $(BUILD)/final/$(LEVEL).v $(BUILD)/$(LEVEL).sdc: $(BUILD)/final/$(LEVEL).odb

# the layout with the cells streamed in
$(BUILD)/final/$(LEVEL).gds: $(BUILD)/final/$(LEVEL).odb $(BUILD)/final/$(LEVEL).def flow/gds.py tools/tools.mk
	$(call streamer,flow/gds.py,$(BUILD)/13_gds.log)

# hand-off views of the routed level: abstract, netlist, and Liberty and parasitics at each corner,
# one session a corner; then each mode's constraints, with every corner's parasitics
# with VIEWS_AS_BUILT=1 they are made from final/ and the macros' views as they stand, and no stage
# or macro view is made again
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
SHIFT_SDC ?= constraints/$(LEVEL)_shift.sdc
VIEW_FILES = $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL).v \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL).$(corner).lib $(BUILD)/$(LEVEL).$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(BUILD)/$(LEVEL).$(mode).sdc)
MACRO_VIEWS = $(sort $(MACRO_LEFS) $(MACRO_SLOW_LIBS) $(MACRO_TYPICAL_LIBS) $(MACRO_FAST_LIBS))
VIEW_INPUTS = $(BUILD)/final/$(LEVEL).def $(call stage,views) flow/setup.tcl $(SETTINGS) $(SDC) $(FUNC_SDC) \
	$(SHIFT_SDC) $(MACRO_VIEWS) tools/tools.mk tools/router.tcl
VIEWS_AS_BUILT ?=
VIEW_SOURCES = $(if $(filter 1,$(VIEWS_AS_BUILT)),,$(BUILD)/final/$(LEVEL).odb $(MACRO_VIEWS))

views: $(VIEW_FILES)

$(BUILD)/views.md5: $(VIEW_SOURCES) $(call stage,views) flow/setup.tcl $(SETTINGS) $(SDC) $(FUNC_SDC) $(SHIFT_SDC) \
	tools/tools.mk tools/router.tcl FORCE
	$(call stamp,$(sort $(VIEW_INPUTS) $(filter-out FORCE $(VIEW_SOURCES),$^)))

$(BUILD)/$(LEVEL).slow.lib: $(BUILD)/views.md5
	CORNER=slow $(call router,$(call stage,views),$(BUILD)/views.slow.log)

$(BUILD)/$(LEVEL).typical.lib: $(BUILD)/views.md5
	CORNER=typical $(call router,$(call stage,views),$(BUILD)/views.typical.log)

$(BUILD)/$(LEVEL).fast.lib: $(BUILD)/views.md5
	CORNER=fast $(call router,$(call stage,views),$(BUILD)/views.fast.log)

$(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL).v $(BUILD)/$(LEVEL).slow.spef: $(BUILD)/$(LEVEL).slow.lib
$(BUILD)/$(LEVEL).typical.spef: $(BUILD)/$(LEVEL).typical.lib
$(BUILD)/$(LEVEL).fast.spef: $(BUILD)/$(LEVEL).fast.lib

$(BUILD)/$(LEVEL).func.sdc: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL).$(corner).lib)
	VIEW_MODE=func MODE_SDC=$(FUNC_SDC) CORNER="$(VIEW_CORNERS)" $(call router,$(call stage,views),$(BUILD)/views.func.log)

$(BUILD)/$(LEVEL).shift.sdc: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL).$(corner).lib)
	VIEW_MODE=shift MODE_SDC=$(SHIFT_SDC) CORNER="$(VIEW_CORNERS)" $(call router,$(call stage,views),$(BUILD)/views.shift.log)

# the views of the level as built, then their check
handoff:
	$(MAKE) views VIEWS_AS_BUILT=1
	$(MAKE) check-views

# the views exist and agree: pins on the edges of the floorplan, every port in the abstract and in
# each corner's Liberty, three corners, and the fast corner's clock-to-output below the slow one's
check-views:
	@mkdir -p $(CHECK_OUT)
	@python3 scripts/check_views.py --level $(LEVEL) --views $(BUILD) > $(CHECK_OUT)/views.rpt 2>&1; \
		status=$$?; \
		$(call verdict,views check $(LEVEL),$(CHECK_OUT)/views.rpt,$(CHECK_OUT)/views.rpt,$$status)

# the views check on bad views, made from the tile's
views-cases:
	tests/cases/run_views_cases.sh

$(BUILD)/$(LEVEL).png: $(BUILD)/7_detail.odb $(call stage,picture) tools/tools.mk
	PICTURE_DEF=$(BUILD)/7_detail.def PICTURE=$@ PICTURE_RESOLUTION=0.02 \
		$(call viewer,$(call stage,picture),$(BUILD)/picture.log)

# about 1000 pixels across the tile
$(BUILD)/$(LEVEL)_routed.png: $(BUILD)/final/$(LEVEL).def $(call stage,picture) tools/tools.mk
	PICTURE_DEF=$(BUILD)/final/$(LEVEL).def PICTURE=$@ PICTURE_RESOLUTION=0.126 \
		$(call viewer,$(call stage,picture),$(BUILD)/picture_routed.log)

# equivalence with the RTL, of the synthesized netlist and of the last placed one
equivalence: $(BUILD)/1_synth.v $(BUILD)/7_detail.odb
	@$(call equivalence,$(BUILD)/1_synth.v,$(BUILD)/equivalence/1_synth)
	@$(call equivalence,$(BUILD)/7_detail.v,$(BUILD)/equivalence/7_detail)

equivalence-placed: $(BUILD)/5_place.odb
	@$(call equivalence,$(BUILD)/5_place.v,$(BUILD)/equivalence/5_place)

# a mutant of the RTL against the RTL by k-induction, with the invariants of the proof named after it
# or given as PROOF (BOXES_NAME lists modules of proof NAME compared at their pins, MODELS_NAME those
# reduced to a model that make model-check shows to hold)
MUTANT_PROOF_DEPTH ?= 8
MUTANT_PROOF_TIMEOUT_S ?= 1800
BOXES_srr_top_port0_empty = srr_top_distribution srr_top_slot
MODELS_srr_top_port0_empty = srr_top_neighbour
BOXES_srr_top_mbist_element0_drain = srr_top_port srr_top_neighbour srr_top_arbiter srr_top_distribution
BOXES_srr_top_slot_test_read_reset = srr_top_port srr_top_neighbour srr_top_arbiter srr_top_distribution
mutant_name = $(basename $(notdir $(MUTANT)))
proof_file = $(or $(PROOF),tests/mutant_proofs/$(mutant_name).sv)
proof_name = $(basename $(notdir $(proof_file)))
# the script's own exit code (0 proved, 1 a counterexample, 2 undecided) is kept in the folder's exit
mutant_proof_out = $(BUILD)/mutant_proofs/$(mutant_name)
mutant-proof:
	BOXES='$(BOXES_$(proof_name))' MODELS='$(MODELS_$(proof_name))' DEPTH=$(MUTANT_PROOF_DEPTH) TIMEOUT_S=$(MUTANT_PROOF_TIMEOUT_S) tests/mutant_proofs/run_proof.sh $(LEVEL) $(MUTANT) \
		$(proof_file) $(mutant_proof_out); \
		status=$$?; mkdir -p $(mutant_proof_out); echo $$status > $(mutant_proof_out)/exit; exit $$status

# a module's model in tests/mutant_proofs against its RTL by k-induction, with the exit code kept as above
model_check_out = $(BUILD)/mutant_proofs/$(MODULE)_model
model-check:
	MODEL='$(MODEL)' TIMEOUT_S=$(MUTANT_PROOF_TIMEOUT_S) tests/mutant_proofs/run_model_check.sh $(MODULE) $(model_check_out); \
		status=$$?; mkdir -p $(model_check_out); echo $$status > $(model_check_out)/exit; exit $$status

# the three proofs and the model check that top 4's proof needs, then each proof's miter and the
# model check on bad inputs, which must fail
mutant-proofs:
	$(clean_environment) tests/mutant_proofs/run_all.sh

# the checks of the flow, each against the bad input that makes it fail
flow-checks:
	tests/cases/run_cases.sh

# the landing checks: sign-off's function and early checks, the tile through placement and its
# equivalence, and the project's own checks; the closing line counts the steps
test:
	$(clean_environment) scripts/ci.sh

# every level from a clean build to GDS, then sign-off and the project's own checks at each
# sign-off runs on a pinned number of cores; RECORD names the levels whose figures the runs write
# to runs/signoff.csv, where the others are compared with it
SIGNOFF_JOBS ?= 8
RECORD ?=
signoff_args = -j $(SIGNOFF_JOBS) $(if $(filter $(1),$(RECORD)),--record)

signoff:
	$(clean_environment) $(MAKE) all LEVEL=srr_tile
	$(clean_environment) $(MAKE) all power-sources LEVEL=srr_top
	signoff run signoff/srr_tile.toml $(call signoff_args,srr_tile)
	signoff run signoff/srr_top.toml $(call signoff_args,srr_top)
	$(clean_environment) $(MAKE) checks LEVEL=srr_tile CHECK_STAGE=routed
	$(clean_environment) $(MAKE) checks LEVEL=srr_top CHECK_STAGE=routed
	$(clean_environment) $(MAKE) check-flat-timing LEVEL=srr_top

clean:
	rm -rf $(BUILD)

FORCE:

# targets of a level's own, as flow/LEVEL.mk
-include flow/$(LEVEL).mk

# power and IR at the tile placements, and the IR pictures
include flow/power.mk
