Release 1.0
===========

The release run applies the release bars to the final layout, and ``make signoff`` rebuilds
everything from a clean clone.

Release run
-----------

::

    signoff run signoff/xc.toml --release -j 6 --out build/signoff/xc-release

    PASS  drc          3 of 3 items passed, 1836 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1916 s
            note: survivor 18 (all): rtl/ihp/xc_clock_gate.sv:9: ... u_fill_gate.clk inverted at pin CLK of ...
            note: survivor 22 (all): rtl/xc_ptr_engine.sv:403: u_ptr_engine.g1_armed inverted
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       16 of 16 items passed, 1020 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS xc: 31 passed; not applicable: frozen, rebuilt, levels

Every figure of the recorded run (run 018) came out equal: setup +0.338 ns, hold +0.089 ns,
44.0 mW, 38,552 synthesized cells, die 2,255,418 um2. Nothing is open, and ``signoff/pending``
is empty.

At a release the main bench alone counts for mutants and coverage, so the fill clock gate's
inverted-clock mutant, which only the extra bench (``test=gates``) catches, survives there with
the generator's ``g1_armed``: 28 of 30 in the general draw and 20 of 20 in the control draw.
Coverage stays at 99.5% of lines and 98.3% of branches. The extra DRC rules are left out at a
release of this size; they ran once on the same layout in run 019.

Clean-clone build
-----------------

``make signoff`` ran from a clean clone of commit ``4b959a4`` with an empty home and an empty
build folder, at ``CHECK_THREADS=6``:

==============================  ==============================================================
Step                            Result
==============================  ==============================================================
Flow to GDS and views           rebuilt; flow figures equal to those of run 017's last layout
Sign-off run                    ``SIGNOFF PASS xc: 31 passed``, the record included
Project scripts                 scan shift, four-state RTL and netlist, target and views
                                checks pass, and each fails on its bad case
sky130 reference bench          4 of 5 runs pass; ``test=commit_rules`` fails
Cell table, equivalence         pass, run by hand in the same clone once make had stopped;
                                each bad case fails
Time to the failing step        61 minutes
==============================  ==============================================================

The sky130 netlist failed the two APB transfers of ``test=commit_rules`` that change address,
data and direction during their wait states:

::

    ERROR t=33503.3 ns frame 1 group 14: APB read 004: 00000000 slverr 0, expected 00000010 slverr 0 (mask ffffffff)
    ERROR t=33783.3 ns frame 1 group 15: APB read 00c: 00000007 slverr 0, expected 00000029 slverr 0 (mask ffffffff)

The slave takes the address, data and direction at an access-phase edge only once the previous
transfer's handshake with the core has ended. At the reference's 12.86 ns clock that handshake
takes longer in pclk cycles, the moved transfer started before it had ended, and the slave took
the values changed in the wait states, which an APB3 master keeps stable. The case in the bench
assumes a drained handshake, and the specification's sentence on when the values are taken left
that condition out. On IHP (7.35 ns) the case passes in every bench and gate-level run.
``make signoff`` therefore did not pass end to end on this commit.

The clone's final DEF equals the one of the recorded and release runs byte for byte. Its GDS
differs only in header bytes; KLayout's layout comparison found the same cells and shapes.
