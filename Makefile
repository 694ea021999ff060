LEVEL ?= segment_lsu
LEVELS := lane_slice memory_port segment_lsu
PARTITIONS := lane_slice memory_port

-include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include scripts/checks.mk

.DEFAULT_GOAL := help
.PHONY: help synth synth-all signoff-design signoff-bench early early-all equivalence ci clean-synth

help:
	@echo "make synth LEVEL=<level>        synthesis into build/<level>/synth ($(LEVELS))"
	@echo "make signoff-design LEVEL=...  sign-off's lock and design checks"
	@echo "make signoff-bench LEVEL=...   lock, design and bench"
	@echo "make early LEVEL=...           constraints and taps before routing"
	@echo "make equivalence               lane_slice's placed netlist against its RTL"
	@echo "make checks                    the project's own checks (scan shift, flat timing, budgets, targets, spares)"
	@echo "make checks-cases              each own check on its bad input, which must fail"
	@echo "make ci                        every check that CI runs"

# SOURCES
# Each level's sources are the file list of its design description.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
BLACK_BOXES_segment_lsu := $(PARTITIONS)

# SYNTHESIS
# Synthesis reads a level's functional constraints, or its synthesis constraints where it has them.
synth_sdc = $(or $(wildcard constraints/$(1).synth.sdc),constraints/$(1).func.sdc)

synth: build/$(LEVEL)/synth/synth.v

synth-all: $(foreach level,$(LEVELS),build/$(level)/synth/synth.v)

.SECONDEXPANSION:
build/%/synth/synth.v: $$(call stamp,constraints/$$*.func.sdc $$(call synth_sdc,$$*) designs/$$*.json tools/synth.tcl tools/tools.mk $$(call design_files,$$*))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize,$*,$(@D),$(call synth_sdc,$*),$(BLACK_BOXES_$*),$(call design_files,$*))
	cp constraints/$*.func.sdc $(@D)/synth.sdc

clean-synth:
	rm -rf build/$(LEVEL)/synth

# SIGN-OFF
signoff-design:
	signoff run signoff/$(LEVEL).toml --only lock,design --out build/signoff/$(LEVEL).design

signoff-bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench --out build/signoff/$(LEVEL).bench

# The placed database where the flow has one, else the synthesized netlist.
EARLY_INPUT_lane_slice ?= $(PLACED_DEF_lane_slice)
early: $$(or $$(EARLY_INPUT_$$(LEVEL)),build/$$(LEVEL)/synth/synth.v)
	signoff run signoff/$(LEVEL).toml --early $< --out build/signoff/$(LEVEL).early

early-all:
	for level in $(LEVELS); do $(MAKE) --no-print-directory early LEVEL=$$level || exit 1; done

# EQUIVALENCE
# The last netlist of the flow that CI runs (the legal placement, with its scan chains, port buffers
# and timing repair) against the RTL.
EQUIVALENCE_NETLIST ?= build/lane_slice/placed.v

equivalence: $(EQUIVALENCE_NETLIST) build/lane_slice/synth/synth.v
	$(call check_equivalence,build/lane_slice/equivalence,lane_slice,clk,$(EQUIVALENCE_NETLIST),build/lane_slice/synth/stages,$(call design_files,lane_slice))

# CI
# Two lanes run side by side: sign-off of the sources, and the layout of lane_slice with its checks.
CI_SOURCE_STEPS := $(foreach level,$(LEVELS),bench-$(level)) bench-segment_lsu_eco
CI_LAYOUT_STEPS := synth place-lane_slice equivalence floorplan-lane_slice $(foreach level,$(LEVELS),early-$(level))
CI_STEPS := $(CI_SOURCE_STEPS) $(CI_LAYOUT_STEPS)

ci:
	rm -rf build/ci
	mkdir -p build/ci
	-$(MAKE) --no-print-directory -j2 ci-source ci-layout
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat build/ci/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-source ci-layout
ci-source:
	@for step in $(CI_SOURCE_STEPS); do $(MAKE) --no-print-directory ci-step STEP=$$step; done

ci-layout:
	@for step in $(CI_LAYOUT_STEPS); do $(MAKE) --no-print-directory ci-step STEP=$$step; done

# One step: its log in build/ci/STEP.log, its exit status in build/ci/STEP.status.
ci-step:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-$(STEP) > build/ci/$(STEP).log 2>&1; \
	status=$$?; \
	echo $$status > build/ci/$(STEP).status; \
	if [ $$status = 0 ]; then result=PASS; else result=FAIL; tail -n 30 build/ci/$(STEP).log; fi; \
	echo "$$result $(STEP) ($$(( $$(date +%s) - start )) s)"; \
	grep -h '^SIGNOFF\|^FAIL \|^ERROR ' build/ci/$(STEP).log || true

# Coverage on every level and on the ECO's patched copy, the delivered top; mutants at both tops,
# whose draws cover every module of the partitions.
CI_CHECKS := lock,design,bench,coverage
CI_CHECKS_segment_lsu := lock,design,bench,coverage,mutants
CI_CHECKS_segment_lsu_eco := lock,design,bench,coverage,mutants

# The ECO's checks read the patched copy of rtl/ and tb/.
ci-bench-segment_lsu_eco: eco-sources

ci-bench-%:
	signoff run signoff/$*.toml --only $(or $(CI_CHECKS_$*),$(CI_CHECKS)) -j 6 --out build/ci/signoff/$*.bench

ci-synth: synth-all

# Global placement and scan stitching, then the legal placement that the floorplan check and the
# early sign-off judge.
ci-place-lane_slice:
	$(MAKE) place LEVEL=lane_slice

ci-equivalence: equivalence

ci-early-%:
	$(MAKE) early LEVEL=$*

ci-floorplan-lane_slice:
	$(MAKE) check-floorplan LEVEL=lane_slice
