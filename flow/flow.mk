# PLACE AND ROUTE STAGES
# make floorplan|scan-swap|grid|place-global|scan-stitch|place|cts|global-route|route|eco|final|views|check-floorplan LEVEL=<level>
# make layout LEVEL=<level>: to GDS, and for a partition its views too
# make signoff: every level to GDS, the whole sign-off run of each, the own checks and the hand-off
# make handoff: the hand-off package from the last runs
# PNR_RUN comes from the tool settings in tools/.

LEVEL ?= lane_slice
BUILD ?= build
CONSTRAINTS ?= constraints
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

PARTITIONS := lane_slice memory_port
VIEW_CORNERS := slow typical fast
STAGES := floorplan scan_swap grid place_global scan_stitch placed cts cts_repair global_route route eco final

# CONTENT STAMPS
# A stage is redone when a source's content changes, not its date. Each
# source stands behind a checksum that is rewritten only when it differs, and
# a new checksum takes the source's own date.
STAMPS := $(BUILD)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
.PHONY: FORCE
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D); new=$@.$$$$; sha256sum $< > $$new; \
	if [ ! -f $@ ]; then mv $$new $@; touch -r $< $@; \
	elif cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.SECONDEXPANSION:

FLOW_COMMON := flow/common.tcl flow/outline.tcl
level_files = $(call stamp,flow/$(1).tcl flow/floorplan/$(1).tcl $(CONSTRAINTS)/$(1).func.sdc $(wildcard $(CONSTRAINTS)/$(1).flow.sdc)) \
  $(BUILD)/$(1)/synth/synth.v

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

.PHONY: floorplan scan-swap grid place-global scan-stitch place cts global-route route eco final layout views check-floorplan
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
scan-swap: $(BUILD)/$(LEVEL)/scan_swap.odb
grid: $(BUILD)/$(LEVEL)/grid.odb
place-global: $(BUILD)/$(LEVEL)/place_global.odb
scan-stitch: $(BUILD)/$(LEVEL)/scan_stitch.odb
place: $(BUILD)/$(LEVEL)/placed.odb $(BUILD)/$(LEVEL)/placed.png
cts: $(BUILD)/$(LEVEL)/cts_repair.odb
global-route: $(BUILD)/$(LEVEL)/global_route.odb
route: $(BUILD)/$(LEVEL)/route.odb
eco: $(BUILD)/$(LEVEL)/eco.odb
final: $(BUILD)/$(LEVEL)/final/$(LEVEL).gds $(BUILD)/$(LEVEL)/final.png
layout: final $(if $(filter $(LEVEL),$(PARTITIONS)),views)
views: $(BUILD)/$(LEVEL)/views/$(LEVEL).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)/views/$(LEVEL)_$(c).lib)

# Placed layouts for the early sign-off run.
$(foreach level,$(PARTITIONS) segment_lsu,$(eval PLACED_DEF_$(level) := $(BUILD)/$(level)/placed.def))

# Floorplan and scan targets, on the placed level or on CHECK_DEF.
CHECK_DEF ?= $(BUILD)/$(LEVEL)/placed.def
check-floorplan: $(CHECK_DEF)
	python3 scripts/check_floorplan.py $(LEVEL) --build $(BUILD) --placed $(CHECK_DEF)

$(BUILD)/%/floorplan.odb: $(call stamp,flow/floorplan.tcl $(FLOW_COMMON)) $$(call level_files,$$*)
	$(call run_stage,$*,floorplan,floorplan.odb)

$(BUILD)/%/scan_swap.odb: $(call stamp,flow/scan_swap.tcl) $(BUILD)/%/floorplan.odb
	$(call run_stage,$*,scan_swap,scan_swap.odb)

$(BUILD)/%/grid.odb: $(call stamp,flow/grid.tcl) $(BUILD)/%/scan_swap.odb
	$(call run_stage,$*,grid,grid.odb)

$(BUILD)/%/place_global.odb: $(call stamp,flow/place_global.tcl flow/spares.tcl flow/spares/kinds.tsv) \
  $$(call stamp,flow/spares/$$*.tsv) $(BUILD)/%/grid.odb
	$(call run_stage,$*,place_global,place_global.odb)

$(BUILD)/%/scan_stitch.odb: $(call stamp,flow/scan_stitch.tcl) $(BUILD)/%/place_global.odb
	$(call run_stage,$*,scan_stitch,scan_stitch.odb)

$(BUILD)/%/placed.odb: $(call stamp,flow/place_detail.tcl) $(BUILD)/%/scan_stitch.odb
	$(call run_stage,$*,place_detail,placed.odb)

