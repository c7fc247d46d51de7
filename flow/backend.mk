include tools/backend.mk

BACKEND_COMMON := $(LAYOUT_HOOKS) flow/settings.tcl flow/corners.tcl flow/checks.tcl flow/bus.tcl $(SDC_FILE) constraints/shift.sdc \
  $(SENSOR_LEF) $(SENSOR_VIEWS)/thermal_droop_sensor_ss.lib $(SENSOR_VIEWS)/thermal_droop_sensor_ff.lib

.PHONY: cts route eco finish image

# clock trees and their repair at both corners
$(OUT)/cts.stamp: $(OUT)/place.def FORCE
	@$(call stamp,$@,$(OUT)/place.odb flow/cts.tcl $(BACKEND_COMMON),$(THREADS))

$(OUT)/cts.odb: $(OUT)/cts.stamp
	$(LAYOUT) -log $(OUT)/cts.log flow/cts.tcl

cts: $(OUT)/cts.odb

# global and detailed routing, repair on extracted wires
$(OUT)/route.stamp: $(OUT)/cts.odb FORCE
	@$(call stamp,$@,$(OUT)/cts.odb flow/route.tcl $(BACKEND_COMMON),$(THREADS))

$(OUT)/route.odb: $(OUT)/route.stamp
	$(LAYOUT) -log $(OUT)/route.log flow/route.tcl

route: $(OUT)/route.odb

# last violations, mended on the routed database; ECO_PARASITICS may name sign-off's parasitics folder
$(OUT)/eco.stamp: $(OUT)/route.odb FORCE
	@$(call stamp,$@,$(OUT)/route.odb flow/eco.tcl $(BACKEND_COMMON) $(wildcard $(ECO_PARASITICS)/*.spef),$(THREADS))

$(OUT)/eco.odb: $(OUT)/eco.stamp
	$(LAYOUT) -log $(OUT)/eco.log flow/eco.tcl

eco: $(OUT)/eco.odb

# fill, final checks, DEF, netlist and GDS
FINAL_FILES := $(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v $(OUT)/final.gds

$(OUT)/finish.stamp: $(OUT)/eco.odb FORCE
	@$(call stamp,$@,$(OUT)/eco.odb flow/finish.tcl $(BACKEND_COMMON),$(THREADS))

$(FINAL_FILES) &: $(OUT)/finish.stamp
	$(LAYOUT) -log $(OUT)/finish.log flow/finish.tcl

finish: $(FINAL_FILES)

# picture of the routed layout
$(OUT)/final.png: $(OUT)/final.def flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(OUT)/final.def $@

image: $(OUT)/final.png
