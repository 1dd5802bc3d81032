# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each script fails on a miss or when it cannot run.
# Deliberately bad inputs: --selftest of xcheck, lanes2 and mbist_netlist, tests/cases/gating_bad.v for
# gating, and for scan_shift the unstitched synthesis netlist and a session exit that breaks the rule.
XCHECK_NETLIST ?= $(BUILD)/1_synth.v
CHECK_DESIGN ?= design.json
GATING_NETLIST ?= $(BUILD)/1_synth.v
MBIST_NETLIST ?= $(BUILD)/1_synth.v
SCAN_NETLIST ?= $(BUILD)/views/$(DESIGN).v

.PHONY: checks check-xcheck check-lanes2 check-gating check-scan check-mbist check-rate-contract test-check-rate-contract

checks: check-xcheck check-lanes2 check-gating check-scan check-mbist check-rate-contract

check-xcheck: $(XCHECK_NETLIST)
	CHECK_DESIGN=$(CHECK_DESIGN) scripts/xcheck rtl
	scripts/xcheck netlist $(XCHECK_NETLIST)

check-lanes2:
	CHECK_DESIGN=$(CHECK_DESIGN) scripts/lanes2

check-gating: $(GATING_NETLIST)
	scripts/gating $(GATING_NETLIST)

# The chains are stitched after synthesis, so the default is the final netlist; the script fails if it is missing.
check-scan:
	scripts/scan_shift $(SCAN_NETLIST)

# SCAN SESSION EXIT
# The bad input is trst_n alone with rst_n held high, which lets the loaded MBIST start run. rst_n alone with
# core_clk stopped (--exit rst_n_stopped) was the bad input on release 1.0 and stays selectable. It no longer
# serves, because since the ECO rst_n clears every flop of the start path together with MBIST without a clock
# edge, so that exit starts no run either.
SCAN_EXIT_TEST_DIR = build/checks/scan_exit_test

.PHONY: test-check-scan-exit

test-check-scan-exit:
	mkdir -p $(SCAN_EXIT_TEST_DIR)
	if scripts/scan_shift $(SCAN_NETLIST) --exit trst_n > $(SCAN_EXIT_TEST_DIR)/trst_n.log; then \
	    echo "test-check-scan-exit: FAIL: the check passed trst_n alone with rst_n high"; exit 1; fi
	grep -E "^SCAN EXIT mbist_busy rose at [0-9.]+ ns" $(SCAN_EXIT_TEST_DIR)/trst_n.log
	grep -E "^MISS exit trst_n: SCAN FAIL: the MBIST register reads [0-9a-fx]{4} after" $(SCAN_EXIT_TEST_DIR)/trst_n.log
	@echo "test-check-scan-exit: PASS"

check-mbist: $(MBIST_NETLIST)
	scripts/mbist_netlist $(MBIST_NETLIST)

# The sample source at the rate contract's limit, on the RTL at LANES = 4 and 2 over the smp_clk range, with
# two- and three-flop pointer synchronizers. The bad inputs are a 16-word input FIFO at both lane counts,
# which must lose frames or use the spare words, and dec_fifo without its reserve, which must lose words.
check-rate-contract:
	CHECK_DESIGN=$(CHECK_DESIGN) scripts/rate_contract

test-check-rate-contract:
	CHECK_DESIGN=$(CHECK_DESIGN) scripts/rate_contract --selftest

# CLOCK TREE AND TOPMETAL2
# Bad inputs: an SRAM clock pin behind four delay cells, which must fail on skew with that pin as the
# latest sink, the tck tree behind eight, which must fail on insertion in every mode, a SPEF given
# without its corner, and two wide TopMetal2 lines 3 um apart. Databases are not prerequisites, so that make
# never rebuilds a stage for a check.
CLOCK_DB ?= $(BUILD)/6_final.odb
# A routed database is read with each corner's own extraction from the hand-off stage.
CLOCK_SPEFS ?= $(foreach corner,slow typ fast,$(patsubst %/6_final.odb,$(corner)=%/handoff/$(DESIGN)_$(corner).spef,$(filter %/6_final.odb,$(CLOCK_DB))))
CLOCK_TEST_DB ?= $(BUILD)/5_cts.odb
CLOCK_TEST_DIR = build/checks/clock_test
TM2_GDS ?= $(BUILD)/6_final.gds
TM2_TEST_DIR = build/checks/tm2_test

