equiv-01: equivalence of the placed netlist
===========================================

The first proof of the placed netlist against the RTL ran for 16 minutes and ended with no answer
(exit 2): the checker found no relation between the registers. The same job proved the synthesized
netlist in 20 s, and a register-by-register check of the synthesized against the placed netlist
left only the two lockup latches without a partner. A latch that only feeds a scan input, with
scan_en held at 0, still made the search of free registers fail.

The candidate is now a copy of the placed netlist without its scan path: scan_out is an inner wire,
every SI is tied low and the lockup latches, which then drive nothing, are taken out. With scan_en
held at 0 no scan input reaches a register, so the proof still covers every functional path. That
proof passed in 18 s, and again after placement repair (place-03) in 22 s::

  equivalence: 10310 scan inputs tied low, 2 lockup latches taken out
  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ..., assuming inputs held at
  constants: scan_en=0

Not covered: the scan path itself (chains, lockup latches, scan_en tree), which the scan shift
simulation has to show, and glitches and crossings, which ``control_rule: off`` leaves unchecked.

A later run ended NOT-EQUIVALENT (exit 1) because ``rtl/recon_writer.sv`` was edited between the
synthesis and the proof, so the reference was written from newer text than the netlist. Synthesis
now copies its sources into its build folder and the proof reads that copy; the next run passed.
