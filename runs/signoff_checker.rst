Checker sign-off pass
=====================

Run signoff-c3 is the full sign-off of ``vpu_checker`` on the routed database and GDS of run signoff-c2, after two changes that came from sign-off's own reports.

* The testbench no longer requires ``scan_out`` to stay low. The RTL drives it low, but the final netlist drives it from the last flop of each stitched chain, so every gate-level run of signoff-c1 and signoff-c2 stopped at cycle 16, and the workload behind power and IR drop with it.
* The power figure was missing from runs/signoff.csv, which failed the record check. A run with ``--only power --record`` wrote it (23.37 mW).

The pending rows for gate-level simulation, power and IR drop were then removed, and the run passed every check:

::

   PASS  slack        36 of 36 items passed, 633 s
   PASS  gatesim      24 of 24 items passed, 1730 s
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS vpu_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

============================== ============== ==============
Figure                         signoff-c2     signoff-c3
============================== ============== ==============
Setup slack, func, SS          +119.4 ps      +119.3 ps
Hold slack, func, FF           +5.8 ps        +5.8 ps
Setup slack, shift, SS         n/a            +6.74 ns
Clock latency (mean)           n/a            145.5 ps
Clock skew                     n/a            14.2 ps
Port-register skew             n/a            8.4 ps
Clock slew at TT               n/a            30.1 ps
Power                          not measured   23.37 mW
Static IR drop                 not measured   0.28% (limit 1%)
Utilization (placed)           56.1%          56.6%
Router and DRC violations      0 and 0        0 and 0
Lines and branches covered     100% and 100%  100% and 100%
Mutants (all, control)         90%, 95%       90%, 95%
Verdict                        FAIL           PASS
============================== ============== ==============

The run took 32 minutes at ``-j 4``.
Its notes say what rests on estimates: the scratchpad macros have typical timing views only (10% derate), their power is the specification's per-macro figure, the activity comes from a run without cell delays, and 8 of 8,143 compare points of the RTL check rest on 20,000 random cycles instead of a proof.
The chains were judged by the project's scan shift check, not by sign-off, which does not trace them.
