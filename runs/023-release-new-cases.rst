Release run and clean build with the new bench cases
====================================================

The cases of run 022 changed the bench and two documents after run 021, so the release run and
the clean-clone build were repeated on commit ``15c534b``. The RTL, the flow and the layout did
not change.

Release run
-----------

::

    signoff run signoff/xc.toml --release -j 6 --out build/signoff/xc-release3

    PASS  bench        9 of 9 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 462 s
    PASS  drc          3 of 3 items passed, 907 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      10 of 10 items passed, 992 s
    PASS  mutants      2 of 2 items passed, 1103 s
            note: survivor 18 (all): rtl/ihp/xc_clock_gate.sv:9: ... u_fill_gate.clk inverted at pin CLK of ...
            note: survivor 22 (all): rtl/xc_ptr_engine.sv:403: u_ptr_engine.g1_armed inverted
    PASS  faults       16 of 16 items passed, 449 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS xc: 31 passed; not applicable: frozen, rebuilt, levels

The run took 26 minutes at ``-j 6`` beside the clean-clone build. The layout figures equal those
of runs 018 to 021: setup +0.338 ns, hold +0.089 ns, 44.0 mW, 38,552 synthesized cells, die
2,255,418 um2. The bench figures are unchanged, since the workload run did not change. Coverage
by the main bench rose to 99.7% of lines (1,141 of 1,144) and 98.7% of branches (465 of 471).
Mutants by the main bench stay at 28 of 30 and 20 of 20, with the two survivors of runs 020 and
021. The pending list was empty, so nothing was open.

Clean-clone build
-----------------

``make signoff`` from a clean clone of ``15c534b`` with an empty home and an empty build folder,
at ``CHECK_THREADS=8`` and ``REF_THREADS=4``:

==============================  ==============================================================
Step                            Result
==============================  ==============================================================
Flow to GDS and views           rebuilt; final DEF equal to run 018's byte for byte
Sign-off run                    ``SIGNOFF PASS xc: 31 passed``, the record included
Project scripts                 scan shift, four-state RTL and netlist, target and views
                                checks pass, and each fails on its bad case
sky130 reference bench          ``REFERENCE BENCH PASS: 5 runs on build/ref/sky130/synth.v``
Cell table, equivalence         pass (synthesized and placed netlists, unknown values free);
                                each bad case fails
Time, end to end                28 minutes (``real 27m30s``), exit 0
==============================  ==============================================================

On the sky130 netlist, ``test=commit_rules`` with the new cases took 111 s and ended with
``BENCH PASS``. The early ``sys_frame`` and range cases of run 022 thus pass on the RTL, on the
IHP netlists (``gatesim``) and on the sky130 reference netlist.
