DESIGN := dfe_chip
BUILD := build/$(DESIGN)
THREADS ?= 4
export THREADS
export TMPDIR ?= /tmp
SHELL := /bin/bash

# RTL as design.json lists it, else every file in rtl/ with the package first
RTL_FILES ?= $(shell python3 -c 'import json, glob, os; \
    print(" ".join(json.load(open("design.json"))["files"]) if os.path.exists("design.json") else \
    " ".join(sorted(glob.glob("rtl/*.sv"), key=lambda f: (not f.endswith("_pkg.sv"), f))))')
export RTL_FILES

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
KIT_VIEWS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
    $(PLATFORM)/lef/bondpad_70x70.lef $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef) \
    $(wildcard $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_*_1p*V_*C.lib) \
    $(foreach m,$(SRAMS),$(wildcard $(KIT)/sg13g2_sram/lib/$(m)_*.lib)) \
    $(wildcard $(KIT)/sg13g2_io/lib/sg13g2_io_*.lib)
SDC := $(firstword $(wildcard constraints/$(DESIGN).sdc) $(BUILD)/scratch.sdc)
export SDC

OPENROAD_SCRIPTS := flow/config.tcl flow/load.tcl flow/report.tcl

.PHONY: readme-picture all ci synth floorplan place ci-place check-floorplan test-check-floorplan picture clean-flow FORCE
.DELETE_ON_ERROR:

all: place

ci:
	scripts/ci_steps.sh

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.png
# CI stops at global placement, before legalization, so the cell keep-out test waits for the placed database.
# It fails on an SDC name that matches nothing, an unconstrained endpoint, an illegal macro or an open supply.
ci-place: $(BUILD)/4_1_global.odb
	@if grep -E "(WARNING|ERROR) STA-[0-9]+ .*(not found|matches nothing)" $(BUILD)/logs/4_1_global.log; then \
	    echo "constraints name objects that do not exist"; exit 1; fi
	@if [ -s $(BUILD)/reports/4_1_unconstrained.txt ]; then head -20 $(BUILD)/reports/4_1_unconstrained.txt; \
	    echo "$$(wc -l < $(BUILD)/reports/4_1_unconstrained.txt) unconstrained endpoints"; exit 1; fi
	CHECK_DB=$(BUILD)/4_1_global.odb CHECK_LEGAL=0 $(OPENROAD) flow/check_floorplan.tcl
check-floorplan: $(BUILD)/4_place.odb
	CHECK_DB=$(BUILD)/4_place.odb CHECK_LEGAL=1 $(OPENROAD) flow/check_floorplan.tcl
picture: $(BUILD)/4_place.png

