DESIGN := ibc_search
.DEFAULT_GOAL := all
OUT := build/$(DESIGN)
THREADS ?= 8

export PLATFORM := $(FLOW_HOME)/platforms/asap7
export PLATFORM_LIB := $(PLATFORM)/lib/NLDM
export PLATFORM_LEF := $(PLATFORM)/lef
export SENSOR_VIEWS ?= views
export SENSOR_LEF := $(SENSOR_VIEWS)/thermal_droop_sensor.lef
export SENSOR_LIB := $(SENSOR_VIEWS)/thermal_droop_sensor_ss.lib
export SDC_FILE := constraints/func.sdc
export RESULTS := $(OUT)

RTL_SOURCES ?= rtl/ibc_pkg.sv $(filter-out rtl/ibc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/tools.mk
include tools/simulation.mk
include tools/backend.mk
include flow/backend.mk
include flow/coupling.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/functional_eco.mk
include scripts/model.mk

FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/checks.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/sensor.tcl \
  flow/regions.tcl flow/rows.tcl flow/pins.tcl flow/pin_places.tcl flow/pdn.tcl flow/avdd.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl

.PHONY: all synth floorplan place equiv early check-floorplan check-floorplan-bad check-floorplan-routed \
  check-floorplan-routed-bad check-gates image image-place clean FORCE
all: place equiv check-floorplan early

# a stage is redone when the hash of its inputs changes. the stamp is rewritten only then, so make
# follows content rather than dates; a stage depends on its stamp alone. the scratch file carries the
# shell's process id, so that checks started side by side don't race on it.
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).$$$$ && \
  if cmp -s $(1).$$$$ $(1); then rm $(1).$$$$; else mv $(1).$$$$ $(1); fi

# synthesis
$(OUT)/synth.stamp: FORCE
	@$(call stamp,$@,$(RTL_SOURCES) $(SDC_FILE) $(SENSOR_LIB) tools/synthesize.tcl,$(THREADS))

# The sources are copied first, so the netlist and the equivalence proof rest on the same text even
# while rtl/ is being edited.
SYNTH_SOURCES := $(addprefix $(OUT)/synth/rtl/,$(notdir $(RTL_SOURCES)))

$(OUT)/synth.v: $(OUT)/synth.stamp
	rm -rf $(OUT)/synth && mkdir -p $(OUT)/synth/rtl
	cp $(RTL_SOURCES) $(OUT)/synth/rtl/
	$(SYNTHESIZE) $(OUT)/synth $(THREADS) $(SYNTH_SOURCES) > $(OUT)/synth/synth.log 2>&1
	cp $(OUT)/synth/synth.v $@

synth: $(OUT)/synth.v

# floorplan, power grid and scan flops
$(OUT)/floorplan.stamp: $(OUT)/synth.v FORCE
	@$(call stamp,$@,$(OUT)/synth.v $(FLOORPLAN_SCRIPTS) $(SENSOR_LEF) $(SENSOR_LIB) constraints/func.sdc,)

$(OUT)/floorplan.def: $(OUT)/floorplan.stamp
	$(LAYOUT) -log $(OUT)/floorplan.log flow/floorplan.tcl

floorplan: $(OUT)/floorplan.def

# global placement, scan stitching and legal placement
$(OUT)/place.stamp: $(OUT)/floorplan.def FORCE
	@$(call stamp,$@,$(OUT)/floorplan.def $(PLACE_SCRIPTS) constraints/func.sdc,)

$(OUT)/place.def: $(OUT)/place.stamp
	$(LAYOUT) -log $(OUT)/place.log flow/place.tcl

place: $(OUT)/place.def

# equivalence of the placed netlist with the RTL
$(OUT)/equiv.stamp: $(OUT)/place.def FORCE
	@$(call stamp,$@,$(OUT)/place.v $(SYNTH_SOURCES) tools/equivalence.sh,)

$(OUT)/equiv.pass: $(OUT)/equiv.stamp
	rm -f $@
	STAGES=$(OUT)/synth/stages $(EQUIVALENCE) $(OUT)/equiv $(OUT)/place.v $(SYNTH_SOURCES)
	touch $@

equiv: $(OUT)/equiv.pass

# constraints and taps on the placed layout
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
early: $(OUT)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/place.def --out $(OUT)/signoff_early

# floorplan and scan targets
check-floorplan: $(OUT)/place.def
	openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

# the check must fail on a placement that breaks the targets
check-floorplan-bad: $(OUT)/place.def
	scripts/check_floorplan_bad.sh

# the same targets on the routed layout, every macro where the floorplan's DEF puts it
check-floorplan-routed: $(OUT)/final.def
	CHECK_DEF=$(OUT)/final.def openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

# the routed check must fail on a bank moved by 12 nm and on a clock buffer in a narrow gap
check-floorplan-routed-bad: $(OUT)/final.def
	scripts/check_floorplan_routed_bad.sh

# the flow's gates must stop a planted fault each
check-gates: $(OUT)/place.def
	$(LAYOUT) -log $(OUT)/gates.log scripts/check_gates.tcl

# picture of the placed layout
image-place: $(OUT)/place.def
	$(PYTHON_EXE) flow/image.py $(OUT)/place.def $(OUT)/reports/place.png

# scan shift through every chain and four-state reset checks
GATE_NETLIST ?= $(OUT)/place.v

scan-sim: $(OUT)/place.def
	scripts/scan_shift.py --netlist $(GATE_NETLIST) --simulate '$(SIMULATE)'

# the shift must catch chain 3 cut in a copy of the netlist
scan-sim-bad: $(OUT)/place.def
	scripts/scan_shift.py --netlist $(GATE_NETLIST) --simulate '$(SIMULATE)' --break-chain 3

# the same shift in two states, every cell modelled from Liberty
scan-sim-two-state: $(OUT)/place.def
	scripts/scan_shift.py --netlist $(GATE_NETLIST) --simulate '$(VERILATE)' --cells liberty \
	  --out build/checks/scan_shift_two_state

reset-check-rtl:
	scripts/reset_check.py --simulate '$(SIMULATE)'

reset-check: reset-check-rtl $(OUT)/place.def
	scripts/reset_check.py --simulate '$(SIMULATE)' --netlist $(GATE_NETLIST)

# the reset check must catch a copy of the RTL in which east_valid has no reset
reset-check-bad:
	scripts/reset_check.py --simulate '$(SIMULATE)' --drop-reset result_queue:east_valid --expect-failure east_valid

# continuous integration
ci:
	scripts/ci.sh

clean:
	rm -rf $(OUT)

FORCE:
