Second mutant draw
==================

The sign-off mutant check draws its mutants from a fixed seed. A second draw (``--seed 2``) on
the frozen RTL left three survivors that no bench run caught (28 of 30 in all modules, 19 of 20
in control logic):

- bit 12 of the interpreter's decode register (``d_state`` in ``xc_ptr_interp``) forced to 1 in
  its flush branch;
- session 10's ``copy_a`` bit 4 inverted in the range compare ``copy_a < SLOTS``;
- the pointer engine's abort stuck at "not idle", which only an early ``sys_frame`` can show.

No bench run had armed a session with a copy between 128 and 143, where the compare turns on
bit 4, and no run had sent an early ``sys_frame``. ``test=commit_rules`` now ends with two new
cases. Every session is armed three times, with both copies between 128 and 143, then copy A
between 144 and 159, then copy B there, and the session register is read back each time. Then
two frames carry an early ``sys_frame`` in group 272: one at t = 3, which stops the walk, and
one at t = 1 in the clock right after t = 0, which leaves the walk running into the new frame.
Each frame carries a pointer increment on its own source, and the POINTER reads show which
walks ran. The bench model skips the walk of a frame that is cut short, and accepts on each
egress lane any byte that the lane's slots select from the held group in the 12 egress cycles
after the cut. The specification and the interface note now state both behaviours.

The ``d_state`` mutant reaches no output. The flush clears ``d_valid`` in the same branch, the
first advance of a walk passes the forced value on with ``out_valid`` low, and the next advance
replaces it. The analysis stands in the review table after R13, beside that of ``g1_armed``.

The abort case was also run once on a copy of the RTL with the abort taken out, in a scratch
folder outside the repository; the t = 3 check failed there, as it must.

::

    signoff run signoff/xc.toml --only mutants --seed 2 -j 2 --out build/signoff/final_seed2
    PASS  mutants      2 of 2 items passed, 660 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 0 (all): rtl/xc_ptr_interp.sv:94: bit 12 of the value after 'd_valid <= 1'b0;' stuck at 1, ...
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

    signoff run signoff/xc.toml --only bench,mutants,coverage -j 2 --out build/signoff/final
    PASS  bench        9 of 9 items passed, 395 s
    PASS  coverage     3 of 3 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 847 s
            note: survivor 22 (all): rtl/xc_ptr_engine.sv:403: u_ptr_engine.g1_armed inverted

===============================  ====================  ====================
Figure                           Before                After
===============================  ====================  ====================
Seed 2, all modules              28 of 30              29 of 30
Seed 2, control logic            19 of 20              20 of 20
Seed 2 survivors                 3                     1 (``d_state``)
Default draw, all modules        29 of 30              29 of 30
Default draw, main bench alone   28 of 30              28 of 30
Line and branch coverage         99.5%, 98.3%          99.7%, 98.7%
Five bench runs together         22.8 s                20.5 s
===============================  ====================  ====================

The bench runs' time changed within the noise of a loaded machine; ``test=commit_rules`` grew
from about 3.9 s to 5.4 s. Early ``sys_frame`` cases run only at t = 1 and t = 3 of group 272. A
cut later in the walk, which would leave some slots updated, and a cut during the generator's
walk are not run, since the bench model does not express a partial walk. After a group cut
short, the block sends slot 1's byte twice on each lane, which the interface note allows by
leaving the order open.
