Repair before legalization
==========================

The first placement of the full RTL repaired timing on the global placement and legalized
afterwards. Repair ended at +0.801 ns, but legalization moved a cell of one path far from the
wire that repair had sized it for, and the path to the interpreter state RAM missed by 0.681 ns.

::

    Startpoint: u_ptr_engine.issue_lane[0]$_DFFE_PP0P_
    Endpoint: u_ptr_engine.u_istate.u_macro
         1    0.155    2.112    2.284    6.409 v _34528_/Y (sg13g2_nand3_1)
                                        -0.681   slack (VIOLATED)

A nand3_1 was left driving 0.155 pF with a slew of 2.1 ns.

Fix
---

The placement stage now runs repair_design, legalizes, repairs timing on the legal places and
legalizes the few cells that repair adds.

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
Worst setup slack (ns)             -0.681       +0.825
Total negative slack (ns)          -0.681       0.000
Failing endpoints                  1            0
=================================  ===========  ===========

Slack is at the slow corner with ideal clocks, func constraints, 5% derates and 0.22 ns of
uncertainty. Hold was not judged at this stage.
