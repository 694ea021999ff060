# PLACE AND ROUTE STAGES
# make floorplan|scan-swap|grid|place-global|scan-stitch|place|views|check-floorplan LEVEL=<level>
# PNR_RUN comes from the tool settings in tools/.

LEVEL ?= lane_slice
BUILD ?= build
CONSTRAINTS ?= constraints
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

PARTITIONS := lane_slice memory_port
VIEW_CORNERS := slow typical fast
STAGES := floorplan scan_swap grid place_global scan_stitch placed

.SECONDEXPANSION:

FLOW_COMMON := flow/common.tcl flow/outline.tcl
level_files = flow/$(1).tcl flow/floorplan/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $(BUILD)/$(1)/synth/synth.v

# One stage: $(1) level, $(2) script, $(3) file written, $(4) log name if
# not the script's, $(5) further environment.
define run_stage
	$(if $(PNR_RUN),,$(error PNR_RUN is not set; include the tool settings from tools/))
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(or $(4),$(2))"
	@start=$$(date +%s); \
	LEVEL=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/synth.v \
	SDC=$(CONSTRAINTS)/$(1).func.sdc PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	BUILD=$(BUILD) $(5) $(PNR_RUN) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(or $(4),$(2)).log 2>&1 \
	|| { tail -n 40 $(BUILD)/$(1)/logs/$(or $(4),$(2)).log; exit 1; }; \
	echo "elapsed_seconds $$(( $$(date +%s) - start ))" >> $(BUILD)/$(1)/logs/$(or $(4),$(2)).log
	@test -f $(BUILD)/$(1)/$(3) || { echo "$(1): $(or $(4),$(2)) wrote no $(3)"; exit 1; }
endef

.PHONY: floorplan scan-swap grid place-global scan-stitch place views check-floorplan
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
scan-swap: $(BUILD)/$(LEVEL)/scan_swap.odb
grid: $(BUILD)/$(LEVEL)/grid.odb
place-global: $(BUILD)/$(LEVEL)/place_global.odb
scan-stitch: $(BUILD)/$(LEVEL)/scan_stitch.odb
place: $(BUILD)/$(LEVEL)/placed.odb $(BUILD)/$(LEVEL)/placed.png
views: $(BUILD)/$(LEVEL)/views/$(LEVEL).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)/views/$(LEVEL)_$(c).lib)

# Placed layouts for the early sign-off run.
$(foreach level,$(PARTITIONS) segment_lsu,$(eval PLACED_DEF_$(level) := $(BUILD)/$(level)/placed.def))

# Floorplan and scan targets, on the placed level or on CHECK_DEF.
CHECK_DEF ?= $(BUILD)/$(LEVEL)/placed.def
check-floorplan: $(CHECK_DEF)
	python3 scripts/check_floorplan.py $(LEVEL) --build $(BUILD) --placed $(CHECK_DEF)

$(BUILD)/%/floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $$(call level_files,$$*)
	$(call run_stage,$*,floorplan,floorplan.odb)

$(BUILD)/%/scan_swap.odb: flow/scan_swap.tcl $(BUILD)/%/floorplan.odb
	$(call run_stage,$*,scan_swap,scan_swap.odb)

$(BUILD)/%/grid.odb: flow/grid.tcl $(BUILD)/%/scan_swap.odb
	$(call run_stage,$*,grid,grid.odb)

$(BUILD)/%/place_global.odb: flow/place_global.tcl $(BUILD)/%/grid.odb
	$(call run_stage,$*,place_global,place_global.odb)

$(BUILD)/%/scan_stitch.odb: flow/scan_stitch.tcl $(BUILD)/%/place_global.odb
	$(call run_stage,$*,scan_stitch,scan_stitch.odb)

$(BUILD)/%/placed.odb: flow/place_detail.tcl $(BUILD)/%/scan_stitch.odb
	$(call run_stage,$*,place_detail,placed.odb)

$(BUILD)/%/place_global.def: $(BUILD)/%/place_global.odb ;
$(BUILD)/%/scan_stitch.def $(BUILD)/%/scan_stitch.v: $(BUILD)/%/scan_stitch.odb ;
$(BUILD)/%/placed.def: $(BUILD)/%/placed.odb ;

$(BUILD)/%/placed.png: flow/picture.tcl $(BUILD)/%/placed.odb
	LEVEL=$* RESULTS=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) \
	$(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	|| { tail -n 20 $(BUILD)/$*/logs/picture.log; exit 1; }

# Partitions run side by side, four threads each.
$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/%): THREADS = 4

# Partition views for the top, from the placed partition, one corner a
# session.
define partition_views
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib &: flow/views.tcl $(BUILD)/$(1)/placed.odb
	$$(call run_stage,$(1),views,views/$(1)_slow.lib,views_slow,VIEW_CORNER=slow)
$(BUILD)/$(1)/views/$(1)_typical.lib: flow/views.tcl $(BUILD)/$(1)/placed.odb
	$$(call run_stage,$(1),views,views/$(1)_typical.lib,views_typical,VIEW_CORNER=typical)
$(BUILD)/$(1)/views/$(1)_fast.lib: flow/views.tcl $(BUILD)/$(1)/placed.odb
	$$(call run_stage,$(1),views,views/$(1)_fast.lib,views_fast,VIEW_CORNER=fast)
endef
$(foreach p,$(PARTITIONS),$(eval $(call partition_views,$(p))))
$(BUILD)/segment_lsu/floorplan.odb: \
  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(p)/views/$(p)_$(c).lib))

.PRECIOUS: $(foreach s,$(STAGES),$(BUILD)/%/$(s).odb)
