Release 1.1: random start bench and the kit's extra rules
==========================================================

Release 1.1's layout (final DEF SHA-256 ``97b7367e58f99845...``, GDS ``751214e1233951e8...``,
rebuilt in ``build/xc`` from commit ``ed06603``) got the checks that release 1.0 had run once by
hand and the kit's density rules, the RTL got a repeatable run from random start values, and one
scratch layout isolated what the data transition limit costs.

Random start bench
------------------

Review finding C6 was found by a scratch simulation from random register values: with the reset
low from time zero there is no reset edge, so a register behind a closed clock gate keeps its
random value. ``make random-start`` (``scripts/random_start_bench.py``) now compiles the RTL with
the kit's cell and RAM models and runs each of the bench's five runs from random register, latch
and memory values at seeds 1 to 4. Its bad case replaces the session unit with one whose control
gate has no opening in reset, the RTL of finding C6.

=====================================  ==============  ==============
Figure                                 RTL             Bad case
=====================================  ==============  ==============
Runs passed                            20 of 20        17 of 20
Failing runs                           none            workload, regroom and model at seed 1
Time, 4 threads                        about 2 min     about 2 min
=====================================  ==============  ==============

The bad case fails as C6 did, with egress bytes of all ones (``egress slot 0 frame 7 group 0: ff,
expected b0``). Run alone at seeds 0 to 16, its regroom run failed only at seed 1. A session shows
the fault only if its gate's latch and every term of its enable start at 0 while its state starts
armed (from reading the RTL), so the check is a sample and not a proof. The simulator's own two-state
mode from random values (one seed) passed the bad case too, so the check compiles the bench
instead.

``make signoff CHECK_THREADS=6 REF_THREADS=4`` then ran from a clean clone of commit ``9ee9fc1``,
which adds this check, with an empty home. It passed end to end in 49 minutes, random start bench
and its bad case included, with ``SIGNOFF PASS xc: 31 passed`` and the same final DEF as release
1.1.

Kit's extra DRC rules
---------------------

The extra rules ran on the GDS of release 1.1 with the configuration of run 019:

::

    signoff run signoff/xc-extra.toml -D layout=build/xc --only drc -j 4 --out build/signoff/extra-11

    PASS  drc          3 of 3 items passed, 2570 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

=====================================  ==========================================
Figure                                 Result
=====================================  ==========================================
Rules run                              862 (main, extra and well rules)
Markers                                0 in every report (front, back, wells, extra 0 to 5)
GDS against the database               0 missing shapes, 0 differing cells
Time                                   43 minutes at 4 cores
=====================================  ==========================================

The stricter copy of the kit's antenna deck from the sign-off closing notes (a diode is credited
only where it is joined below the metal being judged) ran on the same GDS in KLayout's batch mode.
It executed the rules Ant.a to Ant.i in 24 minutes and wrote a report with 0 items. The copy of
the deck was made in the build folder and is not kept in the project.

Density
-------

Sign-off does not check density. The kit's density deck ran on the same GDS
(``run_drc.py --density_only``, 8 minutes) and failed every minimum, since the block carries no
metal or Activ fill:

=========  ===========  =====  ==========================================
Layer      Whole block  Limit  Worst 800 um window (limit 25%)
=========  ===========  =====  ==========================================
Activ      33.3%        35%    --
Metal1     26.7%        35%    24.5%
Metal2     13.2%        35%    8.5%
Metal3     20.2%        35%    14.5%
Metal4     15.7%        35%    8.3%
Metal5     15.9%        35%    11.0%
TopMetal1  5.6%         25%    --
TopMetal2  0%           25%    --
=========  ===========  =====  ==========================================

The chip's fill must bring each layer to its limit over the block, as the integration notes now
say. Filling the block itself would change its layout, so it is left to a later release.

Data transition limit
---------------------

Release 1.1 holds data nets to 0.8 ns from global routing on (the specification's derivation of
the limit), and run 026 left open whether that limit is what grew the data buffers. A scratch copy
of the flow with the library's own limit of 2.507 ns in its place was run from release 1.1's
clock tree database (``6_cts``) to GDS, and judged with
``signoff run signoff/xc.toml --only slack,power,placement,electrical``:

=====================================  ==============  ==============
Figure                                 0.8 ns (1.1)    2.507 ns
=====================================  ==============  ==============
Buffers from repair on global routes   1,173           277
Data buffers and inverters (um2)       74,534          63,502
Setup after detailed routing, flow     +0.571          +0.167
Setup, sign-off (ns)                   +0.653          +0.124
Hold, sign-off (ns)                    +0.050          +0.054
Cell area (um2)                        756,276         743,610
Power (mW)                             25.81           25.40
=====================================  ==============  ==============

Slack, power, placement and the electrical limits passed on the scratch layout; its other checks
were not run. The limit accounts for about 11,000 um2 of data buffers and 0.4 mW, and buys about 0.5 ns of
setup at sign-off. Release 1.1 keeps it, since without it the crossbar's select paths come within
0.12 ns of the clock. The scratch layout is not part of any release.