$(BUILD)/%/cts.odb: $(call stamp,flow/cts.tcl) $(BUILD)/%/placed.odb
	$(call run_stage,$*,cts,cts.odb)

$(BUILD)/%/cts_repair.odb: $(call stamp,flow/cts_repair.tcl) $(BUILD)/%/cts.odb
	$(call run_stage,$*,cts_repair,cts_repair.odb)

$(BUILD)/%/global_route.odb: $(call stamp,flow/global_route.tcl) $(BUILD)/%/cts_repair.odb
	$(call run_stage,$*,global_route,global_route.odb)

$(BUILD)/%/route.odb: $(call stamp,flow/route.tcl) $(BUILD)/%/global_route.odb
	$(call run_stage,$*,route,route.odb)

# ECO_PARASITICS names a sign-off run's parasitics folder of the same layout.
ECO_PARASITICS ?=
$(BUILD)/%/eco.odb: $(call stamp,flow/eco.tcl) $(BUILD)/%/route.odb
	$(call run_stage,$*,eco,eco.odb,,ECO_PARASITICS=$(ECO_PARASITICS))

$(BUILD)/%/final.odb: $(call stamp,flow/final.tcl) $(BUILD)/%/eco.odb
	$(call run_stage,$*,final,final.odb)

$(BUILD)/%/place_global.def: $(BUILD)/%/place_global.odb ;
$(BUILD)/%/scan_stitch.def $(BUILD)/%/scan_stitch.v: $(BUILD)/%/scan_stitch.odb ;
$(BUILD)/%/placed.def $(BUILD)/%/placed.v: $(BUILD)/%/placed.odb ;

$(BUILD)/%/placed.png: $(call stamp,flow/picture.tcl) $(BUILD)/%/placed.odb
	LEVEL=$* RESULTS=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) \
	$(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	|| { tail -n 20 $(BUILD)/$*/logs/picture.log; exit 1; }

$(BUILD)/%/final.png: $(call stamp,flow/picture.tcl) $(BUILD)/%/final.odb
	LEVEL=$* RESULTS=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) STAGE=final \
	$(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/logs/picture_final.log 2>&1 \
	|| { tail -n 20 $(BUILD)/$*/logs/picture_final.log; exit 1; }

# GDS
# The routed DEF is streamed with the cells' layouts by KLayout. The
# technology file lists every LEF by its full path, because a relative one
# counts from the DEF's folder and the vias would be lost. The fakeregfile
# has no layout of its own, and a partition's layout comes from its own GDS.
# With its dates fixed, a layout streamed again from an unchanged DEF is the
# same file, so the partitions' sign-off runs still hold for it.
KLAYOUT ?= klayout
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_ALLOW_EMPTY := fakeregfile_64x64
LEFS_lane_slice := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
LEFS_memory_port := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
LEFS_segment_lsu := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)
BLOCK_GDS_segment_lsu := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final/$(p).gds)

define level_gds
$(BUILD)/$(1)/final/$(1).lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $$(@D)
	sed -e 's|<base-path>.*</base-path>|<base-path>$$(abspath $(PLATFORM_DIR)/KLayout)</base-path>|' \
	    -e 's|<lef-files>.*</lef-files>|$$(foreach lef,$$(CELL_LEFS) $$(LEFS_$(1)),<lef-files>$$(abspath $$(lef))</lef-files>)|' \
	    $$< > $$@

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final/$(1).lyt $$(BLOCK_GDS_$(1)) \
  $(call stamp,flow/gds_dates.py)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz \
	  -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final/$(1).def \
	  -rd in_files="$(CELL_GDS) $$(BLOCK_GDS_$(1))" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(BUILD)/$(1)/final/$(1).lyt -rd out_file=$$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	python3 flow/gds_dates.py $$@ >> $(BUILD)/$(1)/logs/gds.log || { rm -f $$@; exit 1; }
endef
$(foreach level,$(PARTITIONS) segment_lsu,$(eval $(call level_gds,$(level))))

# SIGN-OFF RUNS
# Timing, limits and clocks of one level between layouts, and the whole
# run. Only one whole run goes at a time, partitions first.
.PHONY: signoff-slack signoff-full signoff
signoff-slack:
	signoff run signoff/$(LEVEL).toml --only slack,electrical,clocks --out $(BUILD)/signoff/$(LEVEL).slack

# RECORD=1 renews runs/signoff.csv from a passing run, after a change that moves its figures.
# RELEASE=1 applies the release bars, under which nothing may stay open.
signoff-full:
	signoff run signoff/$(LEVEL).toml $(if $(RECORD),--record) $(if $(RELEASE),--release) --out $(BUILD)/signoff/$(LEVEL).full

