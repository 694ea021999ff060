# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Threshold flavours for synthesis: R and L. SLVT (SL) is held back for repair, within 28 % of the cells.
SYNTH_VTS ?= R L
vt_name = $(if $(filter SL,$(1)),SLVT,$(if $(filter L,$(1)),LVT,RVT))
slow_libraries = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_SS_nldm_211120.lib.gz)
SYNTH_LIBRARIES := $(call slow_libraries,$(SYNTH_VTS))
MACRO_LIBRARY := $(LIB_DIR)/fakeregfile_64x64.lib
SYNTH_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(SYNTH_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeregfile_64x64.lef

# Plain flops map to DFFHQN, which the flow swaps for SDFH. DFFHQx4 has no scan twin, and clock gates
# come only from the RTL's clock_gate instances.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,BLACK_BOXES,FILES)
synthesize = gatesyn --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(SYNTH_LIBRARIES)" \
  $(MACRO_LIBRARY) "$(DONT_USE_CELLS)" "$(SYNTH_LEFS)" $(5) > $(2)/synth.log 2>&1

# $(call reference,TOP,OUT_FILE,REMOVED_PORTS,FILES)
reference = gatesyn ref --top $(1) $(foreach lib,$(SYNTH_LIBRARIES) $(MACRO_LIBRARY),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) --findings $(2).found -o $(2) $(4)

# PLACE AND ROUTE
# The flow's stages run as $(PNR_RUN) SCRIPT, on at most 8 threads.
THREADS ?= 8
# Steps that need the router's own commands are procedures in PNR_HOOKS.
PNR_RUN = PNR_HOOKS=tools/pnr_hooks.tcl laypnr -no_init -no_splash -exit -threads $(THREADS)

# SIMULATION
# The four-state simulator's command line is the hook tools/four_state_sim (FILES.f, top and plusargs).
FOUR_STATE_SIM := tools/four_state_sim

# EQUIVALENCE
# $(call prove,JOB_DIR): the job file and its inputs lie in a real folder, not behind build's link.
prove = cd "$$(realpath $(1))" && { eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -n 20 eqcheck.log; exit 1; }; }

# Repair after placement may take SLVT cells, so the check reads every flavour.
EQUIVALENCE_LIBRARIES := $(call slow_libraries,R L SL) $(MACRO_LIBRARY)

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# $(call equivalence_job,DIR,TOP,CLOCKS): the netlist, the reference and the synthesis stages lie in DIR/in.
# Scan runs in functional mode (scan_en low), and the scan outputs are off both designs.
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: $(call yaml_list,$(EQUIVALENCE_LIBRARIES))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call yaml_list,$(3))" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 8" \
	  "budget_wall_s: 900" \
	  "report_json: report.json" \
	  > $(1)/job.yaml
endef

# $(call check_equivalence,DIR,TOP,CLOCKS,NETLIST,STAGES,FILES)
define check_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(call reference,$(2),$(1)/in/reference.v,scan_out,$(6)) > $(1)/reference.log 2>&1
	python3 tools/eqcheck_drop_ports.py $(4) $(1)/in/netlist.v scan_out
	cp -r $(5) $(1)/in/stages
	$(call equivalence_job,$(1),$(2),$(3))
	$(call prove,$(1))
	grep -h Verdict $(1)/eqcheck.log
endef

# PRESENCE
# CI stops at once when a tool of the flow is missing on the machine.
.PHONY: check-tools
check-tools:
	@for command in signoff gatesyn laypnr eqcheck poppy openroad; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed on this machine"; exit 1; }; \
	done
