# -----------------------------------------------------------------------------
# top.mk : slice views and top layout targets
# -----------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk, and run from the
# repository root.

# =============================================================================
# Slice views
# =============================================================================
# The LEF abstract and one Liberty view for each corner, each written in a
# session of its own. The routed slice is timed with its extracted wires.
# SLICE_VIEW_STAGE=5_detail_place gives views of the placed slice, and
# 1_floorplan a provisional abstract.
SLICE_VIEWS      := $(FLOW_DIR)/msb_slice_views
SLICE_VIEW_STAGE ?= final
SLICE_VIEW_SPEF  := $(if $(filter final,$(SLICE_VIEW_STAGE)),$(SLICE_DIR)/views/msb_slice_slow.spef)
SLICE_CORNERS    := SS TT FF
SLICE_VIEW_SDC   := $(SLICE_VIEWS)/msb_slice.views.sdc
SLICE_VIEW_FILES := $(SLICE_VIEWS)/msb_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/msb_slice_$(corner).lib)
SLICE_VIEW_ENV    = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUT=$(SLICE_DIR) FLOW_INPUT=$(SLICE_VIEW_STAGE) \
                    VIEW_DIR=$(SLICE_VIEWS) VIEW_SDC=$(SLICE_VIEW_SDC) VIEW_SPEF=$(SLICE_VIEW_SPEF)

.PHONY: slice-views
slice-views: $(SLICE_VIEW_FILES)

# The view SDC is the slice SDC without its driving cells
$(SLICE_VIEW_SDC): $(SLICE_SDC)
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@
	grep -q create_clock $@

$(SLICE_VIEWS)/msb_slice.lef: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).checked flow/msb_slice/abstract.tcl
	@mkdir -p $(dir $@)
	$(SLICE_VIEW_ENV) VIEW_CORNER= $(PNR_RUN) -log $(SLICE_VIEWS)/lef.log flow/msb_slice/abstract.tcl

$(SLICE_VIEWS)/msb_slice_%.lib: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).checked $(SLICE_VIEW_SDC) flow/msb_slice/abstract.tcl
	@mkdir -p $(dir $@)
	$(SLICE_VIEW_ENV) VIEW_CORNER=$* $(PNR_RUN) -log $(SLICE_VIEWS)/$*.log flow/msb_slice/abstract.tcl
	grep -q 'cell *( *"\?msb_slice"\? *)' $@

# Sign-off views of the slice. The top's layout is built with the views
# above, which exist before the slice is signed off. The top's sign-off,
# the committed views and the hand-off package take these instead: the same
# slice and SDC, one corner a session, timed with the parasitics that the
# slice's own whole sign-off run extracted at that corner. They are written
# only from a run that passed on the routed slice as it is now.
SLICE_SIGNOFF_RUN        := $(BUILD)/signoff/msb_slice
SLICE_SIGNOFF_VIEWS      := $(FLOW_DIR)/msb_slice_signoff_views
SLICE_SIGNOFF_VIEW_FILES := $(foreach corner,$(SLICE_CORNERS),$(SLICE_SIGNOFF_VIEWS)/msb_slice_$(corner).lib)

.PHONY: slice-signoff-views
slice-signoff-views: $(SLICE_SIGNOFF_VIEW_FILES)

$(SLICE_SIGNOFF_RUN)/parasitics/%.spef:
	@echo "$@ is missing: run the slice's whole sign-off first"; exit 1

$(SLICE_SIGNOFF_VIEWS)/msb_slice_%.lib: $(SLICE_SIGNOFF_RUN)/parasitics/%.spef $(SLICE_DIR)/final.checked \
                                        $(SLICE_VIEW_SDC) flow/msb_slice/abstract.tcl scripts/handoff/run_current.py
	python3 scripts/handoff/run_current.py $(SLICE_SIGNOFF_RUN)/report.json $(SLICE_DIR)/final.def $(SLICE_DIR)/final.gds
	@mkdir -p $(dir $@)
	$(SLICE_VIEW_ENV) FLOW_INPUT=final VIEW_DIR=$(SLICE_SIGNOFF_VIEWS) VIEW_SPEF=$< VIEW_CORNER=$* \
	  $(PNR_RUN) -log $(SLICE_SIGNOFF_VIEWS)/$*.log flow/msb_slice/abstract.tcl
	grep -q 'cell *( *"\?msb_slice"\? *)' $@