.PHONY: check-clock check-tm2 test-check-clock test-check-tm2

checks: check-clock check-tm2

check-clock:
	scripts/clock_check $(CLOCK_DB) $(foreach spef,$(CLOCK_SPEFS),--spef $(spef))

check-tm2:
	scripts/tm2_spacing $(TM2_GDS)

test-check-clock:
	mkdir -p $(CLOCK_TEST_DIR)
	CLOCK_TEST_DB=$(CLOCK_TEST_DB) CLOCK_TEST_OUT=$(CLOCK_TEST_DIR)/late_sram.odb \
	    $(OPENROAD) tests/cases/late_sram.tcl > $(CLOCK_TEST_DIR)/late_sram.log
	if scripts/clock_check $(CLOCK_TEST_DIR)/late_sram.odb > $(CLOCK_TEST_DIR)/check.log; then \
	    echo "test-check-clock: FAIL: the check passed a late SRAM clock"; exit 1; fi
	tail -1 $(CLOCK_TEST_DIR)/check.log
	grep -F "core_clk at slow func skew" $(CLOCK_TEST_DIR)/check.log | \
	    grep -F "to $$(cat $(CLOCK_TEST_DIR)/late_sram.odb.pin))" || \
	    { echo "test-check-clock: FAIL: no skew miss ending at the delayed SRAM pin"; exit 1; }
	CLOCK_TEST_DB=$(CLOCK_TEST_DB) CLOCK_TEST_OUT=$(CLOCK_TEST_DIR)/late_tck.odb \
	    $(OPENROAD) tests/cases/late_tck.tcl > $(CLOCK_TEST_DIR)/late_tck.log
	if scripts/clock_check $(CLOCK_TEST_DIR)/late_tck.odb > $(CLOCK_TEST_DIR)/check_tck.log; then \
	    echo "test-check-clock: FAIL: the check passed a late tck tree"; exit 1; fi
	tail -1 $(CLOCK_TEST_DIR)/check_tck.log
	for mode in func shift capture; do \
	    grep -E "^  tck at slow $$mode insertion [0-9.]+ ns over 3.5 ns" $(CLOCK_TEST_DIR)/check_tck.log || \
	    { echo "test-check-clock: FAIL: no tck insertion miss in $$mode"; exit 1; }; done
	if scripts/clock_check $(CLOCK_DB) --spef $(firstword $(HANDOFF_SPEF)) > $(CLOCK_TEST_DIR)/check_spef.log; then \
	    echo "test-check-clock: FAIL: the check took a SPEF without its corner"; exit 1; fi
	grep -F "needs CORNER=FILE" $(CLOCK_TEST_DIR)/check_spef.log
	@echo "test-check-clock: PASS"

test-check-tm2:
	python3 tests/cases/tm2_cases.py $(TM2_TEST_DIR)
	scripts/tm2_spacing $(TM2_TEST_DIR)/tm2_clean.gds
	if scripts/tm2_spacing $(TM2_TEST_DIR)/tm2_close.gds; then \
	    echo "test-check-tm2: FAIL: the check passed wide lines 3 um apart"; exit 1; fi
	@echo "test-check-tm2: PASS"

# PENDING CAPACITANCE ROW
# The row dfe_chip:electrical:capacitance/* stands for the pad pins of tdo and spi_miso alone. Bad inputs
# are crafted signoff reports from tests/cases/capacitance_cases.py.
CAPACITANCE_RUN ?= build/signoff/dfe_chip
CAPACITANCE_TEST_DIR = build/checks/capacitance_test

.PHONY: check-capacitance-row test-check-capacitance-row

checks: check-capacitance-row

check-capacitance-row:
	scripts/capacitance_row $(CAPACITANCE_RUN)

test-check-capacitance-row:
	mkdir -p $(CAPACITANCE_TEST_DIR)
	python3 tests/cases/capacitance_cases.py $(CAPACITANCE_TEST_DIR)
	scripts/capacitance_row $(CAPACITANCE_TEST_DIR)/good
	@for bad in third_pin other_pin missing unread; do \
	    if scripts/capacitance_row $(CAPACITANCE_TEST_DIR)/$$bad > $(CAPACITANCE_TEST_DIR)/$$bad.log; then \
	        echo "test-check-capacitance-row: FAIL: the check passed $$bad"; exit 1; fi; \
	    tail -1 $(CAPACITANCE_TEST_DIR)/$$bad.log; done
	grep -F "capacitance/func/fast_1p32V_m40C: 3 pins over" $(CAPACITANCE_TEST_DIR)/third_pin.log
	grep -F "u_core.g_wff[1].u_wff.u_macro/A_DOUT[0] over its limit" $(CAPACITANCE_TEST_DIR)/other_pin.log
	grep -F "capacitance/capture/typ_1p20V_25C: no such item" $(CAPACITANCE_TEST_DIR)/missing.log
	grep -F "cannot read 'capacitance over on two pins'" $(CAPACITANCE_TEST_DIR)/unread.log
	@echo "test-check-capacitance-row: PASS"

