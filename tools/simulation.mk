# simulation: poppy in four states, Verilator in two
# The scan and reset scripts fill in {files} (a file list), {top}, {args} (plusargs) and {work} (a build
# folder of their own), so the commands must keep those words and no other braces.
SIMULATE = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify --seed 1 -f {files} --top {top} {args}

# Verilator cannot read the kit's primitive tables, so the scan script needs --cells liberty with it.
# Unoptimised and split, the placed netlist builds in about 10 minutes; optimised, one file took over 20.
VERILATE = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --output-split 20000 --output-split-cfuncs 500 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
  -MAKEFLAGS OPT_GLOBAL=-O0 -Mdir {work} -f {files} --top-module {top} -o simulation && {work}/simulation {args}
