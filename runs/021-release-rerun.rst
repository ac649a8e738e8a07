Release run and clean build after the bench fix
===============================================

Run 020 stopped ``make signoff`` at the sky130 reference bench. The bench now starts each moved
APB transfer only once the previous transfer's handshake has ended, at any clk period, and the
specification states when the slave takes the address, data and direction (commit
``b4d923b``). The same sky130 netlist failed ``test=commit_rules`` before the change and passed
all five runs after it. The RTL, the flow and the layout did not change.

Release run
-----------

::

    signoff run signoff/xc.toml --release -j 6 --out build/signoff/xc-release2

    PASS  bench        9 of 9 items passed, 449 s
    PASS  lvs          11 of 11 items passed, 738 s
    PASS  drc          3 of 3 items passed, 1075 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1204 s
            note: survivor 18 (all): rtl/ihp/xc_clock_gate.sv:9: ... u_fill_gate.clk inverted at pin CLK of ...
            note: survivor 22 (all): rtl/xc_ptr_engine.sv:403: u_ptr_engine.g1_armed inverted
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       16 of 16 items passed, 441 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS xc: 31 passed; not applicable: frozen, rebuilt, levels

The run took 28 minutes at ``-j 6`` beside the clean-clone build, on the layout that the clean
clone built (its final DEF equals that of runs 018 and 020 byte for byte). Every figure equals
run 020's: setup +0.338 ns, hold +0.089 ns, 44.0 mW, 38,552 synthesized cells, die 2,255,418
um2. The pending list was empty, so nothing was open.

Clean-clone build
-----------------

``make signoff`` from a clean clone of ``8abe359`` (the bench fix and the emptied pending list) with an empty home and an empty build folder,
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
Time, end to end                31 minutes (``real 30m47s``), exit 0
==============================  ==============================================================

``make signoff`` therefore passes end to end on this commit. The sky130 run
``test=commit_rules`` took 138 s on the reference netlist and ended with ``BENCH PASS``.
