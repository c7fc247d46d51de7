# a change made on the released routed database, named by ECO (make eco-layout ECO=NAME). The released
# sources and scripts stay as they are; eco/NAME holds the change's patches of the RTL, model, testbench
# and tests, its design.json, its sign-off configuration (signoff.toml) and its settings (eco.mk).
ECO ?=
ECO_TARGETS := eco-src eco-synth eco-patch eco-layout eco-image eco-handoff eco-check-floorplan eco-check-spares \
  eco-check-layout eco-check-sensor eco-check-clocks eco-check-abstract eco-check-model eco-bus-coupling eco-abstract-equal \
  eco-scan-sim eco-scan-sim-bad eco-reset-check eco-equiv eco-checks eco-signoff eco-masks eco-supply-equal eco-crossed

.PHONY: $(ECO_TARGETS)

ifeq ($(ECO),)

$(ECO_TARGETS):
	@echo "functional_eco: no change is named; run make $@ ECO=NAME, with the change in eco/NAME"
	@exit 1

else

ECO_FOLDER := eco/$(ECO)
ifeq ($(wildcard $(ECO_FOLDER)/design.json),)
$(error functional_eco: $(ECO_FOLDER)/design.json is missing)
endif

# the change's settings. ECO_METAL_ONLY = 1 keeps every cell, fill and tap where the release has them,
# and ECO_SPARE_REACH (um) bounds how far a spare cell may stand from the place its logic wants.
-include $(ECO_FOLDER)/eco.mk
ECO_METAL_ONLY ?= 0
ECO_SPARE_REACH ?= 40
ECO_RELEASE ?= $(OUT)
ECO_SRC := build/$(ECO)/src
ECO_OUT := build/$(DESIGN)_$(ECO)
ECO_PATCHES := $(sort $(wildcard $(ECO_FOLDER)/*.patch))
ECO_COPIED := rtl tb model tests
ECO_RTL = $(ECO_SRC)/rtl/ibc_pkg.sv $(filter-out $(ECO_SRC)/rtl/ibc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_SCRIPTS := flow/functional_eco.tcl flow/eco_cells.tcl flow/eco_spares.tcl

# in the recursive calls below OUT is the change's folder, where these rules must not stand twice
ifneq ($(OUT),$(ECO_OUT))

# patched copy
build/$(ECO)/src.stamp: FORCE
	@$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/applied: build/$(ECO)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 model/make_cases.py > make_cases.log
	touch $@

eco-src: $(ECO_SRC)/applied

# synthesis of the patched RTL, with the release's script and constraints. for a metal-only change it
# may use only the combinational functions that the release's spare cells have.
ECO_DONT_USE := $(if $(filter 1,$(ECO_METAL_ONLY)),$(ECO_OUT)/spare_dont_use.txt)

# the release's files are read and hashed here but never made, so that a change run at another thread
# count than the release's does not lay the release out again
$(ECO_OUT)/spare_dont_use.txt: scripts/spare_functions.py FORCE
	mkdir -p $(ECO_OUT)
	$(PYTHON_EXE) scripts/spare_functions.py --netlist $(ECO_RELEASE)/final.v --out $@

$(ECO_OUT)/synth.stamp: $(ECO_SRC)/applied $(ECO_DONT_USE) FORCE
	@$(call stamp,$@,$(ECO_RTL) $(SDC_FILE) $(SENSOR_LIB) tools/synthesize.tcl $(ECO_DONT_USE),$(THREADS))

$(ECO_OUT)/synth.v: $(ECO_OUT)/synth.stamp
	rm -rf $(ECO_OUT)/synth && mkdir -p $(ECO_OUT)/synth
	SYNTH_DONT_USE=$(ECO_DONT_USE) $(SYNTHESIZE) $(ECO_OUT)/synth $(THREADS) $(ECO_RTL) > $(ECO_OUT)/synth/synth.log 2>&1
	cp $(ECO_OUT)/synth/synth.v $@

eco-synth: $(ECO_OUT)/synth.v

# functional patch: changed constants, and the cones of changed registers cut where the released
# netlist has the values. a functional change also needs the chain of every scan flop.
ECO_MACRO_LIBS := $(addprefix --macro-lib $(PLATFORM_LIB)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_64x256.lib) \
  --macro-lib $(SENSOR_LIB)

$(ECO_OUT)/patch.stamp: $(ECO_OUT)/synth.v FORCE
	@$(call stamp,$@,$(ECO_OUT)/synth.v $(ECO_RELEASE)/final.v flow/settings.tcl scripts/eco_patch.py scripts/eco_chains.py scripts/cell_models.py scripts/scan_shift.py scripts/gate_level.py,$(ECO_METAL_ONLY))

$(ECO_OUT)/patch/patch.tcl: $(ECO_OUT)/patch.stamp
	rm -rf $(ECO_OUT)/patch && mkdir -p $(ECO_OUT)/patch
	$(PYTHON_EXE) scripts/eco_patch.py --routed $(ECO_RELEASE)/final.v --new $(ECO_OUT)/synth.v $(ECO_MACRO_LIBS) \
	  --prefix $(ECO)_ --out $(ECO_OUT)/patch/patch.json --summary $(ECO_OUT)/patch/summary.txt \
	  --tcl $(ECO_OUT)/patch/patch.tcl.part
	$(if $(filter 1,$(ECO_METAL_ONLY)),,$(PYTHON_EXE) scripts/eco_chains.py --netlist $(ECO_RELEASE)/final.v \
	  --work $(ECO_OUT)/patch/chains --tcl $(ECO_OUT)/patch/chains.tcl)
	mv $(ECO_OUT)/patch/patch.tcl.part $@

eco-patch: $(ECO_OUT)/patch/patch.tcl

# the patch on the routed database: new cells placed, stitched, routed and repaired, or in a metal-only
# change spare cells wired and only the change's nets routed; then the finish stage
$(ECO_OUT)/eco.stamp: $(ECO_OUT)/patch/patch.tcl FORCE
	@$(call stamp,$@,$(ECO_OUT)/patch/patch.tcl $(ECO_RELEASE)/final.odb $(ECO_SCRIPTS) $(BACKEND_COMMON),$(THREADS) $(ECO_METAL_ONLY) $(ECO_SPARE_REACH))

$(ECO_OUT)/eco.odb: $(ECO_OUT)/eco.stamp
	RESULTS=$(ECO_OUT) ECO_RELEASE=$(ECO_RELEASE) ECO_NAME=$(ECO) ECO_METAL_ONLY=$(ECO_METAL_ONLY) \
	  ECO_SPARE_REACH=$(ECO_SPARE_REACH) $(LAYOUT) -log $(ECO_OUT)/eco.log flow/functional_eco.tcl

ECO_FINAL := $(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.gds

$(ECO_OUT)/finish.stamp: $(ECO_OUT)/eco.odb FORCE
	@$(call stamp,$@,$(ECO_OUT)/eco.odb flow/finish.tcl $(BACKEND_COMMON),$(THREADS))

# the bus timing of a former layout goes with it
$(ECO_FINAL) &: $(ECO_OUT)/finish.stamp
	rm -rf $(ECO_OUT)/coupling
	RESULTS=$(ECO_OUT) $(LAYOUT) -log $(ECO_OUT)/finish.log flow/finish.tcl

eco-layout: $(ECO_FINAL)

$(ECO_OUT)/final.png: $(ECO_OUT)/final.def flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(ECO_OUT)/final.def $@

eco-image: $(ECO_OUT)/final.png

# the release's targets, run on the change's folder. the stage writes its placed layout as place.def,
# the release's floorplan figures stand for the change's, which keeps the outline, and make must not
# lay the change out through the release's stages.
ECO_KEEP := $(foreach file,final.odb final.def final.v final.gds final.spef eco.odb place.def handoff/ibc_search.lef,\
  -o $(ECO_OUT)/$(file))
ECO_MAKE = CHECK_FIGURES=$(ECO_RELEASE)/floorplan_figures.txt $(MAKE) --no-print-directory OUT=$(ECO_OUT) $(ECO_KEEP)

eco-handoff: $(ECO_FINAL)
	$(ECO_MAKE) handoff
	$(MAKE) --no-print-directory eco-masks

# mask layers of the change against the release, compared in the GDS layer by layer. a metal-only change
# must keep every layer below M1, and every change the supply layers V7, M8, V8 and M9.
ECO_MASKS := $(ECO_OUT)/handoff/ibc_search_masks.txt
comma := ,
ECO_KEPT_LAYERS := $(if $(filter 1,$(ECO_METAL_ONLY)),base$(comma))V7,M8,V8,M9

eco-masks:
	mkdir -p $(ECO_OUT)/handoff
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(ECO_RELEASE)/final.gds $(ECO_OUT)/final.gds --out $(ECO_MASKS) \
	  --layer-names $(PLATFORM)/KLayout/asap7.lyp --keep $(ECO_KEPT_LAYERS) > $(ECO_OUT)/masks.log; \
	status=$$?; tail -n 3 $(ECO_OUT)/masks.log; exit $$status

# the checks read the files as they stand and build nothing, so that a planted fault is judged as
# planted; eco-checks builds the layout and both hand-off sets first
eco-check-layout eco-check-sensor eco-check-clocks eco-check-abstract eco-check-model eco-bus-coupling: eco-%:
	$(ECO_MAKE) $*

# the release's floorplan checks on the whole of the change's layout, placed and routed, every cell
# included, against the release's floorplan and its figures, since the change keeps the outline and every
# macro; then the new cells of a functional change beside their units. a metal-only change places no cell.
eco-check-floorplan:
	@failed=0; \
	for target in check-floorplan check-floorplan-routed; do \
	  CHECK_FLOORPLAN=$(ECO_RELEASE)/floorplan.def $(ECO_MAKE) $$target || failed=1; \
	done; \
	if [ "$(ECO_METAL_ONLY)" = 1 ]; then \
	  echo "eco-check-floorplan: metal-only change, no cell placed by the change"; \
	else \
	  RESULTS=$(ECO_OUT) openroad -no_init -no_splash -exit -threads 1 scripts/check_eco_placement.tcl || failed=1; \
	fi; \
	[ $$failed -eq 0 ]

# the spare rules on the change's layout against the spares as the release placed them, with the spares
# that the change took counted as cells, and the free spares within reach of each unit
# (reports/spare_reach.txt)
eco-check-spares:
	RESULTS=$(ECO_OUT) CHECK_DEF=$(ECO_OUT)/final.def CHECK_PLACED=$(ECO_RELEASE)/place.def \
	  CHECK_TAKEN=$(ECO_OUT)/eco_spares_used.txt openroad -no_init -no_splash -exit -threads 1 scripts/check_spares.tcl

# the supply wiring on every layer, rails and straps on M1 to M7 included, must be the release's
eco-supply-equal:
	python3 scripts/compare_supply_wiring.py $(ECO_RELEASE)/final.def $(ECO_OUT)/final.def

# the abstract must be the release's, since ports, pins, outline and reserved tracks are frozen
eco-abstract-equal:
	cmp $(ECO_RELEASE)/handoff/ibc_search.lef $(ECO_OUT)/handoff/ibc_search.lef
	@echo "eco-abstract-equal: the LEF abstract equals the release's"

# the chains as the stage stitched them, in its log; a metal-only change keeps the release's chains
ECO_CHAIN_REPORT := $(if $(filter 1,$(ECO_METAL_ONLY)),$(ECO_RELEASE)/place.log,$(ECO_OUT)/eco.log)

eco-scan-sim:
	scripts/scan_shift.py --netlist $(ECO_OUT)/final.v --chain-report $(ECO_CHAIN_REPORT) \
	  --simulate '$(SIMULATE)' --out build/checks/$(ECO)_scan_shift

eco-scan-sim-bad:
	scripts/scan_shift.py --netlist $(ECO_OUT)/final.v --chain-report $(ECO_CHAIN_REPORT) \
	  --simulate '$(SIMULATE)' --out build/checks/$(ECO)_scan_shift --break-chain 3

# the patched testbench of the reset check on the change's netlist
eco-reset-check: $(ECO_SRC)/applied
	scripts/reset_check.py --simulate '$(SIMULATE)' --netlist $(ECO_OUT)/final.v \
	  --bench $(ECO_SRC)/tb/reset_check_tb.sv --out build/checks/$(ECO)_reset_check

# equivalence of the change's routed netlist with the patched RTL
eco-equiv: $(ECO_FINAL)
	rm -f $(ECO_OUT)/equiv.pass
	STAGES=$(ECO_OUT)/synth/stages $(EQUIVALENCE) $(ECO_OUT)/equiv $(ECO_OUT)/final.v $(ECO_RTL)
	touch $(ECO_OUT)/equiv.pass

# crossed runs on the routed netlists: each testbench must pass on its own release's netlist and fail on
# the other's at the STATUS and ID reads, in each run named. Each pair's reset check gives the netlist's
# cell models. The kit's fakeram models OR a write into the old word, so the runs take copies that store
# the word written.
ECO_CROSSED := build/checks/$(ECO)_crossed
ECO_CROSSED_TESTS ?= core_reset config sensor
ECO_CROSSED_NETLIST ?= $(ECO_OUT)/final.v
ECO_CROSSED_RELEASE_NETLIST ?= $(ECO_RELEASE)/final.v

eco-crossed: $(ECO_SRC)/applied
	rm -rf $(ECO_CROSSED) && mkdir -p $(ECO_CROSSED)
	for macro in fakeram_256x64 fakeram_256x128; do \
	  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(PLATFORM)/verilog/$$macro.v > $(ECO_CROSSED)/$$macro.v; \
	done
	@failed=; \
	for run in "release_on_release tb $(ECO_CROSSED_RELEASE_NETLIST) pass" \
	    "$(ECO)_on_$(ECO) $(ECO_SRC)/tb $(ECO_CROSSED_NETLIST) pass" \
	    "release_on_$(ECO) tb $(ECO_CROSSED_NETLIST) fail" \
	    "$(ECO)_on_release $(ECO_SRC)/tb $(ECO_CROSSED_RELEASE_NETLIST) fail"; do \
	  set -- $$run; \
	  folder=$(ECO_CROSSED)/$$1; \
	  scripts/reset_check.py --simulate '$(SIMULATE)' --netlist $$3 --bench $$2/reset_check_tb.sv \
	    --out $$folder > $$folder.reset.log 2>&1; \
	  { grep -v -e reset_check_tb -e /fakeram_256 $$folder/netlist/files.f; ls $(ECO_CROSSED)/fakeram_*.v; \
	    printf '%s\n' $$2/ibc_bench_pkg.sv $$2/register_master.sv $$2/ibc_search_tb.sv; } > $$folder/bench.f; \
	  verdict=ok; \
	  if [ $$4 = pass ]; then \
	    grep -q '^RESET CHECK PASS' $$folder.reset.log || verdict=FAIL; \
	  else \
	    grep -q '^failure reg_rdata: .*ID read gave' $$folder.reset.log || verdict=FAIL; \
	  fi; \
	  echo "eco-crossed: $$1 on $$3, expected to $$4"; \
	  grep -h -m 1 -e '^failure reg_rdata' -e '^RESET CHECK' $$folder.reset.log; \
	  for test in $(ECO_CROSSED_TESTS); do \
	    log=$$folder/$$test.log; \
	    echo '$(SIMULATE)' | sed "s#{files}#$$folder/bench.f#; s#{top}#ibc_search_tb#; s#{args}#+test=$$test#" \
	      > $$folder/$$test.cmd; \
	    sh $$folder/$$test.cmd > $$log 2>&1; \
	    if [ $$4 = pass ]; then \
	      grep -q '^BENCH PASS' $$log || verdict=FAIL; \
	      grep -h -m 3 -e '^ERROR' -e '^BENCH' $$log; \
	    else \
	      grep -q '^BENCH FAIL' $$log && grep -q '^ERROR.* ID reads' $$log && grep -q '^ERROR.* STATUS reads' $$log \
	        || verdict=FAIL; \
	      grep -h -m 1 '^ERROR.* ID reads' $$log; \
	      grep -h -m 1 '^ERROR.* STATUS reads' $$log; \
	      grep -h '^BENCH' $$log; \
	    fi; \
	  done; \
	  echo "eco-crossed: $$1: $$verdict"; \
	  [ $$verdict = ok ] || failed="$$failed $$1"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "eco-crossed: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "eco-crossed: each testbench passes on its own netlist and fails on the other's at STATUS and ID"

# every own check on the change's layout; each runs even after one has failed
ECO_CHECKS := eco-check-floorplan eco-check-spares eco-check-layout eco-check-sensor eco-check-clocks \
  eco-abstract-equal eco-supply-equal eco-check-abstract eco-check-model eco-scan-sim eco-reset-check eco-crossed \
  eco-bus-coupling

eco-checks: $(ECO_FINAL)
	@failed=; \
	$(MAKE) --no-print-directory eco-handoff || failed="$$failed handoff"; \
	for target in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "eco-checks: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "eco-checks: every own check passed on the layout of $(ECO)"

# the change's own sign-off configuration on its layout, against the release it was made on
ECO_SIGNOFF_FOLDER := build/signoff/$(DESIGN)_$(ECO)

eco-signoff: $(ECO_FINAL)
	@failed=; \
	$(MAKE) --no-print-directory eco-handoff || failed="$$failed handoff"; \
	mkdir -p $(ECO_OUT)/reports; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D layout=$(ECO_OUT) -D release=$(ECO_RELEASE) -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_FOLDER) > $(ECO_OUT)/reports/signoff.log 2>&1; \
	tail -n 30 $(ECO_OUT)/reports/signoff.log; \
	grep -v '^[[:space:]]*$$' $(ECO_OUT)/reports/signoff.log | tail -n 1 | grep -Eq '^[[:space:]]*SIGNOFF PASS( |$$)' \
	  || failed="$$failed signoff-run"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	if [ -n "$$failed" ]; then \
	  echo "eco-signoff: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "eco-signoff: SIGNOFF PASS and every own check passed on the layout of $(ECO)"

endif
endif
