# -----------------------------------------------------------------------------
# flow.mk : platform copy, synthesis and slice layout targets
# -----------------------------------------------------------------------------
# Included by the top Makefile and run from the repository root.

include tools/tools.mk

BUILD          ?= build
PLATFORM_DIR   := $(BUILD)/platform/asap7
PLATFORM_STAMP := $(BUILD)/platform/asap7.stamp
FLOW_DIR       := $(BUILD)/flow
# TOP_GRID=dense builds the top with M8 and M9 straps at half the pitch,
# for supply bumps at 60 um, in a folder of its own
TOP_GRID       ?=
TOP_DIR        := $(FLOW_DIR)/tungsten_msb$(if $(TOP_GRID),_grid_$(TOP_GRID))

# A queue depth given here holds for one run, which builds in a folder of
# its own. Left empty, the package value holds.
WRITE_QUEUE_DEPTH ?=
DEPTHS         ?= 2 3 4 5 6
SLICE_DIR      := $(FLOW_DIR)/msb_slice$(if $(WRITE_QUEUE_DEPTH),_depth$(WRITE_QUEUE_DEPTH))

# =============================================================================
# Platform copy without the withdrawn shape
# =============================================================================
# The script runs on every build and moves the stamp only when the copy
# changed, so later steps rerun only then.
.PHONY: platform
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): FORCE
	@mkdir -p $(dir $@)
	python3 scripts/platform/build_platform.py --dest $(PLATFORM_DIR) --stamp $@

FORCE:

