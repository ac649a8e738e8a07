Four-state run through two commits
==================================

The four-state run took no commit, so the page swap, the crossbar's data and the NDF insertion
were never run with unknown values about. It now drives ingress pointers and takes two commits
(``tests/xstate/xc_xstate_tb.sv``):

- Ingress slots 0 and 1 modulo 4 carry a fixed valid pointer in H1 and H2, slots 2 modulo 4
  carry AIS and slots 3 modulo 4 random H bytes, which keep them in LOP. POINTER reads of one
  slot of each kind confirm the three states.
- The first commit, at a timeout of 2 frames, moves slots across lanes and ports onto AIS
  sources, adds a multicast, unequipped codes 144, 200 and 254 and a move onto a LOP source. It
  is taken in the fourth walk as a partial commit (STATUS 0x703, 7 changed, 0 NDF), since its
  moves onto NORM sources are not yet three frames quiet, and swaps at egress frame 4.
- The second commit carries those moves again with a second multicast, a move from an AIS
  source to a NORM one and a disconnect. It is taken in the sixth walk (7 changed, 6 NDF) and
  swaps at egress frame 6, whose groups 270 and 271 must carry the NDF pointer on the six moved
  slots.
- Every egress byte after the first egress frame pulse must equal the ingress byte that the
  bench's copy of the active page selects, or 0xFF for codes 144 to 255.

The run fails unless exactly two commits and six NDF pointers are confirmed, so it cannot pass
without the swaps.

::

    make xstate-sim
    RTL: XSTATE PASS: 111997 clk and 41146 pclk checks, 67 APB transfers (4 with slave error),
    8 egress frame pulses, 2 commits taken, 6 NDF pointers sent, 762408 egress bytes checked,
    0 unknown outputs, 6 s

    make xstate-sim-netlist
    netlist: XSTATE PASS: (the same counts), 0 unknown outputs, 13 s
    netlist outputs equal the RTL's in every checked cycle

Both bad cases fail as before (``xstate-sim-bad`` at 587.8 ns on ``ln_e_tx_data``,
``xstate-sim-netlist-bad`` at 345.4 ns on the egress valid and frame). Two faults in scratch
copies of the map controller, run with ``--replace`` and not committed, passed the old run and
fail the new one:

============================================  ===============================================
Fault                                         First failing line of the new run
============================================  ===============================================
crossbar read address takes the page bit      ``XSTATE FAIL at 507930.5 ns: ln_e_tx_data
                                              xxxxxxxx`` (start of egress frame 4)
reset sweep stops after page 0                ``XSTATE FAIL at 507915.8 ns: egress frame 4
                                              group 0 slot 0 from 62: ff, d8 expected``
============================================  ===============================================

In the second fault the unknown standby entries make the generator's write-back mask unknown in
the RTL, and the walk then stays in its write-back step, so no page swaps and no unknown value
reaches a port. Only the data check finds it. Neither fault was run on a netlist.

The run now takes about 6 s on the RTL and 18 s with the netlist. It still has no timing, and it
does not cover the frame after the NDF frame, a justification, an equal-pointer move without NDF,
a session that becomes ready, or a reset during a commit. Its swap frames follow from the commit
rules, so a change to them needs new figures in the bench. Egress before the first egress frame
pulse after a reset is checked for unknown values only.

Release run and clean build on this commit
------------------------------------------

The release run and ``make signoff`` from a clean clone were repeated on commit ``7fb611a``,
side by side at ``-j 6`` and ``CHECK_THREADS=8``:

::

    signoff run signoff/xc.toml --release -j 6 --out build/signoff/xc-release4
    PASS  mutants      2 of 2 items passed, 1144 s
    PASS  faults       16 of 16 items passed, 480 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS xc: 31 passed; not applicable: frozen, rebuilt, levels

    make signoff (clean clone, empty home and build folder)
    SIGNOFF PASS xc: 31 passed; not applicable: frozen, rebuilt, levels
    netlist: XSTATE PASS: 111997 clk and 41146 pclk checks, ... 2 commits taken, 6 NDF pointers sent, ...
    REFERENCE BENCH PASS: 5 runs on build/ref/sky130/synth.v
    EQUIVALENCE PASS: build/ref/place.v
    real    30m23.735s

The release run took 27 minutes and gave the figures of run 023. The clean build's final DEF
equals run 018's byte for byte, every project script passed and failed on its bad case, and
``make signoff`` ended with exit 0 after 30 minutes.
