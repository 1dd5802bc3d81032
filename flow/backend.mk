# Included by the Makefile after its stage runner, stamps and kit views.

.PHONY: cts route global-route finish views gds

cts: $(BUILD)/5_cts.odb
global-route: $(BUILD)/6_1_global.odb
route: $(BUILD)/6_route.odb $(BUILD)/6_route.png
finish: $(BUILD)/6_final.gds views
gds: $(BUILD)/6_final.gds

BACKEND_SCRIPTS := $(OPENROAD_SCRIPTS) flow/clock_report.tcl

# CLOCK TREE
$(BUILD)/stamps/cts.sha: $(BUILD)/4_place.odb $(SDC) flow/cts.tcl $(BACKEND_SCRIPTS) $(KIT_VIEWS) FORCE
	$(stamp)
$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts.sha
	$(call run_stage,5_cts,SDC=$(SDC) $(OPENROAD) flow/cts.tcl)

# ROUTING
# Global routing is judged before detailed routing starts, so the two are separate stages.
$(BUILD)/stamps/global_route.sha: $(BUILD)/5_cts.odb $(SDC) flow/route.tcl $(BACKEND_SCRIPTS) $(KIT_VIEWS) FORCE
	$(stamp)
$(BUILD)/6_1_global.odb: $(BUILD)/stamps/global_route.sha
	$(call run_stage,6_1_global_route,SDC=$(SDC) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/route.tcl)

$(BUILD)/stamps/detail_route.sha: $(BUILD)/6_1_global.odb $(SDC) flow/detail_route.tcl $(BACKEND_SCRIPTS) FORCE
	$(stamp)
$(BUILD)/6_route.odb: $(BUILD)/stamps/detail_route.sha
	$(call run_stage,6_2_detail_route,SDC=$(SDC) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/detail_route.tcl)
$(BUILD)/6_route.png: $(BUILD)/6_route.odb

# ECO
# The last setup, hold and antenna misses are repaired on the routed database.
$(BUILD)/stamps/eco.sha: $(BUILD)/6_route.odb $(SDC) flow/eco.tcl $(BACKEND_SCRIPTS) FORCE
	$(stamp)
$(BUILD)/6_eco.odb: $(BUILD)/stamps/eco.sha
	$(call run_stage,6_eco,SDC=$(SDC) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/eco.tcl)

# A second round routes first and repairs slew, capacitance and setup on those global routes.
$(BUILD)/stamps/eco_timing.sha: $(BUILD)/6_eco.odb $(SDC) flow/eco_timing.tcl flow/clock_sizing.tcl flow/rebuffer_chains.tcl flow/rc.tcl $(BACKEND_SCRIPTS) FORCE
	$(stamp)
$(BUILD)/6_eco_timing.odb: $(BUILD)/stamps/eco_timing.sha
	$(call run_stage,6_eco_timing,SDC=$(SDC) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/eco_timing.tcl)

# A last hold round in shift mode with the fast corner alone, where signoff sees misses that a session
# with both corners hides. A session with the slow corner alone judges its routed result.
$(BUILD)/stamps/eco_hold.sha: $(BUILD)/6_eco_timing.odb $(SDC) flow/eco_hold.tcl flow/eco_slow.tcl flow/eco_fast.tcl $(BACKEND_SCRIPTS) FORCE
	$(stamp)
$(BUILD)/6_eco_hold.odb: $(BUILD)/stamps/eco_hold.sha
	$(call run_stage,6_eco_hold,SDC=$(SDC) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/eco_hold.tcl)

# FINISH
$(BUILD)/stamps/final.sha: $(BUILD)/6_eco_hold.odb $(SDC) flow/finish.tcl $(BACKEND_SCRIPTS) FORCE
	$(stamp)
$(BUILD)/6_final.odb: $(BUILD)/stamps/final.sha
	$(call run_stage,6_3_final,SDC=$(SDC) $(OPENROAD) flow/finish.tcl)

