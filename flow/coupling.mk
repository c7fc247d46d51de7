COUPLING := $(OUT)/coupling

.PHONY: bus-coupling

# timing with the frame-store bus on the reserved M7 tracks
# the stage works on its own copy of the final database, since the finish may rewrite that one
bus-coupling: $(OUT)/final.odb
	rm -rf $(COUPLING) && mkdir -p $(COUPLING)
	cp $(OUT)/final.odb $(COUPLING)/final.odb
	$(LAYOUT) -log $(COUPLING)/bus_coupling.log flow/bus_coupling.tcl