# RELEASES
# A release's GDS of every level, as make builds it now, against the checksums that runs/gds.sha256
# holds for it.
RELEASE_NAME ?= 2.0
.PHONY: release-gds
release-gds: $(foreach level,$(PARTITIONS) segment_lsu,$(BUILD)/$(level)/final/$(level).gds)
	python3 flow/release_gds.py --build $(BUILD) --release $(RELEASE_NAME) --record runs/gds.sha256

# The scan flops of a level's final database with their chain neighbours, for an ECO on it.
$(BUILD)/%/scan_chains.tsv: $(BUILD)/%/final.odb $(call stamp,flow/eco_chains.tcl)
	$(call run_stage,$*,eco_chains,scan_chains.tsv,,ECO_START=$(BUILD)/$*/final.odb)

.PHONY: $(foreach level,$(PARTITIONS) segment_lsu,layout-$(level))
$(foreach level,$(PARTITIONS) segment_lsu,layout-$(level)):
	$(MAKE) --no-print-directory layout LEVEL=$(patsubst layout-%,%,$@)

# Release 2.0's levels are rebuilt and held to their release checksums, then the ECO of release 2.1
# runs on the routed top. Every whole run, the project's own checks on the ECO'd assembly and the
# hand-off go, whatever the others gave.
signoff:
	$(MAKE) -j2 $(foreach p,$(PARTITIONS),layout-$(p))
	$(MAKE) --no-print-directory layout-segment_lsu
	@failed=0; \
	$(MAKE) --no-print-directory release-gds RELEASE_NAME=2.0 || failed=1; \
	$(MAKE) --no-print-directory eco-synth eco-layout eco-views || failed=1; \
	for level in $(PARTITIONS) segment_lsu segment_lsu_eco; do $(MAKE) --no-print-directory signoff-full LEVEL=$$level || failed=1; done; \
	$(MAKE) --no-print-directory eco-checks || failed=1; \
	$(MAKE) --no-print-directory handoff || failed=1; \
	test $$failed -eq 0

# HAND-OFF
# Every level's GDS, abstract, timing views, netlist, parasitics and
# constraints, with pin orders, budgets and the flat timing and IR reports,
# in build/handoff. The reports come from the last whole sign-off runs and
# own checks, and each run must have read the GDS that is handed off. The
# top is release 2.1's ECO'd top (HANDOFF_TOP=segment_lsu gives release
# 2.0's).
HANDOFF_TOP ?= segment_lsu_eco
.PHONY: handoff
handoff: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final/$(level).gds \
  $(BUILD)/$(level)/views/$(level).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(level)/views/$(level)_$(c).lib)) \
  $(BUILD)/$(HANDOFF_TOP)/final/segment_lsu.gds $(BUILD)/$(HANDOFF_TOP)/views/segment_lsu.lef \
  $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(HANDOFF_TOP)/views/segment_lsu_$(c).lib)
	python3 flow/handoff.py --build $(BUILD) --out $(BUILD)/handoff --top-layout $(BUILD)/$(HANDOFF_TOP) --top-run $(HANDOFF_TOP)

# Partitions run side by side, four threads each.
$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/%): THREADS = 4

# Views of each level, from its routed database (VIEW_SOURCE), one corner a
# session. The partitions' views build the top, and the top's go to the
# hand-off.
VIEW_SOURCE ?= final
define level_views
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib &: $(call stamp,flow/views.tcl) $(BUILD)/$(1)/$(VIEW_SOURCE).odb
	$$(call run_stage,$(1),views,views/$(1)_slow.lib,views_slow,VIEW_CORNER=slow VIEW_SOURCE=$(VIEW_SOURCE))
$(BUILD)/$(1)/views/$(1)_typical.lib: $(call stamp,flow/views.tcl) $(BUILD)/$(1)/$(VIEW_SOURCE).odb
	$$(call run_stage,$(1),views,views/$(1)_typical.lib,views_typical,VIEW_CORNER=typical VIEW_SOURCE=$(VIEW_SOURCE))
$(BUILD)/$(1)/views/$(1)_fast.lib: $(call stamp,flow/views.tcl) $(BUILD)/$(1)/$(VIEW_SOURCE).odb
	$$(call run_stage,$(1),views,views/$(1)_fast.lib,views_fast,VIEW_CORNER=fast VIEW_SOURCE=$(VIEW_SOURCE))
endef
$(foreach level,$(PARTITIONS) segment_lsu,$(eval $(call level_views,$(level))))
$(BUILD)/segment_lsu/floorplan.odb: \
  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(p)/views/$(p)_$(c).lib))

.PRECIOUS: $(foreach s,$(STAGES),$(BUILD)/%/$(s).odb)