# GDS
# Cells, pads, bond pads and SRAMs come from the kit's GDS; the seal ring and the TopMetal fill come from
# the kit's own scripts. The kit's Activ and GatPoly fill would take hours on this die, and its metal
# squares on a fixed grid left the 800 um windows over the logic under 25% (M2Fil.h to M5Fil.h), so
# flow/fill_activ.py and flow/fill_metal.py draw those fills.
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
    $(PLATFORM)/lef/bondpad_70x70.lef $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
    $(PLATFORM)/gds/bondpad_70x70.gds $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)

$(BUILD)/stamps/gds.sha: $(BUILD)/6_final.odb flow/finish.py flow/fill_activ.py flow/fill_metal.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(stamp)
$(BUILD)/6_final.gds: $(BUILD)/stamps/gds.sha
	$(call run_stage,6_5_merge,$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r flow/finish.py \
	    -rd def_file=$(BUILD)/6_final.def -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd top=$(DESIGN) \
	    -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd output=$(BUILD)/6_merged.gds)
	$(call run_stage,6_6_sealring,$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_SCRIPTS)/sealring.py \
	    -rd width=$$(cut -d' ' -f1 $(BUILD)/6_final.die) -rd height=$$(cut -d' ' -f2 $(BUILD)/6_final.die) \
	    -rd input=$(BUILD)/6_merged.gds -rd output=$(BUILD)/6_sealed.gds)
	$(call run_stage,6_7_fill,$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_SCRIPTS)/filler.py \
	    -rd no_activ -rd no_metal -rd output_file=$(BUILD)/6_topmetal_fill.gds $(BUILD)/6_sealed.gds)
	$(call run_stage,6_7_fill_metal,$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r flow/fill_metal.py \
	    -rd threads=2 -rd input=$(BUILD)/6_topmetal_fill.gds -rd output=$(BUILD)/6_metal_fill.gds)
	$(call run_stage,6_8_fill_front,$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r flow/fill_activ.py \
	    -rd input=$(BUILD)/6_metal_fill.gds -rd output=$(BUILD)/6_front_fill.gds)
	mv $(BUILD)/6_front_fill.gds $@

# HAND-OFF VIEWS
# Written from the final database, each in a session of its own, and read once by the tool that uses it:
# OpenSTA times the netlist with the SPEF and SDC, OpenROAD reads the LEF, the timing models and the LVS
# netlist, and KLayout the GDS. A check fails where a view is missing or unreadable.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(BUILD)/reports/7_sta_$(corner)_$(mode).rpt))
HANDOFF_CHECKS := $(HANDOFF_TIMING) $(BUILD)/reports/7_lef.rpt $(BUILD)/reports/7_gds.rpt
STA = sta -no_splash -exit -threads $(THREADS)

views: $(HANDOFF_CHECKS)

$(BUILD)/stamps/handoff.sha: $(BUILD)/6_final.odb flow/handoff.tcl $(OPENROAD_SCRIPTS) $(KIT_VIEWS) FORCE
	$(stamp)
$(HANDOFF)/$(DESIGN).v: $(BUILD)/stamps/handoff.sha
	$(call run_stage,7_1_handoff,HANDOFF_STEP=views $(OPENROAD) flow/handoff.tcl)
