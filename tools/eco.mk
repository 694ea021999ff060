# FUNCTIONAL ECO
# Equivalence of an ECO'd top with its patched RTL, in two proofs chained through the patched
# synthesis: the RTL against the synthesized netlist, then that netlist against the ECO'd one. One
# proof of the RTL against the ECO'd netlist ends with no answer, because the synthesis stages that
# guide it do not describe the ECO'd netlist's gates. The partitions are black boxes of both designs.
# With two clocks the rule on gated clocks is off, because the crossings between the related clocks
# are timed by the sign-off, not proved here. Both designs start from their resets, held for eight
# ticks, which covers the reset pipelines to the boxes' pins.

# $(call eco_equivalence_job,DIR,TOP,CLOCKS,GOLDEN,COARSE,RESETS)
define eco_equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(4)', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: $(call yaml_list,$(EQUIVALENCE_LIBRARIES))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: $(5)" \
	  "clock: $(call yaml_list,$(3))" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 8" \
	  "budget_wall_s: 900" \
	  "reset_cycles: 8" \
	  "report_json: report.json" \
	  > $(1)/job.yaml
	printf 'reset: {%s}\n' "$$(printf '%s: 0, ' $(6) | sed 's/, $$//')" >> $(1)/job.yaml
endef

# $(call check_eco_equivalence,DIR,TOP,CLOCKS,NETLIST,SYNTH,STAGES,FILES,BLACK_BOXES,RESETS)
define check_eco_equivalence
	rm -rf $(1)
	mkdir -p $(1)/synthesis/in $(1)/layout/in
	gatesyn ref --top $(2) $(foreach lib,$(SYNTH_LIBRARIES) $(MACRO_LIBRARY),--lib $(lib)) --remove-port scan_out \
	  $(foreach box,$(8),--blackbox $(box)) --findings $(1)/synthesis/in/reference.v.found \
	  -o $(1)/synthesis/in/reference.v $(7) > $(1)/reference.log 2>&1
	python3 tools/eqcheck_drop_ports.py $(5) $(1)/synthesis/in/netlist.v scan_out
	cp -r $(6) $(1)/synthesis/in/stages
	$(call eco_equivalence_job,$(1)/synthesis,$(2),$(3),reference.v,true,$(9))
	$(call prove,$(1)/synthesis)
	cp $(1)/synthesis/in/netlist.v $(1)/layout/in/synthesis.v
	cp $(1)/synthesis/in/reference.v.boxes $(1)/layout/in/
	cp -r $(6) $(1)/layout/in/stages
	python3 tools/eqcheck_drop_ports.py $(4) $(1)/layout/in/netlist.v scan_out
	$(call eco_equivalence_job,$(1)/layout,$(2),$(3),synthesis.v,false,$(9))
	$(call prove,$(1)/layout)
	grep -h Verdict $(1)/synthesis/eqcheck.log $(1)/layout/eqcheck.log
endef