# =============================================================================
# Top layout
# =============================================================================
# Each stage reads the database of the one before and writes its own. The
# checks after the power grid, the stitch and detailed placement stop the
# flow on a constraint fault, a misplaced block or pin, an open supply or
# a faulty scan chain.
TOP_SDC        ?= constraints/tungsten_msb.func.sdc
TOP_NETLIST    ?= $(TOP_SYNTH)/tungsten_msb.v
TOP_SCRIPTS    := flow/tungsten_msb
TOP_COMMON     := $(TOP_SCRIPTS)/settings.tcl $(TOP_SCRIPTS)/load.tcl $(SLICE_VIEW_FILES)
TOP_ENV         = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUT=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) FLOW_VIEWS=$(SLICE_VIEWS) \
                  FLOW_GRID_VARIANT=$(TOP_GRID)
TOP_STAGE       = $(TOP_ENV) FLOW_INPUT=$(1) $(PNR_RUN) -log $(TOP_DIR)/$(2).log $(TOP_SCRIPTS)/$(3).tcl

.PHONY: top-floorplan top-place top-picture

top-floorplan: $(TOP_DIR)/2_power_grid.checked
top-place: $(TOP_DIR)/6_detail_place.checked

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_COMMON) $(TOP_SCRIPTS)/floorplan.tcl
	@mkdir -p $(TOP_DIR)
	$(TOP_ENV) FLOW_NETLIST=$(TOP_NETLIST) $(PNR_RUN) -log $(TOP_DIR)/1_floorplan.log $(TOP_SCRIPTS)/floorplan.tcl

$(TOP_DIR)/2_power_grid.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_SCRIPTS)/power_grid.tcl
	$(call TOP_STAGE,1_floorplan,2_power_grid,power_grid)

$(TOP_DIR)/3_scan_swap.odb: $(TOP_DIR)/2_power_grid.checked $(TOP_SCRIPTS)/scan_swap.tcl
	$(call TOP_STAGE,2_power_grid,3_scan_swap,scan_swap)

$(TOP_DIR)/4_global_place.odb: $(TOP_DIR)/3_scan_swap.odb $(TOP_SCRIPTS)/global_place.tcl $(TOP_SCRIPTS)/report.tcl
	$(call TOP_STAGE,3_scan_swap,4_global_place,global_place)

$(TOP_DIR)/5_scan_stitch.odb: $(TOP_DIR)/4_global_place.odb $(TOP_SCRIPTS)/scan_stitch.tcl
	$(call TOP_STAGE,4_global_place,5_scan_stitch,scan_stitch)

$(TOP_DIR)/6_detail_place.odb: $(TOP_DIR)/5_scan_stitch.checked $(TOP_SCRIPTS)/detail_place.tcl $(TOP_SCRIPTS)/report.tcl
	$(call TOP_STAGE,5_scan_stitch,6_detail_place,detail_place)

# =============================================================================
# Top clock tree, routing and GDS
# =============================================================================
# From the clock tree on, every stage times the slow and the fast corner,
# each with the slice view of its own process.
TOP_TIMED       = $(TOP_ENV) FLOW_CORNERS="slow fast" FLOW_INPUT=$(1) $(PNR_RUN) -log $(TOP_DIR)/$(2).log $(TOP_SCRIPTS)/$(3).tcl

.PHONY: top-cts top-groute top-route top-eco top-final top-gds

top-cts: $(TOP_DIR)/8_repair_timing.checked
top-groute: $(TOP_DIR)/9_global_route.checked
top-route: $(TOP_DIR)/10_detail_route.odb
top-eco: $(TOP_DIR)/12_eco_slow.odb
top-final: $(TOP_DIR)/final.checked
top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/7_clock_tree.odb: $(TOP_DIR)/6_detail_place.checked $(TOP_SCRIPTS)/clock_tree.tcl flow/scan_order.tcl $(TOP_SCRIPTS)/report.tcl
	$(call TOP_TIMED,6_detail_place,7_clock_tree,clock_tree)

$(TOP_DIR)/8_repair_timing.odb: $(TOP_DIR)/7_clock_tree.odb $(TOP_SCRIPTS)/repair_timing.tcl
	$(call TOP_TIMED,7_clock_tree,8_repair_timing,repair_timing)

$(TOP_DIR)/9_global_route.odb: $(TOP_DIR)/8_repair_timing.checked $(TOP_SCRIPTS)/global_route.tcl
	$(call TOP_TIMED,8_repair_timing,9_global_route,global_route)