$(HANDOFF)/$(DESIGN)_lvs.v $(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/$(DESIGN).v

$(HANDOFF_SPEF:$(HANDOFF)/$(DESIGN)_%.spef=$(BUILD)/stamps/spef_%.sha): $(BUILD)/stamps/spef_%.sha: \
    $(BUILD)/6_final.odb flow/handoff.tcl $(OPENROAD_SCRIPTS) $(KIT_VIEWS) FORCE
	$(stamp)
$(HANDOFF_SPEF): $(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/stamps/spef_%.sha
	$(call run_stage,7_2_spef_$*,HANDOFF_STEP=spef HANDOFF_CORNER=$* $(OPENROAD) flow/handoff.tcl)

$(HANDOFF_SDC:$(HANDOFF)/$(DESIGN)_%.sdc=$(BUILD)/stamps/sdc_%.sha): $(BUILD)/stamps/sdc_%.sha: \
    $(BUILD)/6_final.odb $(SDC) flow/handoff.tcl $(OPENROAD_SCRIPTS) $(KIT_VIEWS) FORCE
	$(stamp)
$(HANDOFF_SDC): $(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/stamps/sdc_%.sha
	$(call run_stage,7_3_sdc_$*,HANDOFF_STEP=sdc HANDOFF_MODE=$* SDC=$(SDC) $(OPENROAD) flow/handoff.tcl)

$(HANDOFF_LIBERTY:$(HANDOFF)/$(DESIGN)_%.lib=$(BUILD)/stamps/liberty_%.sha): $(BUILD)/stamps/liberty_%.sha: \
    $(BUILD)/6_final.odb $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/$(DESIGN)_func.sdc flow/handoff.tcl flow/config.tcl \
    $(KIT_VIEWS) FORCE
	$(stamp)
$(HANDOFF_LIBERTY): $(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/stamps/liberty_%.sha
	$(call run_stage,7_4_liberty_$*,HANDOFF_STEP=liberty HANDOFF_CORNER=$* $(OPENROAD) flow/handoff.tcl)

$(BUILD)/stamps/handoff_gds.sha: $(BUILD)/6_final.gds FORCE
	$(stamp)
$(HANDOFF)/$(DESIGN).gds: $(BUILD)/stamps/handoff_gds.sha
	cp $(BUILD)/6_final.gds $@

# VIEW CHECKS
# A name in the SDC that matches nothing in the netlist fails the timing check, as in CI.
$(HANDOFF_TIMING:$(BUILD)/reports/7_sta_%.rpt=$(BUILD)/stamps/sta_%.sha): $(BUILD)/stamps/sta_%.sha: \
    $(HANDOFF)/$(DESIGN).v $(HANDOFF_SPEF) $(HANDOFF_SDC) flow/check_handoff_sta.tcl flow/config.tcl $(KIT_VIEWS) FORCE
	$(stamp)
$(HANDOFF_TIMING): $(BUILD)/reports/7_sta_%.rpt: $(BUILD)/stamps/sta_%.sha
	$(call run_stage,7_5_sta_$*,HANDOFF_CORNER=$(word 1,$(subst _, ,$*)) HANDOFF_MODE=$(word 2,$(subst _, ,$*)) \
	    $(STA) flow/check_handoff_sta.tcl)
	@if grep -E "^Warning.*(not found|matches nothing)" $(BUILD)/logs/7_5_sta_$*.log; then \
	    echo "the $(word 2,$(subst _, ,$*)) SDC names objects that are not in the netlist"; exit 1; fi
	grep "^HANDOFF" $(BUILD)/logs/7_5_sta_$*.log > $@

$(BUILD)/stamps/check_lef.sha: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_LIBERTY) $(HANDOFF)/$(DESIGN)_lvs.v flow/check_handoff_lef.tcl \
    flow/config.tcl $(KIT_VIEWS) FORCE
	$(stamp)
$(BUILD)/reports/7_lef.rpt: $(BUILD)/stamps/check_lef.sha
	$(call run_stage,7_6_lef,$(OPENROAD) flow/check_handoff_lef.tcl)
	grep "^HANDOFF" $(BUILD)/logs/7_6_lef.log > $@

$(BUILD)/stamps/check_gds.sha: $(HANDOFF)/$(DESIGN).gds $(BUILD)/6_final.die flow/check_handoff_gds.py FORCE
	$(stamp)
$(BUILD)/reports/7_gds.rpt: $(BUILD)/stamps/check_gds.sha
	$(call run_stage,7_7_gds,klayout -zz -r flow/check_handoff_gds.py -rd gds=$(HANDOFF)/$(DESIGN).gds \
	    -rd die=$(BUILD)/6_final.die -rd top=$(DESIGN))
	grep "^HANDOFF" $(BUILD)/logs/7_7_gds.log > $@