# POWER RATIOS AND IR DROP
# power_ratio runs signoff's power check once for each workload, and ir_check reads the ir check of the
# last whole signoff run (IR_RUN). Bad inputs are crafted signoff reports: idle at 30% of full load, a
# quarter run without its power check, a VSS drop of 2.125% at 1.25 times, and a run without its VSS map.
IR_RUN ?= build/signoff/dfe_chip
IR_CONFIG ?= signoff/$(DESIGN).toml
POWER_CONFIG ?= signoff/$(DESIGN).toml
POWER_TEST_DIR = build/checks/power_test
IR_TEST_DIR = build/checks/ir_test

.PHONY: check-power check-ir test-check-power test-check-ir

checks: check-power check-ir

check-power:
	POWER_CONFIG=$(POWER_CONFIG) scripts/power_ratio

check-ir:
	IR_CONFIG=$(IR_CONFIG) scripts/ir_check $(IR_RUN)

test-check-power:
	mkdir -p $(POWER_TEST_DIR)
	scripts/power_ratio --reports tests/cases/power/good
	if scripts/power_ratio --reports tests/cases/power/idle_high > $(POWER_TEST_DIR)/idle_high.log; then \
	    echo "test-check-power: FAIL: the check passed idle at 30% of full load"; exit 1; fi
	grep -F "POWER RATIO FAIL: idle at 30.0% of full load" $(POWER_TEST_DIR)/idle_high.log
	if scripts/power_ratio --reports tests/cases/power/no_power > $(POWER_TEST_DIR)/no_power.log; then \
	    echo "test-check-power: FAIL: the check passed a report without its power check"; exit 1; fi
	grep -F "quarter/report.json holds no power check" $(POWER_TEST_DIR)/no_power.log
	@echo "test-check-power: PASS"

test-check-ir:
	mkdir -p $(IR_TEST_DIR)
	scripts/ir_check tests/cases/ir/good --out $(IR_TEST_DIR)/good
	if scripts/ir_check tests/cases/ir/over --out $(IR_TEST_DIR)/over > $(IR_TEST_DIR)/over.log; then \
	    echo "test-check-ir: FAIL: the check passed a VSS drop of 2.125%"; exit 1; fi
	grep -F "IR FAIL: VSS drop 2.125% at 1.25 times full load" $(IR_TEST_DIR)/over.log
	if scripts/ir_check tests/cases/ir/no_vss_map --out $(IR_TEST_DIR)/no_vss_map > $(IR_TEST_DIR)/no_vss_map.log; then \
	    echo "test-check-ir: FAIL: the check passed a run without its VSS map"; exit 1; fi
	grep -F "IR FAIL: no voltage map for VSS" $(IR_TEST_DIR)/no_vss_map.log
	@echo "test-check-ir: PASS"

# SIGNAL LAYERS
# Signal and clock wiring on Metal5 and below, read from the routed DEF. The bad input routes one net on
# TopMetal1.
SIGNAL_DEF ?= $(BUILD)/6_final.def

.PHONY: check-signal-layers test-check-signal-layers

checks: check-signal-layers

check-signal-layers:
	scripts/signal_layers $(SIGNAL_DEF)

test-check-signal-layers:
	@if scripts/signal_layers tests/cases/signal_layers_bad.def; then \
	    echo "test-check-signal-layers: FAIL: the check passed a net on TopMetal1"; exit 1; fi
	@echo "test-check-signal-layers: PASS"

# SCAN ENABLE IN FUNC
# Ground for the func SDC's bound on the chain heads' scan data pins. The bad input is the SDC without its
# case analysis on test_mode, read with the synthesis netlist, whose clock gates carry the scan enable.
SCAN_ENABLE_NETLIST ?= $(BUILD)/views/$(DESIGN).v
SCAN_ENABLE_TEST_NETLIST ?= $(BUILD)/1_synth.v
SCAN_ENABLE_TEST_DIR = build/checks/scan_enable_test

