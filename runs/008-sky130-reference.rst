sky130 reference netlist
========================

The sky130 reference is synthesized from the same RTL with the wrappers of rtl/sky130/, against
sky130_fd_sc_hd at ss_100C_1v60 and constraints/sky130_func.sdc at 12.860 ns (77.76 MHz). The
RAM macro sky130_sram_1kbyte_1rw1r_32x256_8 has only a typical view (TT, 1.8 V, 25 C) in the
PDK, so every figure that involves its timing is an estimate.

==================================  ==============
Figure                              Value
==================================  ==============
Cells (14 RAM macros among them)    35,657
Registers                           5,659
Clock gates                         142
Standard-cell area (um2)            326,589
Area with the macros (um2)          2,996,565
Synthesis time                      16 s at 4 threads
==================================  ==============

Synthesis meets 12.860 ns by 0.07 ns on its layout estimate, which includes buffering. Without
any buffering the netlist misses by 1.63 ns (TNS -49.0 ns) on paths from the APB address register
in u_cdc_core to the session copies, through chains of fanout-8 inverters::

    Endpoint u_session[12].u_unit.u_copy_b.j1_group[0]$_DFFE_PP0P_/D, slack -1.6280
    Startpoint u_cdc_core.core_addr[6]$_DFFE_PP0P_/CLK, rising edge of clk

Testbench on the netlist
------------------------

The first run of the testbench on the netlist failed in its first frame. Verilator 5.046 builds
the kit's sequential primitives (the UDP tables behind every flip-flop of
sky130_fd_sc_hd) as transparent, so each register passed its input straight through::

    ERROR t=553.0 ns frame 0 group 702: egress valid 0, expected 1

Fix
---

The reference bench is built by the project's simulator in its Verilator-compatible mode, which
evaluates the tables. The command stands in tools/reference.mk. The same six runs also pass on
the RTL with the sky130 wrappers at the same period.

=====================================  ==============  ==============
Run (netlist, 12.860 ns)               Verilator       Fixed
=====================================  ==============  ==============
workload                               not run         pass (185 s)
regroom                                not run         pass (194 s)
commit_rules                           not run         pass (210 s)
justify_apb_reset                      not run         pass (206 s)
sessions                               not run         pass (190 s)
model                                  fail            pass (163 s)
=====================================  ==============  ==============

The runs go four at a time, so the whole bench takes 6.5 minutes. The workload run prints
``FIGURE bytes_per_valid_cycle 12``, regroom ``FIGURE sessions_per_commit 16``, and every run
``FIGURE latency_extra_cycles 5``.

Not checked
-----------

- Timing of the reference beyond the synthesis estimate. It is not placed.
- Setup and hold of the RAM macros at the slow corner, for which the PDK has no view.
