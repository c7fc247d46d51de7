# release 1.1: the block winner's origin in result beat 0, as an ECO on release 1.0's routed database
# release 1.0's sources stay as they are. the patches of eco/eco1 are applied to a copy, which the
# ECO's synthesis, bench, coverage and mutants read.
ECO1_SRC := build/eco1/src
ECO1_OUT := build/$(DESIGN)_eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := rtl tb model tests
ECO1_RTL = $(ECO1_SRC)/rtl/ibc_pkg.sv $(filter-out $(ECO1_SRC)/rtl/ibc_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))
ECO1_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco1.toml

# in the recursive calls below OUT is the ECO's folder, where these rules must not stand twice
ifneq ($(OUT),$(ECO1_OUT))

.PHONY: eco1-src eco1-synth eco1

# patched copy
build/eco1/src.stamp: FORCE
	@$(call stamp,$@,$(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f | sort),)

$(ECO1_SRC)/applied: build/eco1/src.stamp
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	cd $(ECO1_SRC) && python3 model/make_cases.py > make_cases.log
	touch $@

eco1-src: $(ECO1_SRC)/applied

# synthesis of the patched RTL, with release 1.0's script and constraints
$(ECO1_OUT)/synth.stamp: $(ECO1_SRC)/applied FORCE
	@$(call stamp,$@,$(ECO1_RTL) $(SDC_FILE) $(SENSOR_LIB) tools/synthesize.tcl,$(THREADS))

$(ECO1_OUT)/synth.v: $(ECO1_OUT)/synth.stamp
	rm -rf $(ECO1_OUT)/synth && mkdir -p $(ECO1_OUT)/synth
	$(SYNTHESIZE) $(ECO1_OUT)/synth $(THREADS) $(ECO1_RTL) > $(ECO1_OUT)/synth/synth.log 2>&1
	cp $(ECO1_OUT)/synth/synth.v $@

eco1-synth: $(ECO1_OUT)/synth.v

# functional patch: the changed registers' cones, cut where release 1.0's netlist has the values
ECO1_MACRO_LIBS := $(addprefix --macro-lib $(PLATFORM_LIB)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_64x256.lib) \
  --macro-lib $(SENSOR_LIB)

$(ECO1_OUT)/patch.stamp: $(ECO1_OUT)/synth.v $(OUT)/final.v FORCE
	@$(call stamp,$@,$(ECO1_OUT)/synth.v $(OUT)/final.v scripts/eco_patch.py scripts/eco_chains.py scripts/cell_models.py scripts/scan_shift.py scripts/gate_level.py,)

$(ECO1_OUT)/patch/patch.tcl: $(ECO1_OUT)/patch.stamp
	rm -rf $(ECO1_OUT)/patch && mkdir -p $(ECO1_OUT)/patch
	$(PYTHON_EXE) scripts/eco_patch.py --routed $(OUT)/final.v --new $(ECO1_OUT)/synth.v $(ECO1_MACRO_LIBS) \
	  --out $(ECO1_OUT)/patch/patch.json --summary $(ECO1_OUT)/patch/summary.txt --tcl $(ECO1_OUT)/patch/patch.tcl.part
	$(PYTHON_EXE) scripts/eco_chains.py --netlist $(OUT)/final.v --work $(ECO1_OUT)/patch/chains \
	  --tcl $(ECO1_OUT)/patch/chains.tcl
	mv $(ECO1_OUT)/patch/patch.tcl.part $@

# the patch on the routed database: placed, stitched, routed and repaired, then filled by the finish stage
$(ECO1_OUT)/eco.stamp: $(ECO1_OUT)/patch/patch.tcl $(OUT)/final.odb FORCE
	@$(call stamp,$@,$(ECO1_OUT)/patch/patch.tcl $(OUT)/final.odb flow/eco1.tcl $(BACKEND_COMMON),$(THREADS))

$(ECO1_OUT)/eco.odb: $(ECO1_OUT)/eco.stamp
	RESULTS=$(ECO1_OUT) ECO_RELEASE=$(OUT) $(LAYOUT) -log $(ECO1_OUT)/eco.log flow/eco1.tcl

ECO1_FINAL := $(ECO1_OUT)/final.odb $(ECO1_OUT)/final.def $(ECO1_OUT)/final.v $(ECO1_OUT)/final.gds

$(ECO1_OUT)/finish.stamp: $(ECO1_OUT)/eco.odb FORCE
	@$(call stamp,$@,$(ECO1_OUT)/eco.odb flow/finish.tcl $(BACKEND_COMMON),$(THREADS))

