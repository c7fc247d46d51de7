COUPLING := $(OUT)/coupling

.PHONY: bus-coupling

# timing with the frame-store bus on the reserved M7 tracks
# the stage works on its own copy of the final database, since the finish may rewrite that one
# the pass file is written only when setup and hold are met with the bus switching, so a failed stage
# runs again. it also leaves the block's parasitics with the bus for the timing models.
$(COUPLING)/bus_coupling.pass: $(OUT)/final.odb flow/bus_coupling.tcl flow/bus.tcl
	rm -rf $(COUPLING) && mkdir -p $(COUPLING)
	cp $(OUT)/final.odb $(COUPLING)/final.odb
	$(LAYOUT) -log $(COUPLING)/bus_coupling.log flow/bus_coupling.tcl
	touch $@

bus-coupling: $(COUPLING)/bus_coupling.pass
