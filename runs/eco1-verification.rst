eco1-verification: the origin field on the patched copy
=======================================================

Release 1.1 returns the origin of the block winner in bits 8:0 of result beat 0 (*ibc_search
interface*, section Results). The reference model now gives the field in every result, and the cases
are written again from it. The eco1 build copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/eco1/src``, applies ``eco/eco1/*.patch`` there with ``patch -p1``, and then runs
``python3 model/make_cases.py`` in the copy. That command rewrites every case in about 6 s, and two
runs of it gave identical files. Compared file by file with the cases of release 1.0, only
``expected.hex`` changed, and there only bits 8:0 of beat 0, in 1,336 of the 1,718 results. The other
382 blocks are won by the left neighbor without refinement, whose origin is 0, as before. No case
file is in the patches, because the build writes them all.

The testbench compares whole East beats, so every run that checks results checks the origin. It reads
the cases from the ``tests/cases`` folder beside its own ``tb/``, so the copy's testbench reads the
copy's cases although sign-off starts every run from the project root. A new case, ``origin`` (48
blocks of one CTU by 6 block rows), runs in the ``edges`` run after that run's own case, from a core
reset and with the whole configuration written first. The run count stays at 12. Each class of origin
wins in at least one block, as the case's generated ``README.txt`` lists and the model's self-check
confirms from the trace:

===============================  ============================
Class                            Blocks
===============================  ============================
No list entry (origin 9'h1FF)    0 to 3, 8 to 11
Left neighbor                    6, 7, 41
Above neighbor                   12, 13
Above-right neighbor             14
Above-left neighbor              15
History entry 0                  17
History entry 12                 32
Default 0                        4, 19
Default 1                        5
Diagonal point at d = 1          16, 22, 33 to 39, 45
Diagonal point at d = 3          27, 42
Tie in cost16, the earlier wins  12 (above against default 1)
===============================  ============================

Bench
-----

The copies were built as ``make eco1-src`` builds ``build/eco1/src``, followed by the case command,
in ``build/eco1_verif/src`` (all three patches) and in ``build/eco1_r10/src`` (the model and
testbench patches on the RTL of release 1.0). Each was run with the ECO's sign-off configuration,
its design file's paths moved to that copy::

  signoff run <eco1 configuration> --only design,bench -j 6 --out build/signoff/eco1_bench_verif
  signoff run <eco1 configuration> --only design,bench -j 6 --out build/signoff/eco1_bench_r10

On the RTL of release 1.0 every run fails, in its first block, which has an empty list. Later lines
show the field of searched blocks::

  fail run/test=workload: BENCH FAIL, after: ERROR at 287.5 ns: block 0 (bx 0 by 0 tag 1 new_picture)
    beat 0: origin got 0 expected 511;
  ERROR at 3047.5 ns: block 10 (bx 2 by 1 tag 115) beat 0: origin got 0 expected 16;
    got      732018019fc20000: tag 115 no_vector 0 map_count 64 list_length 3 cost16 103 vector (-31,0) origin 000
    expected 732018019fc20010: tag 115 no_vector 0 map_count 64 list_length 3 cost16 103 vector (-31,0) origin 010

Run alone on that RTL (``+test=edges +case=origin``), the ``origin`` case fails in the same way at
blocks 0 to 5 and 8 to 11 before the run stops at 10 errors.

============================  ===================  ===================
Figure                        RTL of release 1.0   RTL of release 1.1
============================  ===================  ===================
Runs passed                   0 of 12              12 of 12
East beats checked, edges     28 (10 errors)       1,104 (two cases)
block_cycles                  not measured         83
Latency, refine and winner    not measured         13 and 6
Simulation, 12 runs           not measured         6.98 s
============================  ===================  ===================

Coverage and mutants
--------------------

::

  signoff run <eco1 configuration> --only coverage,mutants -j 6 --out build/signoff/eco1_mut

Lines 1,378 of 1,378 and branches 498 of 498 were covered. The draw caught 29 of 30 mutants over all
modules (one more proved equivalent) and 18 of 20 in control logic. Its survivors are mutants 17, 92
and 102 of *Verification: mutants, coverage and throughput*, which no legal input tells from the
design. It drew no mutant in the new logic (the position registers, ``block_origin``, ``origin``,
``result_summary[8:0]`` and beat 0 bits 8:0 of the result queue). Draws with seeds 2, 3 and 4
(``build/signoff/eco1_mut_seed2`` to ``seed4``, on the same RTL, testbench and cases) passed their
bars with 26, 28 and 28 of 30 and 17, 16 and 18 of 20. Two of their mutants fell in the new logic,
a bit of ``load_position`` in each of seeds 2 and 4, and both were caught.

Because the draws hardly reach the new logic, 32 mutants were planted by hand in copies of the patched
RTL, each a bit of one of those registers stuck or inverted, or a changed condition, plus a block
comparison that takes ties. All 12 runs were run on each. 31 were caught, every one by the
``workload`` run, and the ``origin`` case alone catches the same 31 (the tie at its block 12). The
one left holds bit 2 of ``chosen_position`` at 0 where the first refinement point is loaded, and it
cannot show. The first point that passes the rules is always a cross point (places 0 to 3). A search
over every block position of pictures one to three CTUs wide, under lags 1 to 11 and the CTU
schedule, found 29 valid V0 at which all four cross points fail, and no diagonal point passes at any
of them. A draw on that bit would survive.

Cases from the review
---------------------

The review of the ECO plan (*ibc_search design review*, E2 and E3) asked for blocks that would catch
designs numbering only the candidates that exist, numbering only the points that pass, clearing bits
8:4 when a point wins, or setting bit 3 when every point fails, and for expected origins that do not
come from the model alone. The ``origin`` case grew to 64 blocks (one CTU by 8 block rows). Blocks 48
to 59 are built from their expected origin: the block's content is copied from the list entry, or from
its refinement point, that must win. Every directed block's expected origin is typed into the
generator from the interface's origin table, with a line of reason each, and a model test
(``test_origin_case_directed_blocks``) holds the model's result to those literals. The case's README lists
them:

=========  ======  ===================================================================
Block      Origin  Class
=========  ======  ===================================================================
48         010     above neighbor unrefined in the first column, no left neighbor
49         01b     point 3 around the above neighbor
50         07f     point 7 at d = 1 around history entry 3
51         03d     point 5 at d = 3 around the above-left neighbor
52         02e     point 6 at d = 3 around the above-right neighbor
53         05f     point 7 at d = 3 around history entry 1
54         028     point 0 around the above-right neighbor
55         03a     point 2 around the above-left neighbor
56         149     point 1 around default 0, point 0 leaving the area
57         009     point 1 around the left neighbor, point 0 leaving the area
58         08d     point 5 at d = 1 around history entry 4
59         03e     point 6 at d = 1 around the above-left neighbor
4          140     default 0 unrefined, every point failing
=========  ======  ===================================================================

Every place 0 to 7 now wins, the diagonals at d = 1 and at d = 3. The model's 28 tests pass. With the
new case, all 12 runs passed on the patched RTL (``build/signoff/eco1_cases_c``, block_cycles 83,
latencies 13 and 6) and all 12 failed on release 1.0's RTL (``build/signoff/eco1_cases_c_r10``), the
``edges`` run with::

  ERROR at 287.5 ns: block 0 (bx 0 by 0 tag 2 new_picture) beat 0: origin got 0 expected 511;
  ERROR at 2177.5 ns: block 9 (bx 1 by 1 tag 79) beat 0: origin got 0 expected 10;

Mutants on that copy caught 29 of 30 and 18 of 20 (``build/signoff/eco1_cases_mut``), and 26 of 30
and 17 of 20 with seed 2 (``build/signoff/eco1_cases_mut_seed2``). A diagonal point that wins with
every cross point failing was searched for again and not found, so the survivor on bit 2 of
``chosen_position`` at the first-point load stands as above.

Not run
-------

The command above with ``signoff/ibc_search_eco1.toml`` itself, on ``build/eco1/src``, was not run,
because ``make eco1-src`` does not yet run the case command. Until it does, that copy holds the cases
of release 1.0 and every run fails on bits 8:0. The gate-level simulation of the ECO's netlist and the
four-state runs were not run. The new seeds' survivors outside the new logic (for example
``history_shift`` with ``!history_match[earlier]`` stuck at 1, and ``decision_valid`` stuck at 0 in
``state == STATE_WINNER && decision_valid``) have no new test yet.
