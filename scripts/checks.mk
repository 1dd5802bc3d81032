# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each script fails on a miss or when it cannot run.
# Deliberately bad inputs: --selftest of xcheck, lanes2 and mbist_netlist, tests/cases/gating_bad.v for
# gating, and the unstitched synthesis netlist for scan_shift.
XCHECK_NETLIST ?= $(BUILD)/1_synth.v
GATING_NETLIST ?= $(BUILD)/1_synth.v
MBIST_NETLIST ?= $(BUILD)/1_synth.v
SCAN_NETLIST ?= $(BUILD)/6_final.v

.PHONY: checks check-xcheck check-lanes2 check-gating check-scan check-mbist

checks: check-xcheck check-lanes2 check-gating check-scan check-mbist

check-xcheck: $(XCHECK_NETLIST)
	scripts/xcheck rtl
	scripts/xcheck netlist $(XCHECK_NETLIST)

check-lanes2:
	scripts/lanes2

check-gating: $(GATING_NETLIST)
	scripts/gating $(GATING_NETLIST)

# The chains are stitched after synthesis, so the default is the final netlist; the script fails if it is missing.
check-scan:
	scripts/scan_shift $(SCAN_NETLIST)

check-mbist: $(MBIST_NETLIST)
	scripts/mbist_netlist $(MBIST_NETLIST)
