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
TOP_ENV         = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_OUT=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) FLOW_VIEWS=$(SLICE_VIEWS)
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

# Chains are traced from the stitch on. The grid is traced where cells
# stand legally on their rows, which is not so after global placement.
$(TOP_DIR)/%.checked: $(TOP_DIR)/%.odb $(TOP_SCRIPTS)/check.tcl
	$(TOP_ENV) FLOW_INPUT=$* FLOW_GRID=$(if $(filter 5_scan_stitch,$*),0,1) \
	  FLOW_CHAINS=$(if $(filter 2_power_grid,$*),0,1) \
	  $(PNR_RUN) -log $(TOP_DIR)/$*.check.log $(TOP_SCRIPTS)/check.tcl
	touch $@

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