$(TOP_DIR)/10_detail_route.odb: $(TOP_DIR)/9_global_route.checked $(TOP_SCRIPTS)/detail_route.tcl
	$(call TOP_TIMED,9_global_route,10_detail_route,detail_route)

# The last misses are repaired on the extracted wires with one corner
# loaded, the fast one first, as sign-off times them, and only the nets
# that the repair touched are routed again
TOP_ECO         = $(TOP_ENV) FLOW_CORNERS=$(1) ECO_STAGE=$(3) FLOW_INPUT=$(2) $(PNR_RUN) -log $(TOP_DIR)/$(3).log $(TOP_SCRIPTS)/eco.tcl

$(TOP_DIR)/11_eco_fast.odb: $(TOP_DIR)/10_detail_route.odb $(TOP_SCRIPTS)/eco.tcl
	$(call TOP_ECO,fast,10_detail_route,11_eco_fast)

$(TOP_DIR)/12_eco_slow.odb: $(TOP_DIR)/11_eco_fast.odb $(TOP_SCRIPTS)/eco.tcl
	$(call TOP_ECO,slow,11_eco_fast,12_eco_slow)

$(TOP_DIR)/final.odb: $(TOP_DIR)/12_eco_slow.odb $(TOP_SCRIPTS)/final.tcl
	$(call TOP_TIMED,12_eco_slow,final,final)

# The top's macros have no layout in the kit and stay empty cells, as do
# the slices' own macros inside the slice GDS
TOP_MACROS      = fakeram7_128x64|fakeram_256x64
TOP_GDS_CELLS   = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_ALL_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(SLICE_VIEWS)/msb_slice.lef
TOP_STREAM      = $(STREAM_RUN) $(TOP_SCRIPTS)/stream.py \
                  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(TOP_ALL_LEFS))" \
                  -rd design=$(TOP_DIR)/final.def -rd top_cell=tungsten_msb -rd empty_allowed="$(TOP_MACROS)"

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.checked $(TOP_SCRIPTS)/stream.py $(SLICE_DIR)/final.gds
	$(TOP_STREAM) -rd blocks=$(SLICE_DIR)/final.gds -rd cells="$(TOP_GDS_CELLS)" -rd out=$@ \
	  > $(TOP_DIR)/final.gds.log 2>&1 || (tail -20 $(TOP_DIR)/final.gds.log; rm -f $@; exit 1)

# Timing views of the routed top, one corner a session, from an SDC
# without its driving cells. The views are written for the hand-off from
# the parasitics of the top's sign-off, which the package also carries,
# with the slice views that the top's sign-off reads.
TOP_VIEW_SDC    = $(TOP_DIR)/views/tungsten_msb.views.sdc
TOP_VIEW_FILES  = $(foreach corner,$(SLICE_CORNERS),$(TOP_DIR)/views/tungsten_msb_$(corner).lib)
TOP_VIEW_SPEF   = $(SIGNOFF_OUT)/tungsten_msb/parasitics/$(1).spef

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)

$(TOP_VIEW_SDC): $(TOP_SDC) $(TOP_DIR)/final.checked
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@
	grep -q create_clock $@

$(TOP_DIR)/views/tungsten_msb_%.lib: $(TOP_DIR)/final.checked $(TOP_VIEW_SDC) $(TOP_SCRIPTS)/abstract.tcl FORCE
	test -f $(call TOP_VIEW_SPEF,$*) || { echo "$(call TOP_VIEW_SPEF,$*) is missing: run the top's sign-off first"; exit 1; }
	test -f $(SLICE_SIGNOFF_VIEWS)/msb_slice_$*.lib || { echo "the slice's sign-off view at $* is missing: make slice-signoff-views"; exit 1; }
	$(TOP_ENV) VIEW_CORNER=$* VIEW_SDC=$(TOP_VIEW_SDC) VIEW_SPEF=$(call TOP_VIEW_SPEF,$*) VIEW_BLOCK_DIR=$(SLICE_SIGNOFF_VIEWS) \
	  $(PNR_RUN) -log $(TOP_DIR)/views/$*.log $(TOP_SCRIPTS)/abstract.tcl
	grep -q 'cell *( *"\?tungsten_msb"\? *)' $@

# Feed points of the drop analysis along the pads of the supply bumps, as
# lines for the [power] table of the sign-off configuration
TOP_SOURCES     = $(TOP_DIR)/power_sources.toml