# =============================================================================
# Sources
# =============================================================================
PACKAGE        := rtl/common/msb_pkg.sv
COMMON_RTL     := $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL      := $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL        := $(sort $(wildcard rtl/top/*.sv))

SLICE_SYNTH    := $(SLICE_DIR)/synth
TOP_SYNTH      := $(FLOW_DIR)/tungsten_msb/synth

# A depth override builds from a copy of the package with that one value
ifneq ($(WRITE_QUEUE_DEPTH),)
SLICE_PACKAGE  := $(SLICE_SYNTH)/msb_pkg.sv
$(SLICE_PACKAGE): $(PACKAGE)
	@mkdir -p $(dir $@)
	sed -E 's/(WRITE_QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$(WRITE_QUEUE_DEPTH)/' $< > $@
	grep -Eq 'WRITE_QUEUE_DEPTH[[:space:]]*=[[:space:]]*$(WRITE_QUEUE_DEPTH);' $@
else
SLICE_PACKAGE  := $(PACKAGE)
endif

# =============================================================================
# Synthesis
# =============================================================================
.PHONY: synth-slice synth-top slice-depths

synth-slice: $(SLICE_SYNTH)/msb_slice.v
synth-top: $(TOP_SYNTH)/tungsten_msb.v

# A netlist that comes out the same as before keeps its date, so that an
# RTL change that synthesis does not see (an assertion, a comment) redoes
# no layout stage. The .done stamp records the synthesis run itself.
keep_date_if_same = if [ -f $(1).prev ] && cmp -s $(1).prev $(1); then touch -r $(1).prev $(1); fi; rm -f $(1).prev
save_previous     = if [ -f $(1) ]; then cp -p $(1) $(1).prev; else rm -f $(1).prev; fi

$(SLICE_SYNTH)/msb_slice.v: $(SLICE_SYNTH)/msb_slice.done
	@test -f $@
$(TOP_SYNTH)/tungsten_msb.v: $(TOP_SYNTH)/tungsten_msb.done
	@test -f $@

$(SLICE_SYNTH)/msb_slice.done: $(PLATFORM_STAMP) $(SLICE_PACKAGE) $(COMMON_RTL) $(SLICE_RTL) \
                               constraints/msb_slice.func.sdc tools/synth.tcl
	@mkdir -p $(dir $@)
	@$(call save_previous,$(SLICE_SYNTH)/msb_slice.v)
	SYNTH_TOP=msb_slice SYNTH_OUT=$(dir $@) SYNTH_PLATFORM=$(PLATFORM_DIR) \
	SYNTH_SOURCES="$(SLICE_PACKAGE) $(COMMON_RTL) $(SLICE_RTL)" \
	SYNTH_SDC=constraints/msb_slice.func.sdc SYNTH_MACROS=fakeram_256x64 \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	python3 scripts/checks/cell_mix.py $(SLICE_SYNTH)/msb_slice.v --top msb_slice --report $(dir $@)mix.rpt
	@$(call keep_date_if_same,$(SLICE_SYNTH)/msb_slice.v)
	touch $@

$(TOP_SYNTH)/tungsten_msb.done: $(PLATFORM_STAMP) $(PACKAGE) $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) \
                                constraints/tungsten_msb.func.sdc tools/synth.tcl
	@mkdir -p $(dir $@)
	@$(call save_previous,$(TOP_SYNTH)/tungsten_msb.v)
	SYNTH_TOP=tungsten_msb SYNTH_OUT=$(dir $@) SYNTH_PLATFORM=$(PLATFORM_DIR) \
	SYNTH_SOURCES="$(PACKAGE) $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL)" SYNTH_BLACKBOX=msb_slice \
	SYNTH_SDC=constraints/tungsten_msb.func.sdc SYNTH_MACROS=fakeram7_128x64 \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	python3 scripts/checks/cell_mix.py $(TOP_SYNTH)/tungsten_msb.v --top tungsten_msb --blocks msb_slice --report $(dir $@)mix.rpt
	@$(call keep_date_if_same,$(TOP_SYNTH)/tungsten_msb.v)
	touch $@

# Queue depths of the sizing study, one synthesis each
slice-depths:
	for depth in $(DEPTHS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-slice WRITE_QUEUE_DEPTH=$$depth || exit 1; \
	done
	python3 scripts/checks/cell_mix.py --table $(foreach depth,$(DEPTHS),$(FLOW_DIR)/msb_slice_depth$(depth)/synth/mix.rpt)

# =============================================================================
# Slice layout
# =============================================================================
# Each stage reads the database of the one before and writes its own. The
# checks after the floorplan, the stitch and detailed placement stop the
# flow on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an open supply.
SLICE_SDC      ?= constraints/msb_slice.func.sdc
SLICE_NETLIST  ?= $(SLICE_SYNTH)/msb_slice.v
SLICE_SCRIPTS  := flow/msb_slice
SLICE_COMMON   := $(SLICE_SCRIPTS)/settings.tcl $(SLICE_SCRIPTS)/load.tcl
SLICE_ENV       = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUT=$(SLICE_DIR) FLOW_SDC=$(SLICE_SDC)
SLICE_STAGE     = $(SLICE_ENV) FLOW_INPUT=$(1) $(PNR_RUN) -log $(SLICE_DIR)/$(2).log $(SLICE_SCRIPTS)/$(3).tcl

.PHONY: slice-floorplan slice-place

slice-floorplan: $(SLICE_DIR)/1_floorplan.checked
slice-place: $(SLICE_DIR)/5_detail_place.checked

$(SLICE_DIR)/1_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_COMMON) $(SLICE_SCRIPTS)/floorplan.tcl
	@mkdir -p $(SLICE_DIR)
	$(SLICE_ENV) FLOW_NETLIST=$(SLICE_NETLIST) $(PNR_RUN) -log $(SLICE_DIR)/1_floorplan.log $(SLICE_SCRIPTS)/floorplan.tcl

$(SLICE_DIR)/2_scan_swap.odb: $(SLICE_DIR)/1_floorplan.checked $(SLICE_SCRIPTS)/scan_swap.tcl
	$(call SLICE_STAGE,1_floorplan,2_scan_swap,scan_swap)

$(SLICE_DIR)/3_global_place.odb: $(SLICE_DIR)/2_scan_swap.odb $(SLICE_SCRIPTS)/global_place.tcl $(SLICE_SCRIPTS)/report.tcl
	$(call SLICE_STAGE,2_scan_swap,3_global_place,global_place)

$(SLICE_DIR)/4_scan_stitch.odb: $(SLICE_DIR)/3_global_place.odb $(SLICE_SCRIPTS)/scan_stitch.tcl
	$(call SLICE_STAGE,3_global_place,4_scan_stitch,scan_stitch)

$(SLICE_DIR)/5_detail_place.odb: $(SLICE_DIR)/4_scan_stitch.checked $(SLICE_SCRIPTS)/detail_place.tcl $(SLICE_SCRIPTS)/report.tcl
	$(call SLICE_STAGE,4_scan_stitch,5_detail_place,detail_place)

# =============================================================================
# Slice clock tree, routing and sign-off views
# =============================================================================
# From the clock tree on, every stage times the slow and the fast corner.
SLICE_TIMED     = $(SLICE_ENV) FLOW_CORNERS="slow fast" FLOW_INPUT=$(1) $(PNR_RUN) -log $(SLICE_DIR)/$(2).log $(SLICE_SCRIPTS)/$(3).tcl

.PHONY: slice-cts slice-groute slice-route slice-eco slice-final slice-gds

slice-cts: $(SLICE_DIR)/7_repair_timing.odb
slice-groute: $(SLICE_DIR)/8_global_route.odb
slice-route: $(SLICE_DIR)/9_detail_route.odb
slice-eco: $(SLICE_DIR)/11_eco_slow.odb
slice-final: $(SLICE_DIR)/final.checked
slice-gds: $(SLICE_DIR)/final.gds

$(SLICE_DIR)/6_clock_tree.odb: $(SLICE_DIR)/5_detail_place.checked $(SLICE_SCRIPTS)/clock_tree.tcl flow/scan_order.tcl $(SLICE_SCRIPTS)/report.tcl
	$(call SLICE_TIMED,5_detail_place,6_clock_tree,clock_tree)

$(SLICE_DIR)/7_repair_timing.odb: $(SLICE_DIR)/6_clock_tree.odb $(SLICE_SCRIPTS)/repair_timing.tcl
	$(call SLICE_TIMED,6_clock_tree,7_repair_timing,repair_timing)

$(SLICE_DIR)/8_global_route.odb: $(SLICE_DIR)/7_repair_timing.odb $(SLICE_SCRIPTS)/global_route.tcl
	$(call SLICE_TIMED,7_repair_timing,8_global_route,global_route)

$(SLICE_DIR)/9_detail_route.odb: $(SLICE_DIR)/8_global_route.odb $(SLICE_SCRIPTS)/detail_route.tcl
	$(call SLICE_TIMED,8_global_route,9_detail_route,detail_route)

# Hold is repaired on the extracted routed layout with one corner loaded,
# the fast one first, as sign-off times it, and only the touched nets are
# routed again
SLICE_ECO       = $(SLICE_ENV) FLOW_CORNERS=$(1) ECO_STAGE=$(3) FLOW_INPUT=$(2) $(PNR_RUN) -log $(SLICE_DIR)/$(3).log $(SLICE_SCRIPTS)/eco.tcl

$(SLICE_DIR)/10_eco_fast.odb: $(SLICE_DIR)/9_detail_route.odb $(SLICE_SCRIPTS)/eco.tcl
	$(call SLICE_ECO,fast,9_detail_route,10_eco_fast)

$(SLICE_DIR)/11_eco_slow.odb: $(SLICE_DIR)/10_eco_fast.odb $(SLICE_SCRIPTS)/eco.tcl
	$(call SLICE_ECO,slow,10_eco_fast,11_eco_slow)

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/11_eco_slow.odb $(SLICE_SCRIPTS)/final.tcl
	$(call SLICE_TIMED,11_eco_slow,final,final)

# The bank macros have no layout in the kit and stay empty cells in the GDS
SLICE_MACRO     = fakeram_256x64
SLICE_GDS_CELLS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_ALL_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEFS)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.checked $(SLICE_SCRIPTS)/stream.py
	$(STREAM_RUN) $(SLICE_SCRIPTS)/stream.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(SLICE_ALL_LEFS))" \
	  -rd design=$(SLICE_DIR)/final.def -rd top_cell=msb_slice -rd cells="$(SLICE_GDS_CELLS)" \
	  -rd empty_allowed="$(SLICE_MACRO)" -rd out=$@ > $(SLICE_DIR)/final.gds.log 2>&1 \
	  || (tail -20 $(SLICE_DIR)/final.gds.log; rm -f $@; exit 1)

# Cells stand on their rows at every stage but the stitch, so the grid is
# traced at all the others. The final layout's routes are checked too.
$(SLICE_DIR)/%.checked: $(SLICE_DIR)/%.odb $(SLICE_SCRIPTS)/check.tcl
	$(SLICE_ENV) FLOW_INPUT=$* FLOW_GRID=$(if $(filter 4_scan_stitch,$*),0,1) FLOW_ROUTED=$(if $(filter final,$*),1,0) \
	  $(PNR_RUN) -log $(SLICE_DIR)/$*.check.log $(SLICE_SCRIPTS)/check.tcl
	touch $@

# =============================================================================
# Equivalence of the stitched and the routed netlist
# =============================================================================
SLICE_LIBS      = $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                    SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
                    OA_$(vt)_SS_nldm_211120.lib.gz)) \
                  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The proof covers functional mode, so scan_en is held at 0 and the scan
# outputs are left out of both sides.
slice_equiv = $(EQUIV_RUN) --top msb_slice --netlist $(1) --work $(2) \
  --sources $(SLICE_PACKAGE) $(COMMON_RTL) $(SLICE_RTL) --libs $(SLICE_LIBS) \
  --hints $(SLICE_SYNTH)/hints --clock clk --constant scan_en=0 --remove-port scan_out \
  --threads $(THREADS)

.PHONY: slice-equiv slice-final-equiv
slice-equiv: $(SLICE_DIR)/4_scan_stitch.odb
	$(call slice_equiv,$(SLICE_DIR)/4_scan_stitch.v,$(SLICE_DIR)/equiv)

# The routed netlist, after the tree, repair and port buffers
slice-final-equiv: $(SLICE_DIR)/final.checked
	$(call slice_equiv,$(SLICE_DIR)/final.v,$(SLICE_DIR)/final_equiv)

# =============================================================================
# Bad inputs
# =============================================================================
# Each case must make its check fail, and the target fails if one passes
CASES_DIR      := $(SLICE_DIR)/cases
FLOW_CASES     := tests/cases/flow
PLAN_CASES     := tests/cases/floorplan
SLICE_LEFS      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

expect_failure = if $(1) > $(CASES_DIR)/$(2).out 2>&1; then \
  echo "case $(2): the check passed a bad input"; exit 1; else echo "case $(2): failed as it must"; fi

.PHONY: check-cases
check-cases: $(SLICE_DIR)/5_detail_place.odb
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,python3 scripts/checks/shape_absent.py tests/cases/shape_netlist/msb_slice.v,shape_netlist)
	@$(call expect_failure,python3 scripts/checks/cell_mix.py tests/cases/synth/unswappable_flop.v --top msb_slice,unswappable_flop)
	@for sdc in unconstrained unmatched; do \
	  $(call expect_failure,$(SLICE_ENV) FLOW_SDC=$(FLOW_CASES)/$$sdc.sdc FLOW_INPUT=4_scan_stitch $(PNR_RUN) $(SLICE_SCRIPTS)/check.tcl,$$sdc); \
	done
	@for edit in overlapping_macros open_supply; do \
	  $(call expect_failure,$(SLICE_ENV) FLOW_EDIT=$(FLOW_CASES)/$$edit.tcl FLOW_INPUT=4_scan_stitch $(PNR_RUN) $(SLICE_SCRIPTS)/check.tcl,$$edit); \
	done
	@for edit in flipped_macro east_pin broken_chain cell_in_keep_out; do \
	  $(SLICE_ENV) FLOW_INPUT=5_detail_place FLOW_EDIT=$(PLAN_CASES)/$$edit.tcl FLOW_EDIT_OUT=$(CASES_DIR)/$$edit \
	    $(PNR_RUN) -log $(CASES_DIR)/$$edit.log $(SLICE_SCRIPTS)/edit.tcl > /dev/null || exit 1; \
	  $(call expect_failure,python3 scripts/checks/floorplan_scan.py $(CASES_DIR)/$$edit.def --lef $(SLICE_LEFS),$$edit); \
	done
	@$(call expect_failure,python3 scripts/checks/floorplan_scan.py $(SLICE_DIR)/5_detail_place.def --settings $(PLAN_CASES)/settings_m7.tcl --lef $(SLICE_LEFS),settings_m7)
	@$(SLICE_ENV) FLOW_INPUT=4_scan_stitch FLOW_EDIT=tests/cases/equiv/crossed_data.tcl FLOW_EDIT_OUT=$(CASES_DIR)/crossed_data \
	  $(PNR_RUN) -log $(CASES_DIR)/crossed_data.log $(SLICE_SCRIPTS)/edit.tcl > /dev/null
	@$(call expect_failure,$(call slice_equiv,$(CASES_DIR)/crossed_data.v,$(CASES_DIR)/equiv),crossed_data)

# The routed checks need the final layout, so their cases run apart from the
# placement cases above
.PHONY: check-route-cases
check-route-cases: $(SLICE_DIR)/final.checked
	@mkdir -p $(CASES_DIR)
	@for edit in unrouted_net wire_on_m7 signal_short; do \
	  $(call expect_failure,$(SLICE_ENV) FLOW_EDIT=$(FLOW_CASES)/$$edit.tcl FLOW_INPUT=final FLOW_GRID=1 FLOW_ROUTED=1 $(PNR_RUN) $(SLICE_SCRIPTS)/check.tcl,$$edit); \
	done
	@$(call expect_failure,$(STREAM_RUN) $(SLICE_SCRIPTS)/stream.py \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(SLICE_ALL_LEFS))" \
	  -rd design=$(SLICE_DIR)/final.def -rd top_cell=msb_slice -rd cells="$(firstword $(SLICE_GDS_CELLS))" \
	  -rd empty_allowed="$(SLICE_MACRO)" -rd out=$(CASES_DIR)/missing_cells.gds,missing_cells)

# =============================================================================
# Project checks and pictures
# =============================================================================
.PHONY: check-shape check-slice-plan slice-ci slice-picture slice-routed-picture

check-shape: $(PLATFORM_STAMP)
	python3 scripts/checks/shape_absent.py $(BUILD) --platform $(PLATFORM_DIR)

check-slice-plan: $(SLICE_DIR)/5_detail_place.checked
	python3 scripts/checks/floorplan_scan.py $(SLICE_DIR)/5_detail_place.def --lef $(SLICE_LEFS)

# Slice checks of every landing
slice-ci: slice-place slice-equiv check-slice-plan
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-shape

slice-picture: $(SLICE_DIR)/5_detail_place.checked
	FLOW_PLATFORM=$(PLATFORM_DIR) PICTURE_MACROS=fakeram_256x64 PICTURE_DEF=$(SLICE_DIR)/5_detail_place.def \
	PICTURE_PNG=$(abspath runs/msb_slice_placed.png) PICTURE_RESOLUTION=0.12 \
	$(PICTURE_RUN) flow/picture.tcl

slice-routed-picture: $(SLICE_DIR)/final.checked
	FLOW_PLATFORM=$(PLATFORM_DIR) PICTURE_MACROS=$(SLICE_MACRO) PICTURE_DEF=$(SLICE_DIR)/final.def \
	PICTURE_PNG=$(abspath runs/msb_slice_routed.png) PICTURE_RESOLUTION=0.12 \
	$(PICTURE_RUN) flow/picture.tcl
