# PROJECT CHECKS
# make scan-shift | flat-timing | slice-budgets | flat-report | targets | xcheck | xcheck-netlist | spare-check | checks | checks-cases
# Results go to build/checks/. Each script prints a PASS or FAIL line per item and fails on any FAIL.

CHECKS_BUILD := build/checks
STA_RUN ?= sta -no_init -exit
CHECK_LEVELS := lane_slice memory_port segment_lsu

# The top's layout and sources that the checks read: the top's own build by default, or another
# results folder of the top (an ECO) with its own RTL and bench.
TOP_LAYOUT ?= build/segment_lsu
XCHECK_RTL ?= rtl
XCHECK_TB ?= tb
XCHECK_NETLIST ?= $(TOP_LAYOUT)/final/segment_lsu.v
XCHECK_PARTITIONS ?= build/lane_slice/final/lane_slice.v build/memory_port/final/memory_port.v

# SCAN SHIFT
# The final netlists, with the hold buffers that routing repairs put on the chains. The top's chains
# run through the partitions' netlists.
SCAN_NETLIST_lane_slice ?= build/lane_slice/final/lane_slice.v
SCAN_NETLIST_memory_port ?= build/memory_port/final/memory_port.v
SCAN_NETLIST_segment_lsu ?= $(TOP_LAYOUT)/final/segment_lsu.v
SCAN_PARTS_segment_lsu = $(SCAN_NETLIST_lane_slice) $(SCAN_NETLIST_memory_port)
SCAN_CHAINS_segment_lsu ?= $(TOP_LAYOUT)/scan_chains.rpt

.PHONY: scan-shift $(foreach level,$(CHECK_LEVELS),scan-shift-$(level))
scan-shift: $(foreach level,$(CHECK_LEVELS),scan-shift-$(level))

$(foreach level,$(CHECK_LEVELS),scan-shift-$(level)):
	python3 scripts/scan_shift.py $(patsubst scan-shift-%,%,$@) \
	  $(SCAN_NETLIST_$(patsubst scan-shift-%,%,$@)) $(SCAN_PARTS_$(patsubst scan-shift-%,%,$@)) \
	  $(if $(SCAN_CHAINS_$(patsubst scan-shift-%,%,$@)),--chains $(SCAN_CHAINS_$(patsubst scan-shift-%,%,$@))) \
	  $(if $(SPARE_ECO_$(patsubst scan-shift-%,%,$@)),--eco $(SPARE_ECO_$(patsubst scan-shift-%,%,$@)))

# FLAT TIMING
# Each level's final netlist and parasitics; one mode and corner a session.
FLAT_NETLIST_segment_lsu ?= $(TOP_LAYOUT)/final/segment_lsu.v
FLAT_SPEF_segment_lsu ?= $(TOP_LAYOUT)/final/segment_lsu.spef
$(foreach level,$(CHECK_LEVELS),$(eval FLAT_NETLIST_$(level) ?= build/$(level)/final/$(level).v))
$(foreach level,$(CHECK_LEVELS),$(eval FLAT_SPEF_$(level) ?= build/$(level)/final/$(level).spef))
flat_inputs = $(foreach level,$(CHECK_LEVELS),NETLIST_$(level)=$(FLAT_NETLIST_$(level)) SPEF_$(level)=$(FLAT_SPEF_$(level)))
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing slice-budgets targets $(foreach session,$(FLAT_SESSIONS),flat-timing-$(session))
flat-timing: $(foreach session,$(FLAT_SESSIONS),flat-timing-$(session))

# $(call flat_session,SCRIPT,MODE,CORNER,LOG): the log keeps the timer's messages, the console the results.
define flat_session
	@mkdir -p $(CHECKS_BUILD)/flat
	@echo "$(1) $(2) $(3): log in $(4)"
	@$(flat_inputs) ECO_PLAN=$(SPARE_ECO_segment_lsu) MODE=$(2) CORNER=$(3) $(STA_RUN) scripts/$(1).tcl > $(4) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Error)' $(4); exit $$status
endef

$(foreach session,$(FLAT_SESSIONS),flat-timing-$(session)):
	$(call flat_session,flat_timing,$(word 1,$(subst -, ,$(@:flat-timing-%=%))),$(word 2,$(subst -, ,$(@:flat-timing-%=%))),$(CHECKS_BUILD)/flat/$(@:flat-timing-%=%).log)

slice-budgets:
	$(call flat_session,slice_budgets,func,slow,$(CHECKS_BUILD)/flat/slice_budgets.log)

