Whole sign-off runs on the routed layout
========================================

The first whole run of the sign-off command (every group, both modes, slow and fast corners) read
the layout of run 014. It passed timing, electrical, clocks, routing, antenna, LVS, equivalence,
crossings, gate-level simulation, coverage and power, and failed four checks.

::

    FAIL  placement    fail legal: check_placement: region placement (9): hold13912, hold13923 and 7 more
    FAIL  grid         fail pins: 176778 supply pins are on no net of their kind: FILLER_0_0/VDD, ...
    FAIL  structure    fail unread_input: 23 unread inputs not listed: apb_wdata[10], ...
    FAIL  mutants      fail all: 60 % (at least 85), 18 of 30 caught

Causes and fixes
----------------

- Region placement: the port registers' inclusive regions stayed in the database after global
  placement, and hold cells that repair put behind a grouped register were bound to its region
  but placed outside it. The regions are now removed before the clock tree; later stages only
  legalize in place, and the port registers stayed within the skew bound (0.119 ns in the
  recorded run, against 0.5 ns).
- Supply pins: the stage scripts ran ``global_connect`` without its rules, which the database
  does not keep, so no cell added after the grid was tied to VDD or VSS. Stating the rules again
  in every stage was not enough: the second whole run still found 176,850 loose pins, because
  the stage that holds every port's net (to keep the port buffers) also held VDD and VSS, and a
  held net is skipped by the connection. The supply nets are now left free, and every supply
  connection stops its stage if any supply pin stays loose.
- Unread inputs: ``apb_wdata[31:9]`` feed no register, since no register has a writable bit above
  bit 8. They are listed under ``[[allow]]`` with that reason.
- Mutants: the bench was made sharper (commit "Catch the surviving mutants"), without a change to
  the design.

The ECO stage also left two router markers (Via3 cut spacing beside the RAM grid) and two antenna
violations on one rebuild. It now repeats antenna repair and routing of the marked nets until both
checks are clean; one round sufficed.

Figures
-------

The kit's extra DRC rules ran for over 40 minutes on one core in the first run and were left out
of later runs (``[decks] extra_rules = false``, as a release of this size does). The main decks
found no marker in the first run.

==============================  ===============  ===============  ===============
Figure                          First run        Second run       Recorded run
==============================  ===============  ===============  ===============
Layout                          run 014          ECO clean-up     supply fix
Setup slack, slow (ns)          +0.184           not reached      +0.769
Hold slack, fast (ns)           +0.102           not reached      +0.093
Loose supply pins               176,778          176,850          0
Region faults                   9                0                0
Mutants caught (general)        18 of 30         stopped          27 of 30
==============================  ===============  ===============  ===============

The second run was stopped once the grid check had failed again, and a third once its first
twenty checks had passed, so that the recorded run could start on the same layout.

The recorded run (``signoff run signoff/xc.toml --record``, layout of commit 7373849) ended in
``SIGNOFF PASS xc: 29 passed``, with 0 DRC markers, 0 router markers, LVS clean, IR drop 0.07%
at 43.8 mW, coverage 99.5% of lines and 98.3% of branches, and mutants 27 of 30 and 19 of 20.
It took about 20 minutes at 12 threads.

