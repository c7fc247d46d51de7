HANDOFF := $(OUT)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ibc_search_$(mode)_$(corner).lib))
MACRO_LEFS := $(addprefix $(PLATFORM_LEF)/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_64x256.lef) $(SENSOR_LEF)
SENSOR_HANDOFF := $(addprefix $(HANDOFF)/,thermal_droop_sensor.lef thermal_droop_sensor_ss.lib thermal_droop_sensor_tt.lib \
  thermal_droop_sensor_ff.lib thermal_droop_sensor.sv sensor_feed_pkg.sv)

HANDOFF_FILES := $(HANDOFF)/ibc_search.gds $(HANDOFF)/ibc_search.lef $(HANDOFF)/ibc_search.v $(HANDOFF)/ibc_search_physical.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/ibc_search_%.spef) $(HANDOFF)/ibc_search_bus_late.spef $(HANDOFF)/ibc_search_bus_early.spef \
  $(HANDOFF_MODELS) $(HANDOFF_MODES:%=$(HANDOFF)/ibc_search_%.sdc) $(SENSOR_HANDOFF) $(HANDOFF)/ibc_search_spares.csv

.PHONY: handoff check-abstract check-abstract-bad check-abstract-release check-abstract-release-bad

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# views of the routed layout
# a functional session at each corner writes that corner's parasitics, the slow ones flatten their
# mode's constraints, and the slow functional one also writes the abstract and the netlists
$(HANDOFF)/views.stamp: $(OUT)/final.odb FORCE
	@$(call stamp,$@,$(OUT)/final.odb flow/views.tcl $(BACKEND_COMMON) $(SENSOR_VIEWS)/thermal_droop_sensor_tt.lib,)

$(HANDOFF)/ibc_search_%.spef: $(HANDOFF)/views.stamp
	mkdir -p $(HANDOFF)/work
	VIEW_MODE=func VIEW_CORNER=$* VIEW_FOLDER=$(HANDOFF) \
	  $(LAYOUT) -log $(HANDOFF)/work/views_func_$*.log flow/views.tcl || { rm -f $@; exit 1; }

$(HANDOFF)/ibc_search.lef $(HANDOFF)/ibc_search.v $(HANDOFF)/ibc_search_physical.v $(HANDOFF)/ibc_search_func.sdc: \
  $(HANDOFF)/ibc_search_slow.spef ;

$(HANDOFF)/ibc_search_shift.sdc: $(HANDOFF)/views.stamp
	mkdir -p $(HANDOFF)/work
	VIEW_MODE=shift VIEW_CORNER=slow VIEW_FOLDER=$(HANDOFF) \
	  $(LAYOUT) -log $(HANDOFF)/work/views_shift_slow.log flow/views.tcl || { rm -f $@; exit 1; }

# timing models, one session for each corner and mode
# with several corners loaded the fast model would take the slow clock-to-output. the slow and typical
# models take the frame-store bus's late allowance and the fast one its early one.
$(HANDOFF)/model.stamp: $(OUT)/final.odb FORCE
	@$(call stamp,$@,$(OUT)/final.odb flow/timing_model.tcl $(BACKEND_COMMON) $(SENSOR_VIEWS)/thermal_droop_sensor_tt.lib,)

$(HANDOFF)/ibc_search_%.lib: $(HANDOFF)/model.stamp $(HANDOFF)/ibc_search_bus_late.spef $(HANDOFF)/ibc_search_bus_early.spef
	mkdir -p $(HANDOFF)/work
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_FOLDER=$(HANDOFF) \
	  VIEW_PARASITICS=$(HANDOFF)/ibc_search_bus_$(if $(filter fast,$(word 2,$(subst _, ,$*))),early,late).spef \
	  $(LAYOUT) -log $(HANDOFF)/work/model_$*.log flow/timing_model.tcl || { rm -f $@; exit 1; }

