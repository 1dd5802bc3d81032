# Included by the Makefile after the back end. Release 1.1 is a functional ECO on release 1.0's final
# database: the RTL and bench changes are patches in eco/, applied to a copy under build/, and the 1.0
# sources and scripts stay as they are.

ECO := eco1
ECO_ROOT := build/$(ECO)
ECO_BUILD := $(ECO_ROOT)/build/$(DESIGN)
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-src eco-synth eco eco-picture

# PATCHED COPY
# The copy is a project root of its own: patched rtl/, tb/ and design.json, and links to the unchanged
# scripts, so the 1.0 rules build the copy into $(ECO_BUILD). A patch that needs an offset or fuzz to
# apply fails. signoff reads paths from the repository root, so it gets a design.json of its own.
ECO_LINKS := Makefile flow scripts constraints tests model signoff doc

$(ECO_ROOT)/stamps/src.sha: $(ECO_PATCHES) design.json $(RTL_FILES) tb/dfe_tb.sv FORCE
	@mkdir -p $(ECO_ROOT)/stamps
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the patched copy changed"; fi

$(ECO_ROOT)/design.json: $(ECO_ROOT)/stamps/src.sha
	rm -rf $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_ROOT)/patch.log
	cp -r rtl tb design.json $(ECO_ROOT)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_ROOT) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch | tee -a $(ECO_ROOT)/patch.log || exit 1; \
	done
	@if grep -E "offset|fuzz|FAILED|reversed" $(ECO_ROOT)/patch.log; then \
	    echo "a patch in eco/ does not apply exactly"; rm -f $@; exit 1; fi
	for link in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$link $(ECO_ROOT)/$$link; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $@ $(ECO_ROOT) $(ECO_ROOT)/signoff_design.json
	touch $@

eco-src: $(ECO_ROOT)/design.json

# SYNTHESIS
# The same synthesis script and settings as 1.0, run in the copy.
eco-synth: $(ECO_ROOT)/design.json
	unset RTL_FILES; $(MAKE) -C $(ECO_ROOT) ECO_COPY=1 build/$(DESIGN)/1_synth.v

# FUNCTIONAL PATCH
# Registers are compared on generic gates of both RTLs; the cones of those that changed come from the
# copy's synthesis netlist.
ECO_RTL_FILES = $(addprefix $(ECO_ROOT)/,$(shell python3 -c 'import json, sys; \
    print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_ROOT)/design.json 2>/dev/null))

$(ECO_ROOT)/stamps/generic_frozen.sha: $(RTL_FILES) flow/eco1_generic.tcl flow/config.tcl $(KIT_VIEWS) FORCE
	@mkdir -p $(ECO_ROOT)/stamps
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the frozen generic netlist changed"; fi
$(ECO_ROOT)/generic/frozen.v: $(ECO_ROOT)/stamps/generic_frozen.sha
	@mkdir -p $(ECO_ROOT)/generic
	ECO_GENERIC=$@ yosys -c flow/eco1_generic.tcl > $(ECO_ROOT)/generic/frozen.log 2>&1 || \
	    { tail -20 $(ECO_ROOT)/generic/frozen.log; exit 1; }

$(ECO_ROOT)/stamps/generic_eco.sha: $(ECO_ROOT)/design.json flow/eco1_generic.tcl flow/config.tcl $(KIT_VIEWS) FORCE
	@sha256sum $(filter-out FORCE,$^) $(ECO_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the patched generic netlist changed"; fi
$(ECO_ROOT)/generic/eco.v: $(ECO_ROOT)/stamps/generic_eco.sha
	@mkdir -p $(ECO_ROOT)/generic
	cd $(ECO_ROOT) && unset RTL_FILES && RTL_FILES="$(ECO_RTL_FILES:$(ECO_ROOT)/%=%)" ECO_GENERIC=generic/eco.v \
	    yosys -c flow/eco1_generic.tcl > generic/eco.log 2>&1 || { tail -20 generic/eco.log; exit 1; }

$(ECO_BUILD)/1_synth.v: eco-synth

$(ECO_ROOT)/patch.tcl: $(ECO_ROOT)/generic/frozen.v $(ECO_ROOT)/generic/eco.v $(ECO_BUILD)/1_synth.v flow/eco1_diff.py
	python3 flow/eco1_diff.py $(ECO_ROOT)/generic/frozen.v $(ECO_ROOT)/generic/eco.v $(ECO_BUILD)/1_synth.v $@.new | \
	    tee $(ECO_ROOT)/patch.log
	mv $@.new $@

# ECO STAGE
# Writes the ECO's final database, DEF, netlist and parasitics into its build folder and leaves release
# 1.0's in place.
$(ECO_BUILD)/stamps/eco1.sha: $(BUILD)/6_final.odb $(ECO_ROOT)/patch.tcl $(SDC) flow/eco1.tcl $(OPENROAD_SCRIPTS) \
    $(KIT_VIEWS) FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco1 changed"; fi
$(ECO_BUILD)/6_final.odb: private BUILD := $(ECO_BUILD)
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/eco1.sha
	$(call run_stage,6_eco1,ECO_BUILD=$(ECO_BUILD) ECO_PATCH=$(ECO_ROOT)/patch.tcl SDC=$(SDC) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/eco1.tcl)

# GDS AND VIEWS
# Release 1.0's rules, run in the copy on the ECO's database, which they take as built.
eco: $(ECO_BUILD)/6_final.odb
	unset RTL_FILES; $(MAKE) -C $(ECO_ROOT) ECO_COPY=1 -o build/$(DESIGN)/6_final.odb build/$(DESIGN)/6_final.gds views

# The hand-off views are the ECO's; make views builds release 1.0's on the way. In the copy, where the
# same Makefile builds the ECO's views, views are only its own.
ifndef ECO_COPY
views: eco
endif

eco-picture: $(ECO_BUILD)/6_final.odb
	unset RTL_FILES; $(MAKE) -C $(ECO_ROOT) ECO_COPY=1 -o build/$(DESIGN)/6_final.odb build/$(DESIGN)/6_final.png
