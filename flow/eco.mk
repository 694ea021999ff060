# RELEASE 1.1: FUNCTIONAL ECO ON RELEASE 1.0'S ROUTED TOP
# make eco-sources | eco-synth | eco-plan | eco-layout | eco-views | eco-equivalence | release-gds
# rtl/ and tb/ stay as released. The patches in eco/ are applied to a copy, whose synthesis the ECO
# brings into release 1.0's routed top. The partitions are release 1.0's, GDS, abstracts and views.

ECO_PATCHES := eco/saturating_counters.rtl.patch eco/saturating_counters.tb.patch
ECO_SOURCES := $(BUILD)/eco/src
ECO_RESULTS := $(BUILD)/segment_lsu_eco
ECO_START := $(BUILD)/segment_lsu/final.odb
ECO_START_DEF := $(BUILD)/segment_lsu/final/segment_lsu.def
FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/models/*))

# Registers whose next state the patch changes: the six counters and the write data and strobes
# that now reach them. Registers that only the patched netlist has come on top.
ECO_CHANGED := u_sequencer.u_counters.* u_config.w_data_q* u_config.w_strb_q*

# The new flops are all on axi_aclk, in u_config, and join the top's axi_aclk chain ahead of its
# scan output.
ECO_CLOCK := axi_aclk
ECO_CHAIN := scan_out[11]

.PHONY: eco-sources eco-synth eco-plan eco-layout eco-views eco-equivalence release-gds
eco-sources: $(ECO_SOURCES)/.patched
eco-synth: $(ECO_RESULTS)/synth/synth.v
eco-plan: $(ECO_RESULTS)/plan.tsv
eco-layout: $(ECO_RESULTS)/final/segment_lsu.gds $(ECO_RESULTS)/final.png
eco-views: $(ECO_RESULTS)/views/segment_lsu.lef $(foreach c,$(VIEW_CORNERS),$(ECO_RESULTS)/views/segment_lsu_$(c).lib)

# PATCHED COPY
$(ECO_SOURCES)/.patched: $(call stamp,$(ECO_PATCHES) $(FROZEN_SOURCES))
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCES) -p1 < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
$(ECO_RESULTS)/synth/synth.v: $(ECO_SOURCES)/.patched \
  $(call stamp,constraints/segment_lsu.func.sdc designs/segment_lsu_eco.json tools/synth.tcl tools/tools.mk)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize,segment_lsu,$(@D),constraints/segment_lsu.func.sdc,$(BLACK_BOXES_segment_lsu),$(call design_files,segment_lsu_eco))
	cp constraints/segment_lsu.func.sdc $(@D)/synth.sdc

# PLAN
# Written before the ECO runs: the bounds of the sign-off's cells_added and nets_rerouted goals.
$(BUILD)/segment_lsu/final/segment_lsu.v: $(BUILD)/segment_lsu/final.odb ;

$(ECO_RESULTS)/plan.tsv: $(ECO_RESULTS)/synth/synth.v $(BUILD)/segment_lsu/synth/synth.v \
  $(BUILD)/segment_lsu/final/segment_lsu.v $(call stamp,flow/eco_plan.py)
	python3 flow/eco_plan.py --frozen $(BUILD)/segment_lsu/synth/synth.v --patched $(ECO_RESULTS)/synth/synth.v \
	  --routed $(BUILD)/segment_lsu/final/segment_lsu.v --changed $(foreach pattern,$(ECO_CHANGED),'$(pattern)') --out $@

# STAGES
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

# Scan chains of the start: each flop's master and chain neighbour.
$(ECO_RESULTS)/scan_chains.tsv: $(ECO_START) $(call stamp,flow/eco_chains.tcl)
	$(call eco_stage,eco_chains,scan_chains.tsv,ECO_START=$(ECO_START))

# The patched netlist with the start's scan flops and chains.
$(ECO_RESULTS)/eco_netlist.v $(ECO_RESULTS)/eco_flops.tsv $(ECO_RESULTS)/scan_chains.rpt &: $(ECO_RESULTS)/synth/synth.v \
  $(ECO_RESULTS)/scan_chains.tsv $(BUILD)/segment_lsu/scan_chains.rpt $(call stamp,flow/eco_netlist.py)
	python3 flow/eco_netlist.py --synth $(ECO_RESULTS)/synth/synth.v --chains $(ECO_RESULTS)/scan_chains.tsv \
	  --extend '$(ECO_CHAIN)' --clock $(ECO_CLOCK) --out $(ECO_RESULTS)/eco_netlist.v --report $(ECO_RESULTS)/eco_flops.tsv \
	  --chain-report $(BUILD)/segment_lsu/scan_chains.rpt --chain-report-out $(ECO_RESULTS)/scan_chains.rpt

# Netlist change, placement of the new cells and incremental routing.
$(ECO_RESULTS)/route.odb: $(ECO_START) $(ECO_RESULTS)/eco_netlist.v $(ECO_RESULTS)/eco_flops.tsv $(ECO_RESULTS)/plan.tsv \
  $(call stamp,flow/functional_eco.tcl)
	$(call eco_stage,functional_eco,route.odb,ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_RESULTS)/eco_netlist.v ECO_FLOPS=$(ECO_RESULTS)/eco_flops.tsv)

# The timing ECO and the final stage of the top's flow, as they are.
$(ECO_RESULTS)/eco.odb: $(ECO_RESULTS)/route.odb $(call stamp,flow/eco.tcl)
	$(call eco_stage,eco,eco.odb,ECO_PARASITICS=)

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/eco.odb $(call stamp,flow/final.tcl)
	$(call eco_stage,final,final.odb)

$(ECO_RESULTS)/final/segment_lsu.def $(ECO_RESULTS)/final/segment_lsu.v $(ECO_RESULTS)/final/segment_lsu.spef: \
  $(ECO_RESULTS)/final.odb ;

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

.PRECIOUS: $(ECO_RESULTS)/route.odb $(ECO_RESULTS)/eco.odb $(ECO_RESULTS)/final.odb

# EQUIVALENCE
# The ECO'd top against the patched RTL, through the patched synthesis, with the partitions as boxes
# and scan in functional mode.
ECO_EQUIVALENCE_NETLIST ?= $(ECO_RESULTS)/final/segment_lsu.v
ECO_EQUIVALENCE_DIR ?= $(ECO_RESULTS)/equivalence
eco-equivalence: $(ECO_EQUIVALENCE_NETLIST) $(ECO_RESULTS)/synth/synth.v
	$(call check_eco_equivalence,$(ECO_EQUIVALENCE_DIR),segment_lsu,clk axi_aclk,$(ECO_EQUIVALENCE_NETLIST),$(ECO_RESULTS)/synth/synth.v,$(ECO_RESULTS)/synth/stages,$(call design_files,segment_lsu_eco),$(BLACK_BOXES_segment_lsu),rst_n axi_aresetn)

# RELEASE GDS
# Release 1.0's GDS of every level, as make builds it now, against the checksums of the release.
release-gds: $(foreach level,$(PARTITIONS) segment_lsu,$(BUILD)/$(level)/final/$(level).gds)
	python3 flow/release_gds.py --build $(BUILD) --release 1.0 --record runs/gds.sha256