# FLAT REPORT
# Figures that the port budgets and the integration notes quote, in functional mode at both corners:
# the earliest arrival and least hold slack at each group of partition inputs, and the least slack
# of the paths between clk and axi_aclk. A report: it fails only where it cannot measure.
.PHONY: flat-report flat-report-slow flat-report-fast
flat-report: flat-report-slow flat-report-fast

flat-report-slow flat-report-fast:
	@mkdir -p $(CHECKS_BUILD)/flat
	@$(flat_inputs) ECO_PLAN=$(SPARE_ECO_segment_lsu) MODE=func CORNER=$(@:flat-report-%=%) \
	  OUT_DIR=$(CHECKS_BUILD)/flat/report.$(@:flat-report-%=%) $(STA_RUN) scripts/flat_report.tcl \
	  > $(CHECKS_BUILD)/flat/report.$(@:flat-report-%=%).log 2>&1; \
	  status=$$?; grep -E '^(REPORT|FAIL|Error)' $(CHECKS_BUILD)/flat/report.$(@:flat-report-%=%).log; exit $$status

# Clock figures come from the functional flat sessions at both corners.
targets:
	python3 scripts/targets.py --def segment_lsu=$(TOP_LAYOUT)/final/segment_lsu.def --synth segment_lsu=$(TOP_LAYOUT)/synth/synth.v

# FOUR-STATE RESET CHECK
# The RTL from unknown register states: no control output may stay unknown once the resets have acted.
.PHONY: xcheck
xcheck:
	sh scripts/xcheck.sh $(XCHECK_RTL) $(XCHECK_TB)

# The same on the top's final netlist with the partitions' netlists, the macro model and the kit's cells.
.PHONY: xcheck-netlist
xcheck-netlist:
	PLATFORM_DIR=$(PLATFORM_DIR) sh scripts/xcheck_netlist.sh $(XCHECK_NETLIST) "$(XCHECK_PARTITIONS)" $(XCHECK_TB)

# SPARE CELLS
# Each level's spare groups against their plan in flow/spares, with the list of spares for the hand-off.
# The top's port buffers stand in its north and south edge rows, which are left out of the reach.
SPARE_DEF_segment_lsu ?= $(TOP_LAYOUT)/final/segment_lsu.def
SPARE_NETLIST_segment_lsu ?= $(TOP_LAYOUT)/final/segment_lsu.v
SPARE_CHAINS_segment_lsu ?= $(TOP_LAYOUT)/$(if $(SPARE_ECO_segment_lsu),scan_chains.tsv,scan_chains.rpt)
$(foreach level,$(CHECK_LEVELS),$(eval SPARE_DEF_$(level) ?= build/$(level)/final/$(level).def))
$(foreach level,$(CHECK_LEVELS),$(eval SPARE_NETLIST_$(level) ?= build/$(level)/final/$(level).v))
$(foreach level,$(CHECK_LEVELS),$(eval SPARE_CHAINS_$(level) ?= build/$(level)/scan_chains.rpt))
SPARE_OPTIONS_segment_lsu := --skip-rows 0:2.16,153.9:156.06

# A level after a metal-only ECO is checked against its ECO plan (SPARE_ECO_<level>), the pins that the
# change moves, and against the DEF it started from (SPARE_BASE_<level>). The top's ECO reads its own
# chain read-out, because the chain summary names no flop. For example:
#   make spare-check-segment_lsu TOP_LAYOUT=build/segment_lsu_eco SPARE_ECO_segment_lsu=eco/serial_issue.plan.tsv
SPARE_BASE_segment_lsu ?= build/segment_lsu/final/segment_lsu.def
spare_eco = $(if $(SPARE_ECO_$(1)),--eco $(SPARE_ECO_$(1)) $(if $(SPARE_BASE_$(1)),--base $(SPARE_BASE_$(1))))

.PHONY: spare-check $(foreach level,$(CHECK_LEVELS),spare-check-$(level))
spare-check: $(foreach level,$(CHECK_LEVELS),spare-check-$(level))

$(foreach level,$(CHECK_LEVELS),spare-check-$(level)): spare-check-%:
	@mkdir -p $(CHECKS_BUILD)/spares
	@echo "spares $*: table in $(CHECKS_BUILD)/spares/$*.log, list in $(CHECKS_BUILD)/spares/$*.tsv"
	@python3 scripts/spare_check.py $* --def $(SPARE_DEF_$*) --netlist $(SPARE_NETLIST_$*) --chains $(SPARE_CHAINS_$*) \
	  --list $(CHECKS_BUILD)/spares/$*.tsv $(SPARE_OPTIONS_$*) $(call spare_eco,$*) > $(CHECKS_BUILD)/spares/$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/spares/$*.log || tail -n 5 $(CHECKS_BUILD)/spares/$*.log; exit $$status