# The check must fail on a placed database with one SRAM turned R180, on a floorplan whose core and
# die are 120 um wider (starting utilization below the target and die goal), on one whose core and die
# are 60 um narrower (starting utilization above the target), and on a placed design grown to 60% of
# its core (utilization after repair). A scan netlist 3,300 um2 larger must still get a die within the
# goal at 53% within the rounding.
test-check-floorplan: $(BUILD)/2_1_scan.odb $(BUILD)/4_1_global.odb
	$(OPENROAD) tests/cases/rotated_macro.tcl > $(BUILD)/logs/rotated_macro.log 2>&1
	@if CHECK_DB=$(BUILD)/rotated_macro.odb CHECK_LEGAL=0 $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/logs/check_rotated.log 2>&1; then \
	    echo "floorplan check passed a rotated macro"; exit 1; fi
	@grep -E "^FAIL .*orientation R180|FLOORPLAN CHECK" $(BUILD)/logs/check_rotated.log
	@grep -q "^FAIL .*orientation R180" $(BUILD)/logs/check_rotated.log
	$(OPENROAD) tests/cases/wide_core.tcl > $(BUILD)/logs/wide_core.log 2>&1
	@if CHECK_DB=$(BUILD)/4_1_global.odb CHECK_FLOORPLAN_DB=$(BUILD)/wide_core.odb CHECK_LEGAL=0 \
	    $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/logs/check_wide_core.log 2>&1; then \
	    echo "floorplan check passed a wide core"; exit 1; fi
	@grep -E "^FAIL (starting utilization|die area)|FLOORPLAN CHECK" $(BUILD)/logs/check_wide_core.log
	@grep -q "^FAIL starting utilization" $(BUILD)/logs/check_wide_core.log
	@grep -q "^FAIL die area" $(BUILD)/logs/check_wide_core.log
	$(OPENROAD) tests/cases/narrow_core.tcl > $(BUILD)/logs/narrow_core.log 2>&1
	@if CHECK_DB=$(BUILD)/4_1_global.odb CHECK_FLOORPLAN_DB=$(BUILD)/narrow_core.odb CHECK_LEGAL=0 \
	    $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/logs/check_narrow_core.log 2>&1; then \
	    echo "floorplan check passed a core narrower than the target's"; exit 1; fi
	@grep -E "^(PASS|FAIL) (starting utilization|die area)|FLOORPLAN CHECK" $(BUILD)/logs/check_narrow_core.log
	@grep -q "^FAIL starting utilization" $(BUILD)/logs/check_narrow_core.log
	@grep -q "^PASS die area" $(BUILD)/logs/check_narrow_core.log
	$(OPENROAD) tests/cases/grown_design.tcl > $(BUILD)/logs/grown_design.log 2>&1
	@if CHECK_DB=$(BUILD)/grown_design.odb CHECK_LEGAL=0 \
	    $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/logs/check_grown_design.log 2>&1; then \
	    echo "floorplan check passed a design grown past the utilization ceiling"; exit 1; fi
	@grep -E "^(PASS|FAIL) (starting utilization|utilization)|FLOORPLAN CHECK" $(BUILD)/logs/check_grown_design.log
	@grep -q "^PASS starting utilization" $(BUILD)/logs/check_grown_design.log
	@grep -q "^FAIL utilization" $(BUILD)/logs/check_grown_design.log
	rm -rf $(BUILD)/grown_netlist && mkdir -p $(BUILD)/grown_netlist
	GROWN_DIR=$(BUILD)/grown_netlist $(OPENROAD) tests/cases/grown_netlist.tcl > $(BUILD)/logs/grown_netlist.log 2>&1
	ln -s $(CURDIR)/flow $(CURDIR)/signoff $(CURDIR)/constraints $(BUILD)/grown_netlist/
	cd $(BUILD)/grown_netlist && $(OPENROAD) flow/floorplan.tcl > floorplan.log 2>&1
	@grep "^FLOORPLAN" $(BUILD)/grown_netlist/floorplan.log
	@if CHECK_DB=$(BUILD)/grown_netlist/build/dfe_chip/2_2_floorplan.odb CHECK_LEGAL=0 \
	    CHECK_FLOORPLAN_DB=$(BUILD)/grown_netlist/build/dfe_chip/2_2_floorplan.odb \
	    $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/logs/check_grown_netlist.log 2>&1; then true; fi
	@grep -E "^(PASS|FAIL) (starting utilization|die area)" $(BUILD)/logs/check_grown_netlist.log
	@grep -q "^PASS starting utilization" $(BUILD)/logs/check_grown_netlist.log
	@grep -q "^PASS die area" $(BUILD)/logs/check_grown_netlist.log

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, never on dates alone: each stamp holds the
# inputs' hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(BUILD)/stamps
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Stage runner: the log keeps the tool's output and the stage time.
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "== $(1)"
	@start=$$(date +%s); $(2) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); echo "$(1) $${seconds} s status $${status}" | tee -a $(BUILD)/logs/$(1).log; \
	    sed -i '/^$(1) /d' $(BUILD)/stage_times.txt 2>/dev/null; echo "$(1) $${seconds}" >> $(BUILD)/stage_times.txt; \
	    if [ $${status} -ne 0 ]; then tail -20 $(BUILD)/logs/$(1).log; exit $${status}; fi
endef

OPENROAD = openroad -no_splash -exit -threads $(THREADS)