.PHONY: top-power-sources
top-power-sources: $(TOP_SOURCES)

$(TOP_SOURCES): $(TOP_DIR)/final.checked $(TOP_SCRIPTS)/power_sources.tcl
	$(TOP_ENV) FLOW_INPUT=final SOURCES_OUT=$@ $(PNR_RUN) -log $(TOP_DIR)/power_sources.log $(TOP_SCRIPTS)/power_sources.tcl

# The feed points go into the sign-off configuration, which is committed
.PHONY: top-power-config
top-power-config: $(TOP_SOURCES)
	python3 scripts/power_config.py $(TOP_SOURCES) signoff/tungsten_msb.toml

# Drop at coarser bump pitches, each from the routed top in a run of its own.
# A drop over the limit is a result of the study, so only a run that gives
# no drop figure stops it.
PITCHES         ?= 60 80
PITCH_DIR       := $(BUILD)/pitch
PITCH_JOBS      ?= 6

.PHONY: top-ir-pitch
top-ir-pitch: $(foreach pitch,$(PITCHES),$(PITCH_DIR)/ir_$(pitch).done)

$(PITCH_DIR)/sources_%.toml: $(TOP_DIR)/final.checked $(TOP_SCRIPTS)/power_sources.tcl
	@mkdir -p $(dir $@)
	$(TOP_ENV) FLOW_INPUT=final BUMP_PITCH=$* SOURCES_OUT=$@ $(PNR_RUN) -log $(PITCH_DIR)/sources_$*.log $(TOP_SCRIPTS)/power_sources.tcl

$(PITCH_DIR)/ir_%.done: $(PITCH_DIR)/sources_%.toml signoff/tungsten_msb.toml
	cp signoff/tungsten_msb.toml $(PITCH_DIR)/tungsten_msb_pitch$*.toml
	python3 scripts/power_config.py $< $(PITCH_DIR)/tungsten_msb_pitch$*.toml
	$(SIGNOFF) run $(PITCH_DIR)/tungsten_msb_pitch$*.toml -j $(PITCH_JOBS) --only ir --out $(SIGNOFF_OUT)/top_ir_pitch$* \
	  > $(PITCH_DIR)/ir_$*.log 2>&1 || true
	python3 -c "import json, sys; figures = json.load(open(sys.argv[1]))['figures']; \
	  print('pitch $* um: drop', figures['ir_drop_pct'], '%')" $(SIGNOFF_OUT)/top_ir_pitch$*/report.json
	touch $@

# The dense grid, built to GDS in a folder of its own and signed off whole
# with bumps at 60 um, from a copy of the top's configuration that names
# the variant's files and feed points. Its figures stand in runs/signoff.csv
# under the copy's name, written once with SIGNOFF_ARGS=--record.
GRID_VARIANT    := dense
GRID_STUDY      := $(BUILD)/grid
GRID_FLOW       := $(FLOW_DIR)/tungsten_msb_grid_$(GRID_VARIANT)
GRID_CONFIG     := $(GRID_STUDY)/tungsten_msb_grid_$(GRID_VARIANT).toml