# spare cells and revision ties of the routed layout, for metal-only changes
$(HANDOFF)/ibc_search_spares.csv: $(OUT)/final.def flow/spare_list.py
	mkdir -p $(HANDOFF)
	$(PYTHON_EXE) flow/spare_list.py $(OUT)/final.def $@ || { rm -f $@; exit 1; }

# frame-store bus allowance
# the block's parasitics with each coupling to the bus grounded on the block's node, doubled for late
# arrivals and dropped for early ones. it is a whole file for each side, since read_spef replaces a
# net's parasitics and scales every coupling of a file alike.
$(HANDOFF)/ibc_search_bus_late.spef: $(OUT)/coupling/bus_coupling.pass
	mkdir -p $(HANDOFF) && cp $(OUT)/coupling/model_slow.spef $@

$(HANDOFF)/ibc_search_bus_early.spef: $(OUT)/coupling/bus_coupling.pass
	mkdir -p $(HANDOFF) && cp $(OUT)/coupling/model_fast.spef $@

# GDS with the SRAMs and the sensor as their LEF abstracts
# sign-off judges final.gds, in which they stay black boxes
$(HANDOFF)/ibc_search.gds: $(OUT)/final.gds flow/handoff_gds.py $(MACRO_LEFS)
	mkdir -p $(HANDOFF)/work
	$(PYTHON_EXE) flow/handoff_gds.py $(OUT)/final.gds $@ $(MACRO_LEFS) > $(HANDOFF)/work/gds.log
	cat $(HANDOFF)/work/gds.log

# sensor views
# sign-off compares the committed LEF with this one, so a signoff run needs it first
$(HANDOFF)/thermal_droop_sensor.lef: views/make_sensor_lef.py
	mkdir -p $(HANDOFF)
	$(PYTHON_EXE) views/make_sensor_lef.py > $@

signoff: $(HANDOFF)/thermal_droop_sensor.lef

$(HANDOFF)/thermal_droop_sensor%: $(SENSOR_VIEWS)/thermal_droop_sensor%
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/sensor_feed_pkg.sv: tb/sensor_feed_pkg.sv
	mkdir -p $(HANDOFF) && cp $< $@

# reserved M7 tracks, size and pins of the abstract against the routed DEF
TECH_LEF := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef

check-abstract: $(HANDOFF)/ibc_search.lef $(OUT)/final.def
	python3 scripts/check_abstract.py $(HANDOFF)/ibc_search.lef $(OUT)/final.def $(TECH_LEF)

# the check must fail on planted faults in a copy of the abstract
check-abstract-bad: $(HANDOFF)/ibc_search.lef $(OUT)/final.def
	scripts/check_abstract_bad.sh $(HANDOFF)/ibc_search.lef $(OUT)/final.def $(TECH_LEF) $(HANDOFF)/bad

# pins, outline and reserved tracks of the abstract against release 1.1's; other differences are listed
RELEASE_ABSTRACT := tests/abstract/release_1.1.txt

check-abstract-release: $(HANDOFF)/ibc_search.lef
	python3 scripts/abstract_release.py compare $(HANDOFF)/ibc_search.lef $(RELEASE_ABSTRACT)

# the comparison must fail on a copy of the abstract with clk moved by one M5 track
check-abstract-release-bad: $(HANDOFF)/ibc_search.lef
	mkdir -p $(HANDOFF)/bad
	python3 scripts/plant_moved_pin.py clk 0.048 $(HANDOFF)/ibc_search.lef $(HANDOFF)/bad/moved_pin.lef
	! python3 scripts/abstract_release.py compare $(HANDOFF)/bad/moved_pin.lef $(RELEASE_ABSTRACT) \
	  > $(HANDOFF)/bad/release.log
	grep -q '^FAIL  pin ' $(HANDOFF)/bad/release.log
	@echo "check-abstract-release-bad: the comparison failed on the moved pin, as it must"