# SYNTHESIS
$(BUILD)/stamps/synth.sha: $(RTL_FILES) flow/synth.tcl flow/config.tcl $(KIT_VIEWS) FORCE
	$(stamp)
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sha
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)

# FLOORPLAN
$(BUILD)/stamps/scan.sha: $(BUILD)/1_synth.v flow/scan.tcl $(OPENROAD_SCRIPTS) $(KIT_VIEWS) FORCE
	$(stamp)
$(BUILD)/2_1_scan.odb: $(BUILD)/stamps/scan.sha
	$(call run_stage,2_1_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/stamps/floorplan.sha: $(BUILD)/2_1_scan.odb flow/floorplan.tcl $(OPENROAD_SCRIPTS) FORCE
	$(stamp)
$(BUILD)/2_2_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(call run_stage,2_2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/stamps/pads.sha: $(BUILD)/2_2_floorplan.odb flow/pads.tcl $(OPENROAD_SCRIPTS) FORCE
	$(stamp)
$(BUILD)/2_3_pads.odb: $(BUILD)/stamps/pads.sha
	$(call run_stage,2_3_pads,$(OPENROAD) flow/pads.tcl)

$(BUILD)/stamps/macros.sha: $(BUILD)/2_3_pads.odb flow/macros.tcl $(OPENROAD_SCRIPTS) FORCE
	$(stamp)
$(BUILD)/2_4_macros.odb: $(BUILD)/stamps/macros.sha
	$(call run_stage,2_4_macros,$(OPENROAD) flow/macros.tcl)

$(BUILD)/stamps/pdn.sha: $(BUILD)/2_4_macros.odb flow/pdn.tcl $(OPENROAD_SCRIPTS) FORCE
	$(stamp)
$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn.sha
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

# PLACEMENT
$(BUILD)/scratch.sdc:
	@mkdir -p $(BUILD)
	@printf '%s\n' "# Generated by the Makefile until constraints/$(DESIGN).sdc exists" \
	    "create_clock -name core_clk -period 7.14 [get_ports core_clk]" \
	    "create_clock -name smp_clk -period 20.0 [get_ports smp_clk]" \
	    "create_clock -name tck -period 100.0 [get_ports tck]" \
	    "set_clock_groups -asynchronous -group core_clk -group smp_clk -group tck" > $@

$(BUILD)/stamps/global.sha: $(BUILD)/3_pdn.odb $(SDC) flow/place.tcl $(OPENROAD_SCRIPTS) $(KIT_VIEWS) FORCE
	$(stamp)
$(BUILD)/4_1_global.odb: $(BUILD)/stamps/global.sha
	$(call run_stage,4_1_global,PLACE_STEP=global $(OPENROAD) flow/place.tcl)

$(BUILD)/stamps/detail.sha: $(BUILD)/4_1_global.odb $(SDC) flow/place.tcl flow/scan_stitch.tcl $(OPENROAD_SCRIPTS) $(KIT_VIEWS) FORCE
	$(stamp)
$(BUILD)/4_place.odb: $(BUILD)/stamps/detail.sha
	$(call run_stage,4_2_detail,PLACE_STEP=detail $(OPENROAD) flow/place.tcl)

$(BUILD)/stamps/picture.sha: $(BUILD)/4_place.odb flow/picture.tcl flow/config.tcl flow/load.tcl FORCE
	$(stamp)
$(BUILD)/4_place.png: $(BUILD)/stamps/picture.sha
	$(call run_stage,4_3_picture,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl)

# The README's picture is the small image of the finished chip.
$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/picture.tcl
	$(call run_stage,6_9_picture,PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl)

readme-picture: $(BUILD)/6_final.png
	mkdir -p doc/images
	cp $(BUILD)/6_final_small.png doc/images/dfe_chip_routed.png

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/1_synth.v $(BUILD)/logs

include scripts/checks.mk
include flow/backend.mk

# SIGN-OFF
# Builds the chip to its GDS and hand-off views, then runs the signoff command and the project's own checks
# (scripts/signoff_steps.sh).
.PHONY: signoff
signoff: $(BUILD)/6_final.gds views
	RUN=$(RUN) scripts/signoff_steps.sh