# ALL CHECKS
# Every check runs, whatever the others gave; the flat sessions go four at a time, one thread each.
.PHONY: checks
checks:
	@failed=0; \
	$(MAKE) --no-print-directory -k scan-shift || failed=1; \
	$(MAKE) --no-print-directory -k -j4 flat-timing || failed=1; \
	$(MAKE) --no-print-directory slice-budgets || failed=1; \
	$(MAKE) --no-print-directory targets || failed=1; \
	$(MAKE) --no-print-directory xcheck || failed=1; \
	$(MAKE) --no-print-directory xcheck-netlist || failed=1; \
	$(MAKE) --no-print-directory -k spare-check || failed=1; \
	test $$failed -eq 0

# BAD INPUTS
# Each check must fail on its case in tests/cases, with the failure that the case was made for.
.PHONY: checks-cases
expect_fail = { $(1) > $(CHECKS_BUILD)/cases/$(2).log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/cases/$(2).log; \
  if [ $$status -ne 0 ] && grep -q '$(3)' $(CHECKS_BUILD)/cases/$(2).log; then echo "case $(2): failed as intended"; \
  else echo "case $(2): did not fail as intended"; failed=1; fi; }
expect_pass = { $(1) > $(CHECKS_BUILD)/cases/$(2).log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/cases/$(2).log; \
  if [ $$status -eq 0 ]; then echo "case $(2): passed as intended"; else echo "case $(2): did not pass as intended"; failed=1; fi; }
comma := ,

# The spare check's bad inputs come from a small layout with two groups of four spares: one with an
# input of g01 left open, one without g01 at all (its four cells and its tie net). Its ECO variant uses
# the inverter and flop of g01 as plan.tsv gives, and must pass. Two cases break it: the inverter of
# g00 stands in for g01's, and a free flop of g00 has its scan input open.
SPARE_CASE := tests/cases/spare_check
SPARE_CASE_OPTIONS := --kinds $(SPARE_CASE)/kinds.tsv --plan $(SPARE_CASE)/lane_slice.tsv --min-share 30 --max-share 60
SPARE_CASE_ECO := $(SPARE_CASE_OPTIONS) --def $(SPARE_CASE)/lane_slice.def --eco $(SPARE_CASE)/plan.tsv --base $(SPARE_CASE)/lane_slice.def

