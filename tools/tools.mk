# synthesis: gatesyn
SYNTHESIZE = gatesyn tools/synthesize.tcl

# placement and routing: laypnr, which takes OpenROAD's commands
LAYOUT = laypnr -no_splash -exit -threads $(THREADS)

# equivalence: eqcheck, run in the job's own folder
EQUIVALENCE = tools/equivalence.sh

# reference netlist of the RTL for the equivalence check
REFERENCE = gatesyn ref --top $(DESIGN)

# the flow's own tools must be on the path
check-tools:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
