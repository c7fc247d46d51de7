.PHONY: power-paced power-split check-layout check-layout-bad check-sensor check-sensor-bad check-clocks \
  check-clocks-bad check-spares check-spares-bad port-slacks port-slacks-bad signoff

# reserved M7 tracks, sensor placement, halo and supply, SLVT share and utilization of the routed layout,
# and the reserved tracks once more in the GDS; both run before the target fails
check-layout: $(OUT)/final.def $(OUT)/place.def
	openroad -no_init -no_splash -exit -threads 1 scripts/check_layout.tcl; layout=$$?; \
	$(PYTHON_EXE) scripts/check_reserved_gds.py $(OUT)/final.gds $(OUT)/final.def; gds=$$?; \
	[ $$layout -eq 0 ] && [ $$gds -eq 0 ]

# the check must fail on planted faults in copies of the routed DEF and GDS
check-layout-bad: $(OUT)/final.def $(OUT)/place.def
	scripts/check_layout_bad.sh

# the sensor's items of the layout check alone: placement against the difference array, halo, routing
# and clocks over it, and the AVDD supply
check-sensor: $(OUT)/final.def
	CHECK_ITEMS='sensor_*' openroad -no_init -no_splash -exit -threads 1 scripts/check_layout.tcl

# the sensor check must fail on a moved sensor, a cell, a wire and a clock in its halo, and AVDD with a cut
# missing and shorted to VDD
check-sensor-bad: $(OUT)/final.def
	CHECK_ITEMS='sensor_*' CHECK_FOLDER=$(OUT)/bad_sensor scripts/check_layout_bad.sh

# insertion delay and spread of each clock at SS, TT and FF, and each SRAM's clock against its capture registers
check-clocks: $(OUT)/final.def
	openroad -no_init -no_splash -exit -threads 4 scripts/check_clocks.tcl

# the check must fail on a copy without the sensor_clk tree and with one bank's clock late
check-clocks-bad: $(OUT)/final.def
	scripts/check_clocks_bad.sh

# worst setup at SS and hold at FF of each port's own paths, from an input or to an output, in func on
# the routed layout's SPEF of each corner. each corner has a session of its own, since the budgets'
# reference register is chosen at each corner. the target reads the layout as it stands and builds nothing.
PORT_REPORTS ?= $(OUT)/reports/ports

port-slacks:
	mkdir -p $(PORT_REPORTS)
	for corner in slow fast; do \
	  PORT_ROLE=time PORT_CORNER=$$corner PORT_REPORTS=$(PORT_REPORTS) openroad -no_init -no_splash -exit -threads 4 \
	    scripts/port_slacks.tcl > $(PORT_REPORTS)/$$corner.log 2>&1 || { tail -n 3 $(PORT_REPORTS)/$$corner.log; exit 1; }; \
	done
	PORT_ROLE=table PORT_REPORTS=$(PORT_REPORTS) tclsh scripts/port_slacks.tcl > $(PORT_REPORTS)/ports.txt; \
	status=$$?; cat $(PORT_REPORTS)/ports.txt; exit $$status

# the table must fail on copies of the reports with a port's path gone, a line cut short and one corner
# missing, and a session must fail without parasitics
port-slacks-bad:
	PORT_REPORTS=$(PORT_REPORTS) scripts/port_slacks_bad.sh

# spare groups in reach of every cell, their share of the area, their ties, outputs and flops, keep-outs and
# the revision ties of the routed layout, and every spare as it was placed
check-spares: $(OUT)/final.def $(OUT)/place.def
	openroad -no_init -no_splash -exit -threads 1 scripts/check_spares.tcl

# the check must fail on a planted fault in each of several copies of the routed DEF, and on a missing one
check-spares-bad: $(OUT)/final.def $(OUT)/place.def
	scripts/check_spares_bad.sh

# the whole sign-off: the layout and its views, the sign-off run, then the project's own checks on the
# routed layout, and the same for each metal-only change made on it since (none on this base revision;
# RELEASE_CHANGES lists them). every step runs even after one has failed, and the target fails at the end
# if any did.
RELEASE_CHANGES :=
SIGNOFF_FOLDER := build/signoff/$(DESIGN)
SIGNOFF_JOBS ?= 8
FINAL_NETLIST := $(OUT)/final.v

signoff:
	@failed=; \
	$(MAKE) finish handoff || failed="$$failed finish-handoff"; \
	mkdir -p $(OUT)/reports; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_FOLDER) \
	  > $(OUT)/reports/signoff.log 2>&1; \
	tail -n 30 $(OUT)/reports/signoff.log; \
	grep -v '^[[:space:]]*$$' $(OUT)/reports/signoff.log | tail -n 1 | grep -Eq '^[[:space:]]*SIGNOFF PASS( |$$)' \
	  || failed="$$failed signoff-run"; \
	for target in check-floorplan check-floorplan-routed check-layout check-sensor check-clocks check-spares \
	    check-abstract check-abstract-release check-model; do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	for target in scan-sim reset-check; do \
	  $(MAKE) $$target GATE_NETLIST=$(FINAL_NETLIST) || failed="$$failed $$target"; \
	done; \
	$(MAKE) bus-coupling || failed="$$failed bus-coupling"; \
	$(MAKE) power-split power-paced || failed="$$failed power"; \
	for change in $(RELEASE_CHANGES); do \
	  $(MAKE) eco-signoff ECO=$$change || failed="$$failed eco-signoff-$$change"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "signoff: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "signoff: SIGNOFF PASS and every own check passed on the release$(if $(RELEASE_CHANGES), and on $(RELEASE_CHANGES))"

# power at the specified pace: sign-off's power check on the paced run's steady window, on the same
# layout, then both runs split into SRAMs, clock network, other dynamic power and leakage
POWER_PACED_FOLDER := build/signoff/$(DESIGN)_power_paced

power-paced: $(OUT)/final.def
	mkdir -p $(OUT)/reports
	signoff run $(SIGNOFF_CONFIG) --only power -D layout=$(OUT) -D power_run=test=paced \
	  -D power_from=paced_start_ns -D power_to=paced_end_ns -j $(SIGNOFF_JOBS) --out $(POWER_PACED_FOLDER) \
	  > $(OUT)/reports/power_paced.log 2>&1; \
	grep -Eq '^PASS +power ' $(OUT)/reports/power_paced.log || { tail -n 20 $(OUT)/reports/power_paced.log; exit 1; }
	python3 scripts/power_split.py $(POWER_PACED_FOLDER) $(OUT)/final.def | tee $(OUT)/reports/power_paced.txt

power-split: $(OUT)/final.def
	python3 scripts/power_split.py $(SIGNOFF_FOLDER) $(OUT)/final.def | tee $(OUT)/reports/power_workload.txt