.PHONY: check-scan-enable test-check-scan-enable

checks: check-scan-enable

check-scan-enable:
	scripts/scan_enable $(SCAN_ENABLE_NETLIST)

test-check-scan-enable:
	mkdir -p $(SCAN_ENABLE_TEST_DIR)
	scripts/scan_enable $(SCAN_ENABLE_TEST_NETLIST)
	sed -e '/set_case_analysis 0 $$test_mode_pin/d' constraints/$(DESIGN).sdc > $(SCAN_ENABLE_TEST_DIR)/free_test_mode.sdc
	if scripts/scan_enable $(SCAN_ENABLE_TEST_NETLIST) $(SCAN_ENABLE_TEST_DIR)/free_test_mode.sdc \
	    > $(SCAN_ENABLE_TEST_DIR)/free_test_mode.log; then \
	    echo "test-check-scan-enable: FAIL: the check passed with test_mode free"; exit 1; fi
	grep -E "^scan_enable: FAIL: [0-9]+ of [0-9]+ scan enable pins are not held at 0 in func" \
	    $(SCAN_ENABLE_TEST_DIR)/free_test_mode.log
	@echo "test-check-scan-enable: PASS"

# DELIVERABLE EXCERPTS
# Power, IR map, scan, MBIST and four-state excerpts of the final database, each headed by the run that
# RUN names. Power and IR are read from the reports that make signoff leaves, and must be of the present
# database. The bad inputs are an unnamed run and the crafted power reports, which name no database.
RUN ?=
DELIVERABLES_BUILD ?= $(BUILD)
DELIVERABLES_TEST_DIR = build/checks/deliverables_test

.PHONY: reports test-reports

reports:
	DELIVERABLES_BUILD=$(DELIVERABLES_BUILD) IR_RUN=$(IR_RUN) IR_CONFIG=$(IR_CONFIG) scripts/deliverables "$(RUN)"

test-reports:
	mkdir -p $(DELIVERABLES_TEST_DIR)
	if scripts/deliverables "" > $(DELIVERABLES_TEST_DIR)/unnamed.log; then \
	    echo "test-reports: FAIL: excerpts written for an unnamed run"; exit 1; fi
	grep -F "run not named" $(DELIVERABLES_TEST_DIR)/unnamed.log
	if POWER_REPORTS=tests/cases/power/good DELIVERABLES_DIR=$(DELIVERABLES_TEST_DIR) \
	    scripts/deliverables test power > $(DELIVERABLES_TEST_DIR)/other_database.log; then \
	    echo "test-reports: FAIL: power excerpt passed on reports of another database"; exit 1; fi
	grep -F "measured another database" $(DELIVERABLES_TEST_DIR)/other_database.log
	@echo "test-reports: PASS"

# SURVIVING MUTANTS
# Block proofs for the mutants whose effect never reaches a pin, outside CI and make signoff (a few minutes).
# Needs sby, yosys with read_slang, yosys-abc, yosys-smtbmc and z3 on PATH; the chip image carries them.
# Bad inputs, which must fail: pass with neither reset nor idle clear, the lane MAC gate closed one cycle
# early, a pass started on a lone word 1, and busy pulses of one sample clock cycle.
.PHONY: check-survivors

check-survivors:
	scripts/survivor_proofs

# POWER BREAKDOWN
# Standard-cell power by group, clock and unit from the power checks that check-power leaves in
# POWER_DIR. The bad input is a folder of signoff reports without the power check's tables.
POWER_DIR ?= build/checks/power
BREAKDOWN_DIR ?= build/checks/power_breakdown
BREAKDOWN_TEST_DIR = build/checks/power_breakdown_test

.PHONY: power-breakdown test-power-breakdown

power-breakdown:
	scripts/power_breakdown --power $(POWER_DIR) --out $(BREAKDOWN_DIR)

test-power-breakdown:
	mkdir -p $(BREAKDOWN_TEST_DIR)
	if scripts/power_breakdown --power tests/cases/power/good --out $(BREAKDOWN_TEST_DIR)/out \
	    > $(BREAKDOWN_TEST_DIR)/no_tables.log 2>&1; then \
	    echo "test-power-breakdown: FAIL: the breakdown ran on reports without the power tables"; exit 1; fi
	grep -F "POWER BREAKDOWN FAIL: no script file for the workload" $(BREAKDOWN_TEST_DIR)/no_tables.log
	@echo "test-power-breakdown: PASS"

