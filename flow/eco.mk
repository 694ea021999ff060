# RELEASE 2.1: METAL-ONLY ECO ON RELEASE 2.0'S ROUTED TOP
# make eco-sources | eco-synth | eco-layout | eco-views | eco-checks | eco-flat-report | eco-spare-check
# rtl/ and tb/ stay release 2.0's. The patches in eco/ are applied to a copy, which the ECO's
# sign-off, bench and equivalence read. The layout change is eco/serial_issue.plan.tsv, made from
# the top's spares on release 2.0's routed database. The partitions are release 2.0's, GDS,
# abstracts and views.

ECO_PATCHES := eco/serial_issue.rtl.patch eco/serial_issue.tb.patch
ECO_PLAN := eco/serial_issue.plan.tsv
ECO_SOURCES := $(BUILD)/eco/src
ECO_RESULTS := $(BUILD)/segment_lsu_eco
ECO_START := $(BUILD)/segment_lsu/final.odb
FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/models/*))

.PHONY: eco-sources eco-synth eco-layout eco-views eco-checks eco-flat-report eco-spare-check
eco-sources: $(ECO_SOURCES)/.patched
eco-synth: $(ECO_RESULTS)/synth/synth.v
eco-layout: $(ECO_RESULTS)/final/segment_lsu.gds $(ECO_RESULTS)/final.png $(ECO_RESULTS)/eco.png $(ECO_RESULTS)/scan_chains.rpt
eco-views: $(ECO_RESULTS)/views/segment_lsu.lef $(foreach c,$(VIEW_CORNERS),$(ECO_RESULTS)/views/segment_lsu_$(c).lib)

# PATCHED COPY
$(ECO_SOURCES)/.patched: $(call stamp,$(ECO_PATCHES) $(FROZEN_SOURCES))
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCES) -p1 < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The reference of the ECO's equivalence check. It builds no layout.
$(ECO_RESULTS)/synth/synth.v: $(ECO_SOURCES)/.patched \
  $(call stamp,constraints/segment_lsu.func.sdc designs/segment_lsu_eco.json tools/synth.tcl tools/tools.mk)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize,segment_lsu,$(@D),constraints/segment_lsu.func.sdc,$(BLACK_BOXES_segment_lsu),$(call design_files,segment_lsu_eco))
	cp constraints/segment_lsu.func.sdc $(@D)/synth.sdc

# LAYOUT
# $(call eco_stage,SCRIPT,FILE_WRITTEN,ENVIRONMENT[,LOG]): a stage of the top's flow on the ECO's
# own results folder.
define eco_stage
	$(if $(PNR_RUN),,$(error PNR_RUN is not set; include the tool settings from tools/))
	@mkdir -p $(ECO_RESULTS)/logs
	@echo "segment_lsu_eco: $(or $(4),$(1))"
	@start=$$(date +%s); \
	LEVEL=segment_lsu RESULTS=$(ECO_RESULTS) SDC=$(CONSTRAINTS)/segment_lsu.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) BUILD=$(BUILD) $(3) $(PNR_RUN) flow/$(1).tcl > $(ECO_RESULTS)/logs/$(or $(4),$(1)).log 2>&1 \
	|| { tail -n 40 $(ECO_RESULTS)/logs/$(or $(4),$(1)).log; exit 1; }; \
	echo "elapsed_seconds $$(( $$(date +%s) - start ))" >> $(ECO_RESULTS)/logs/$(or $(4),$(1)).log
	@test -f $(ECO_RESULTS)/$(2) || { echo "segment_lsu_eco: $(or $(4),$(1)) wrote no $(2)"; exit 1; }
endef

# Reconnection of the spares, incremental routing and the hand-off files, in one stage.
$(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final/segment_lsu.def $(ECO_RESULTS)/final/segment_lsu.v \
  $(ECO_RESULTS)/final/segment_lsu.spef &: $(ECO_START) $(call stamp,$(ECO_PLAN) flow/spare_eco.tcl)
	$(call eco_stage,spare_eco,final.odb,ECO_START=$(ECO_START) ECO_PLAN=$(ECO_PLAN))

# The start's chain report, with the ECO's flop on the top's axi_aclk chain.
$(ECO_RESULTS)/scan_chains.rpt: $(BUILD)/segment_lsu/scan_chains.rpt $(ECO_RESULTS)/final.odb
	awk '$$3 == "axi_aclk" { $$4 = $$4 + 1 } { print }' $< > $@

$(ECO_RESULTS)/scan_chains.tsv: $(ECO_RESULTS)/final.odb $(call stamp,flow/eco_chains.tcl)
	$(call eco_stage,eco_chains,scan_chains.tsv,ECO_START=$(ECO_RESULTS)/final.odb)

# GDS
$(ECO_RESULTS)/final/segment_lsu.lyt: $(BUILD)/segment_lsu/final/segment_lsu.lyt
	@mkdir -p $(@D)
	cp $< $@

$(ECO_RESULTS)/final/segment_lsu.gds: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/final/segment_lsu.lyt \
  $(BLOCK_GDS_segment_lsu) $(call stamp,flow/gds_dates.py)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz \
	  -rd design_name=segment_lsu -rd in_def=$(ECO_RESULTS)/final/segment_lsu.def \
	  -rd in_files="$(CELL_GDS) $(BLOCK_GDS_segment_lsu)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO_RESULTS)/final/segment_lsu.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_RESULTS)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_RESULTS)/logs/gds.log; rm -f $@; exit 1; }
	python3 flow/gds_dates.py $@ >> $(ECO_RESULTS)/logs/gds.log || { rm -f $@; exit 1; }

# The ECO's nets alone, over the control column.
$(ECO_RESULTS)/eco.png: $(ECO_RESULTS)/final.odb $(call stamp,flow/eco_picture.tcl)
	LEVEL=segment_lsu RESULTS=$(ECO_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) \
	$(PICTURE_RUN) -gui flow/eco_picture.tcl > $(ECO_RESULTS)/logs/picture_eco.log 2>&1 \
	|| { tail -n 20 $(ECO_RESULTS)/logs/picture_eco.log; exit 1; }

$(ECO_RESULTS)/final.png: $(ECO_RESULTS)/final.odb $(call stamp,flow/picture.tcl)
	LEVEL=segment_lsu RESULTS=$(ECO_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) BUILD=$(BUILD) STAGE=final \
	$(PICTURE_RUN) flow/picture.tcl > $(ECO_RESULTS)/logs/picture_final.log 2>&1 \
	|| { tail -n 20 $(ECO_RESULTS)/logs/picture_final.log; exit 1; }

# VIEWS
# One corner a session, as for every level.
$(ECO_RESULTS)/views/segment_lsu.lef $(ECO_RESULTS)/views/segment_lsu_slow.lib &: $(ECO_RESULTS)/final.odb $(call stamp,flow/views.tcl)
	$(call eco_stage,views,views/segment_lsu_slow.lib,VIEW_CORNER=slow VIEW_SOURCE=final,views_slow)
$(ECO_RESULTS)/views/segment_lsu_typical.lib: $(ECO_RESULTS)/final.odb $(call stamp,flow/views.tcl)
	$(call eco_stage,views,views/segment_lsu_typical.lib,VIEW_CORNER=typical VIEW_SOURCE=final,views_typical)
$(ECO_RESULTS)/views/segment_lsu_fast.lib: $(ECO_RESULTS)/final.odb $(call stamp,flow/views.tcl)
	$(call eco_stage,views,views/segment_lsu_fast.lib,VIEW_CORNER=fast VIEW_SOURCE=final,views_fast)

.PRECIOUS: $(ECO_RESULTS)/final.odb

# OWN CHECKS OF THE ECO'D ASSEMBLY
# The project's checks with the ECO'd top and the patched RTL and bench in place of release 2.0's.
# The spare check reads the plan and the chain read-out of the ECO'd top.
ECO_CHECK_SETTINGS := TOP_LAYOUT=$(ECO_RESULTS) XCHECK_RTL=$(ECO_SOURCES)/rtl XCHECK_TB=$(ECO_SOURCES)/tb \
  SPARE_ECO_segment_lsu=$(ECO_PLAN)
eco-checks: eco-layout $(ECO_SOURCES)/.patched $(ECO_RESULTS)/synth/synth.v $(ECO_RESULTS)/scan_chains.tsv
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS)

eco-flat-report: eco-layout
	$(MAKE) --no-print-directory flat-report $(ECO_CHECK_SETTINGS)

eco-spare-check: $(ECO_RESULTS)/scan_chains.tsv
	$(MAKE) --no-print-directory spare-check-segment_lsu $(ECO_CHECK_SETTINGS)