.PHONY: top-grid-study
top-grid-study:
	@mkdir -p $(GRID_STUDY)
	$(MAKE) --no-print-directory top-gds top-power-sources TOP_GRID=$(GRID_VARIANT)
	python3 scripts/handoff/pin_table.py $(GRID_FLOW)/final.def --level tungsten_msb --out $(GRID_STUDY)/pins.csv
	sed -e '/^\(def\|gds\) /s|build/flow/tungsten_msb/|$(GRID_FLOW)/|' \
	  -e 's|build/pin_tables/tungsten_msb/pins.csv|$(GRID_STUDY)/pins.csv|' signoff/tungsten_msb.toml > $(GRID_CONFIG)
	grep -q '$(GRID_FLOW)/final.def' $(GRID_CONFIG)
	python3 scripts/power_config.py $(GRID_FLOW)/power_sources.toml $(GRID_CONFIG)
	$(SIGNOFF) run $(GRID_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/tungsten_msb_grid_$(GRID_VARIANT) \
	  > $(GRID_STUDY)/signoff.log 2>&1 || true
	tail -3 $(GRID_STUDY)/signoff.log
	grep -q "^SIGNOFF PASS" $(GRID_STUDY)/signoff.log

# Chains are traced from the stitch on. The grid is traced where cells
# stand legally on their rows, which is not so after global placement.
# The band is held to its track share on the global routes, and the final
# layout's routes are checked too.
$(TOP_DIR)/%.checked: $(TOP_DIR)/%.odb $(TOP_SCRIPTS)/check.tcl
	$(TOP_ENV) FLOW_INPUT=$* FLOW_GRID=$(if $(filter 5_scan_stitch,$*),0,1) \
	  FLOW_CHAINS=$(if $(filter 2_power_grid,$*),0,1) \
	  FLOW_BAND=$(if $(filter 9_global_route,$*),1,0) FLOW_ROUTED=$(if $(filter final,$*),1,0) \
	  $(PNR_RUN) -log $(TOP_DIR)/$*.check.log $(TOP_SCRIPTS)/check.tcl
	touch $@

# =============================================================================
# Bad inputs of the routed checks
# =============================================================================
# Each case must make its check fail, and the target fails if one passes
TOP_CASES_DIR  := $(TOP_DIR)/cases
TOP_CASES      := tests/cases/top

top_expect_failure = if $(1) > $(TOP_CASES_DIR)/$(2).out 2>&1; then \
  echo "case $(2): the check passed a bad input"; exit 1; else echo "case $(2): failed as it must"; fi

.PHONY: top-route-cases
top-route-cases: $(TOP_DIR)/final.gds $(TOP_SOURCES)
	@mkdir -p $(TOP_CASES_DIR)
	@$(call top_expect_failure,$(TOP_ENV) FLOW_EDIT=$(TOP_CASES)/crowded_band.tcl FLOW_INPUT=9_global_route \
	  FLOW_BAND=1 $(PNR_RUN) $(TOP_SCRIPTS)/check.tcl,crowded_band)
	@for edit in unrouted_net wire_on_m8; do \
	  $(call top_expect_failure,$(TOP_ENV) FLOW_EDIT=$(TOP_CASES)/$$edit.tcl FLOW_INPUT=final FLOW_GRID=1 \
	    FLOW_ROUTED=1 $(PNR_RUN) $(TOP_SCRIPTS)/check.tcl,$$edit); \
	done
	@$(call top_expect_failure,$(TOP_ENV) FLOW_EDIT=$(TOP_CASES)/no_vdd_straps.tcl FLOW_INPUT=final \
	  SOURCES_OUT=$(TOP_CASES_DIR)/no_vdd_straps.toml $(PNR_RUN) $(TOP_SCRIPTS)/power_sources.tcl,no_vdd_straps)
	@$(call top_expect_failure,$(TOP_STREAM) -rd blocks="" -rd cells="$(TOP_GDS_CELLS)" \
	  -rd out=$(TOP_CASES_DIR)/missing_slice.gds,missing_slice)

# =============================================================================
# Picture
# =============================================================================
# Cells, blocks and pins only, since the straps up to M9 would cover them
TOP_PICTURE        ?= $(TOP_DIR)/tungsten_msb_placed.png
TOP_PICTURE_HIDDEN := $(foreach layer,M3 M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8,Layers/$(layer))

top-picture: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP_DIR)/6_detail_place.checked $(TOP_SCRIPTS)/picture.tcl
	FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_VIEWS=$(SLICE_VIEWS) PICTURE_DEF=$(TOP_DIR)/6_detail_place.def \
	PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.25 PICTURE_HIDDEN="$(TOP_PICTURE_HIDDEN)" \
	$(PICTURE_RUN) $(TOP_SCRIPTS)/picture.tcl

# The routed top with its signal layers, without the M8 and M9 straps
TOP_ROUTED_PICTURE ?= runs/tungsten_msb_routed.png
TOP_ROUTED_HIDDEN  := $(foreach layer,M8 M9 V7 V8,Layers/$(layer))

.PHONY: top-routed-picture
top-routed-picture: $(TOP_DIR)/final.checked $(TOP_SCRIPTS)/picture.tcl
	FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_VIEWS=$(SLICE_VIEWS) PICTURE_DEF=$(TOP_DIR)/final.def \
	PICTURE_PNG=$(abspath $(TOP_ROUTED_PICTURE)) PICTURE_RESOLUTION=0.25 PICTURE_HIDDEN="$(TOP_ROUTED_HIDDEN)" \
	$(PICTURE_RUN) $(TOP_SCRIPTS)/picture.tcl