# the bus timing of a former layout goes with it, since the release rules follow its pass file by date
$(ECO1_FINAL) &: $(ECO1_OUT)/finish.stamp
	rm -rf $(ECO1_OUT)/coupling
	RESULTS=$(ECO1_OUT) $(LAYOUT) -log $(ECO1_OUT)/finish.log flow/finish.tcl

eco1: $(ECO1_FINAL)

# picture of the ECO's layout
$(ECO1_OUT)/final.png: $(ECO1_OUT)/final.def flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(ECO1_OUT)/final.def $@

# the release targets, run on the ECO's folder. the ECO stage writes its placed layout as place.def,
# release 1.0's floorplan figures stand for the ECO's, which keeps the outline, and make must not lay
# the ECO out through release 1.0's stages.
ECO1_KEEP := $(foreach file,final.odb final.def final.v final.gds final.spef eco.odb place.def handoff/ibc_search.lef,\
  -o $(ECO1_OUT)/$(file))
ECO1_MAKE = CHECK_FIGURES=$(OUT)/floorplan_figures.txt $(MAKE) --no-print-directory OUT=$(ECO1_OUT) $(ECO1_KEEP)

.PHONY: eco1-handoff eco1-check-floorplan eco1-check-layout eco1-check-sensor eco1-check-clocks eco1-check-abstract \
  eco1-check-model eco1-scan-sim eco1-scan-sim-bad eco1-reset-check eco1-bus-coupling eco1-abstract-equal eco1-checks \
  eco1-image

eco1-image: $(ECO1_OUT)/final.png

# hand-off set of release 1.1 in its own folder; make handoff writes both releases' sets
eco1-handoff: $(ECO1_FINAL)
	$(ECO1_MAKE) handoff

handoff: eco1-handoff

# the checks read the files as they stand and build nothing, so that a planted fault is judged as
# planted; eco1-checks builds the layout and both hand-off sets first
eco1-check-layout eco1-check-sensor eco1-check-clocks eco1-check-abstract eco1-check-model eco1-bus-coupling: eco1-%:
	$(ECO1_MAKE) $*

# the floorplan targets on the ECO's placed layout, and the new cells against the keep-outs and their
# units. the routed layout of release 1.0 has cells of the clock trees and repairs in narrow gaps and
# bank 0 12 nm off the row grid, which the placed layout that the release check reads did not have, so
# those two items judge the new cells alone here.
ECO1_FLOORPLAN_ITEMS := utilization aspect_ratio macro_orientation placement_halo routing_halo_* sensor_* \
  pin_sides supply_pins routing_layers reserved_tracks scan_chains

eco1-check-floorplan:
	@failed=0; \
	CHECK_ITEMS='$(ECO1_FLOORPLAN_ITEMS)' $(ECO1_MAKE) check-floorplan || failed=1; \
	RESULTS=$(ECO1_OUT) openroad -no_init -no_splash -exit -threads 1 scripts/check_eco_placement.tcl || failed=1; \
	[ $$failed -eq 0 ]

# the abstract must be release 1.0's, since ports, pins, outline and reserved tracks are frozen
eco1-abstract-equal:
	cmp $(OUT)/handoff/ibc_search.lef $(ECO1_OUT)/handoff/ibc_search.lef
	@echo "eco1: the LEF abstract equals release 1.0's"

# the chains as the ECO stage stitched them, in its log
eco1-scan-sim:
	scripts/scan_shift.py --netlist $(ECO1_OUT)/final.v --chain-report $(ECO1_OUT)/eco.log \
	  --simulate '$(SIMULATE)' --out build/checks/eco1_scan_shift

eco1-scan-sim-bad:
	scripts/scan_shift.py --netlist $(ECO1_OUT)/final.v --chain-report $(ECO1_OUT)/eco.log \
	  --simulate '$(SIMULATE)' --out build/checks/eco1_scan_shift --break-chain 3

eco1-reset-check:
	scripts/reset_check.py --simulate '$(SIMULATE)' --netlist $(ECO1_OUT)/final.v --out build/checks/eco1_reset_check

# every own check on the ECO's layout; each runs even after one has failed
ECO1_CHECKS := eco1-check-floorplan eco1-check-layout eco1-check-sensor eco1-check-clocks eco1-abstract-equal \
  eco1-check-abstract eco1-check-model eco1-scan-sim eco1-reset-check eco1-bus-coupling

eco1-checks: $(ECO1_FINAL)
	@failed=; \
	$(MAKE) --no-print-directory handoff eco1-handoff || failed="$$failed handoff"; \
	for target in $(ECO1_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "eco1-checks: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "eco1-checks: every own check passed on the ECO's layout"

endif