# POWER ESTIMATE
# Standard-cell power of a placed or clock-tree database on placement parasitics, for judging a change
# before routing. ESTIMATE_ACTIVITY_DIR holds workload/, quarter/ and idle/ as power_ratio writes them for
# the same database (scripts/power_ratio --odb DB --out DIR). signoff's power check writes the activity of
# its gate-level run there before its extraction stops on the unrouted database. The bad input is a
# folder without the activity.
ESTIMATE_DB ?= $(BUILD)/5_cts.odb
ESTIMATE_ACTIVITY_DIR ?= build/checks/power_estimate
ESTIMATE_TEST_DIR = build/checks/power_estimate_test

.PHONY: power-estimate test-power-estimate

power-estimate:
	for workload in workload quarter idle; do \
	    ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY_DIR)/$$workload/activity/activity.tcl \
	    ESTIMATE_TABLE=$(ESTIMATE_ACTIVITY_DIR)/$$workload.estimate.tsv \
	    $(OPENROAD) flow/power_estimate.tcl > $(ESTIMATE_ACTIVITY_DIR)/$$workload.estimate.log 2>&1 || \
	    { tail -3 $(ESTIMATE_ACTIVITY_DIR)/$$workload.estimate.log; exit 1; }; \
	    grep "^ESTIMATE standard-cell" $(ESTIMATE_ACTIVITY_DIR)/$$workload.estimate.log | sed "s/^/$$workload: /"; \
	done

test-power-estimate:
	mkdir -p $(ESTIMATE_TEST_DIR)
	if ESTIMATE_DB=tests/cases/power/good ESTIMATE_ACTIVITY=$(ESTIMATE_TEST_DIR)/none.tcl \
	    ESTIMATE_TABLE=$(ESTIMATE_TEST_DIR)/none.tsv $(OPENROAD) flow/power_estimate.tcl > $(ESTIMATE_TEST_DIR)/none.log 2>&1; then \
	    echo "test-power-estimate: FAIL: the estimate ran without a database and an activity"; exit 1; fi
	grep -F "POWER ESTIMATE FAIL: missing" $(ESTIMATE_TEST_DIR)/none.log
	@echo "test-power-estimate: PASS"

# RESET-DOMAIN CROSSINGS
# Paths out of trst_n's domain in the final netlist. The bad input has the TAP's MBIST start reaching a
# core-reset flop through an AND gate. A netlist given as RESET_FROZEN_NETLIST must fail on crossings too.
RESET_NETLIST ?= $(BUILD)/views/$(DESIGN).v
RESET_FROZEN_NETLIST ?=
RESET_TEST_DIR = build/checks/reset_crossing_test

.PHONY: check-reset-crossing test-check-reset-crossing

check-reset-crossing:
	scripts/reset_crossing $(RESET_NETLIST)

test-check-reset-crossing:
	mkdir -p $(RESET_TEST_DIR)
	if scripts/reset_crossing tests/cases/reset_crossing_bad.v > $(RESET_TEST_DIR)/bad.log; then \
	    echo "test-check-reset-crossing: FAIL: the check passed the MBIST start through an AND gate"; exit 1; fi
	grep -Fx "RDC u_core.u_tap.mbist_start_tck -> u_core.u_mbist.run D, 1 gate" $(RESET_TEST_DIR)/bad.log
	grep -E "^reset_crossing: FAIL: 1 of [0-9]+ crossings out of trst_n's domain is neither" $(RESET_TEST_DIR)/bad.log
ifneq ($(RESET_FROZEN_NETLIST),)
	if scripts/reset_crossing $(RESET_FROZEN_NETLIST) > $(RESET_TEST_DIR)/frozen.log; then \
	    echo "test-check-reset-crossing: FAIL: the check passed $(RESET_FROZEN_NETLIST)"; exit 1; fi
	grep -E "^RDC " $(RESET_TEST_DIR)/frozen.log
	grep -E "^reset_crossing: FAIL: [0-9]+ of [0-9]+ crossings out of trst_n's domain (is|are) neither" \
	    $(RESET_TEST_DIR)/frozen.log
endif
	@echo "test-check-reset-crossing: PASS"