checks-cases:
	@mkdir -p $(CHECKS_BUILD)/cases
	@failed=0; \
	$(call expect_fail,python3 scripts/scan_shift.py scan_case tests/cases/scan_shift/scan_case.v \
	  --chains tests/cases/scan_shift/scan_case.rpt --work $(CHECKS_BUILD)/cases/scan_shift,scan_shift,FAIL scan_shift scan_case chain scan_in\[1\]); \
	$(call expect_fail,$(flat_inputs) SPEF_memory_port=tests/cases/flat_timing/absent.spef MODE=func CORNER=slow OUT_DIR=$(CHECKS_BUILD)/cases/flat_timing_input \
	  $(STA_RUN) scripts/flat_timing.tcl,flat_timing_input,FAIL flat_timing func slow inputs); \
	$(call expect_fail,$(flat_inputs) SDC=tests/cases/flat_timing/tight_setup.sdc MODE=shift CORNER=slow OUT_DIR=$(CHECKS_BUILD)/cases/flat_timing_setup \
	  $(STA_RUN) scripts/flat_timing.tcl,flat_timing_setup,FAIL flat_timing shift slow setup); \
	$(call expect_fail,$(flat_inputs) BUDGET_SDC=tests/cases/slice_budgets/tight_budgets.sdc MODE=func CORNER=slow OUT_DIR=$(CHECKS_BUILD)/cases/slice_budgets \
	  $(STA_RUN) scripts/slice_budgets.tcl,slice_budgets,FAIL slice_budgets func slow u_slice0 inputs); \
	$(call expect_fail,python3 scripts/targets.py --flat tests/cases/targets/flat \
	  $(foreach level,$(CHECK_LEVELS),--def $(level)=tests/cases/targets/$(level).def) \
	  $(foreach level,lane_slice memory_port,--synth $(level)=tests/cases/targets/$(level)_synth.v),targets,FAIL targets outline); \
	rm -rf $(CHECKS_BUILD)/cases/xcheck; mkdir -p $(CHECKS_BUILD)/cases/xcheck; cp -r rtl $(CHECKS_BUILD)/cases/xcheck/; \
	patch -s -d $(CHECKS_BUILD)/cases/xcheck -p1 < tests/cases/faults/ready_late_in_reset.patch; \
	$(call expect_fail,sh scripts/xcheck.sh $(CHECKS_BUILD)/cases/xcheck/rtl,xcheck,rf_rd0_ready=x); \
	rm -rf $(CHECKS_BUILD)/cases/xcheck_netlist; mkdir -p $(CHECKS_BUILD)/cases/xcheck_netlist; \
	sed '/uop_issue_ready\$$_DFF_P_ /,/;/s/\.D([^)]*)/.D()/' $(XCHECK_NETLIST) > $(CHECKS_BUILD)/cases/xcheck_netlist/segment_lsu.v; \
	$(call expect_fail,XCHECK_NETLIST_WORK=$(CHECKS_BUILD)/cases/xcheck_netlist/work PLATFORM_DIR=$(PLATFORM_DIR) sh scripts/xcheck_netlist.sh \
	  $(CHECKS_BUILD)/cases/xcheck_netlist/segment_lsu.v "$(XCHECK_PARTITIONS)" $(XCHECK_TB),xcheck_netlist,uop_issue_ready=x); \
	rm -rf $(CHECKS_BUILD)/cases/spare_check; mkdir -p $(CHECKS_BUILD)/cases/spare_check; \
	sed '/spare_lane_slice_g01_inv_x2 /s/\.A([^)]*)/.A()/' $(SPARE_CASE)/lane_slice.v > $(CHECKS_BUILD)/cases/spare_check/open_input.v; \
	$(call expect_fail,python3 scripts/spare_check.py lane_slice $(SPARE_CASE_OPTIONS) --def $(SPARE_CASE)/lane_slice.def \
	  --netlist $(CHECKS_BUILD)/cases/spare_check/open_input.v,spare_check_open_input,FAIL spares lane_slice ties: .*spare_lane_slice_g01_inv_x2 A floating); \
	sed -e '/spare_lane_slice_g01_/d' -e 's/^COMPONENTS 17 ;/COMPONENTS 13 ;/' -e 's/^NETS 12 ;/NETS 11 ;/' \
	  $(SPARE_CASE)/lane_slice.def > $(CHECKS_BUILD)/cases/spare_check/missing_group.def; \
	sed '/spare_lane_slice_g01_/d' $(SPARE_CASE)/lane_slice.v > $(CHECKS_BUILD)/cases/spare_check/missing_group.v; \
	$(call expect_fail,python3 scripts/spare_check.py lane_slice $(SPARE_CASE_OPTIONS) --def $(CHECKS_BUILD)/cases/spare_check/missing_group.def \
	  --netlist $(CHECKS_BUILD)/cases/spare_check/missing_group.v,spare_check_missing_group,FAIL spares lane_slice groups: .*g01 missing); \
	$(call expect_pass,python3 scripts/spare_check.py lane_slice $(SPARE_CASE_ECO) --netlist $(SPARE_CASE)/lane_slice_eco.v \
	  --list $(CHECKS_BUILD)/cases/spare_check/eco.tsv,spare_check_eco); \
	sed -e '/spare_lane_slice_g00_inv_x2 /s/(.*;/(.A(held), .Y(eco_held_n));/' \
	  -e '/spare_lane_slice_g01_inv_x2 /s/(.*;/(.A(spare_lane_slice_g01_low), .Y());/' \
	  $(SPARE_CASE)/lane_slice_eco.v > $(CHECKS_BUILD)/cases/spare_check/unplanned_use.v; \
	$(call expect_fail,python3 scripts/spare_check.py lane_slice $(SPARE_CASE_ECO) \
	  --netlist $(CHECKS_BUILD)/cases/spare_check/unplanned_use.v,spare_check_unplanned_use,FAIL spares lane_slice used: .*spare_lane_slice_g00_inv_x2 in use but not in $(SPARE_CASE)/plan.tsv); \
	sed '/spare_lane_slice_g00_dff_0 /s/\.SI([^)]*)/.SI()/' $(SPARE_CASE)/lane_slice_eco.v > $(CHECKS_BUILD)/cases/spare_check/free_untied.v; \
	$(call expect_fail,python3 scripts/spare_check.py lane_slice $(SPARE_CASE_ECO) \
	  --netlist $(CHECKS_BUILD)/cases/spare_check/free_untied.v,spare_check_free_untied,FAIL spares lane_slice ties: .*spare_lane_slice_g00_dff_0 SI floating$(comma) not in the ECO plan); \
	$(call expect_fail,python3 flow/handoff.py --reports tests/cases/handoff --out $(CHECKS_BUILD)/cases/handoff,handoff,FAIL handoff: the sign-off run of lane_slice did not read); \
	$(call expect_fail,python3 flow/release_gds.py --release 1.0 --record tests/cases/release_gds/wrong_top.sha256,release_gds,FAIL release_gds 1.0 segment_lsu); \
	test $$failed -eq 0
