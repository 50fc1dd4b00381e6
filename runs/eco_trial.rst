ECO readiness trial
===================

The top (``tranent_vpu``) takes operations and data-in words at its west edge and drives the result stream at its east edge, with 380 ps of external delay on both.
The ECO tightens these two budgets to 470 ps and leaves the clock tree as it is.
The specification ("ECO readiness") asks the base layout to close the west input and east output paths with at least 120 ps of setup slack at SS, counted from the mean clock arrival.
That slack was measured on the routed top, and the slack with 470 ps applied as a trial.

Ports
-----

===== ============================================ ========= ==============
Group Ports                                        Direction Budget (ps)
                                                             base / ECO
===== ============================================ ========= ==============
west  ``op_valid``, ``op_data``, ``din_valid``,    input     380 / 470
      ``din_data``
east  ``res_valid``, ``res_data``                  output    380 / 470
===== ============================================ ========= ==============

The credit outputs (``op_credit``, ``din_credit``) are on the west edge but keep their output budget in the ECO, so they are not part of the trial.
The fault outputs leave on the north edge and are not ECO ports either.

The check
---------

``scripts/eco_trial.tcl`` runs in the router's timer.
It reads the final database of the top, the slow-corner Liberty of the kit, the SS views of both partitions, the functional SDC (``scan_en`` held at 0) and the SPEF that the final stage extracted.
For each group it finds the worst setup slack at the base budget, then sets 470 ps on the same ports against the same reference and finds it again.
It prints one line per group, for example::

    ECO west base_ps 258.4 trial_ps 168.4 margin_ps 120 PASS

A group fails when its base slack is below the margin (120 ps, or ``ECO_MARGIN_PS``), when its slack at 470 ps is negative, or when no timed path starts or ends at its ports.
The session then exits with 1 after the summary.
``make eco-trial`` runs it on ``build/tranent_vpu/final.odb`` and ``final.spef``, and ``make eco-trial-bad`` runs it with a margin of 2000 ps and passes only when both groups print their FAIL line.
Outputs go to ``build/eco_trial/``: ``summary.txt``, the session log, and the worst path of each group at each budget in full.

Clock reference
---------------

From the clock tree on, the top's clocks are propagated, and the tree builder drives the partitions' clock pins early by their own insertion delay.
The SDC sets the budgets of the core ports against the register whose clock arrival is nearest the mean arrival at the registers, with the sign-off command's SDC procedure ``at_mean_arrival``.
That register is picked when the SDC is read.

The final stage reads the SDC before the SPEF, so its register is picked from the tree without parasitics.
On route-t4 that register arrived 4 ps after the one nearest the mean once the SPEF was in (317.4 ps against 313.2 ps, late arrival), and the final stage's own timing would have given 254.1 ps (west) and 297.0 ps (east) instead of 258.4 and 293.8 ps.
The trial picks the register again after reading the SPEF and sets both budgets from it, so its figures count from the register nearest the mean with extracted parasitics.

The 5% derates apply to that register's clock path as to any other.
On route-t7 an input is launched at the register's late arrival (325.6 ps) and an output is captured at its early arrival (280.6 ps), each about 22 ps from the mean of 303.1 ps.
Part of that comes back on the east paths as reconvergence credit.
Against an ideal clock edge at the mean, the figures below are therefore conservative by about 20 ps.

Results
-------

The trial ran on eight routed tops.
Runs route-t2 and route-t4 have no port buffers at the top, route-t7 is the build of commit 51eaadc (sign-off run signoff-t4), route-t8 that of d73c847 (signoff-t5 and signoff-t6), route-t9 that of 491762e (signoff-t7) and route-t11 that of 214d7b4 (signoff-t8).

========== ======================================================= ========= ========= ========= ========= ======= =======
Run        Top                                                     West      West      East      East      Mean    Result
                                                                   base (ps) 470 (ps)  base (ps) 470 (ps)  (ps)
========== ======================================================= ========= ========= ========= ========= ======= =======
route-t2   no port buffers                                         214.3     124.3     273.6     183.6     302.5   pass
route-t4   no port buffers, memory clear in the sequencer          258.4     168.4     293.8     203.8     292.0   pass
route-t5   port buffers, but none on the result nets (dont_touch)  258.3     168.3     294.5     204.5     340.9   pass
route-t6   port buffers, result buffers west of the checker        280.2     190.2     104.7     14.7      337.8   fail
route-t7   port buffers in the column east of the checker          260.0     170.0     222.5     132.5     303.1   pass
route-t8   as route-t7, synchronizer pairs stitched in order         215.0     125.0     233.5     143.5     n/a     pass
route-t9   as route-t8, M7 straps at 5.4 um                         231.4     141.4     227.0     137.0     301.4   pass
route-t11  as route-t9, M6 pairs over the partitions' centre lines  229.0     139.0     232.8     142.8     302.2   pass
latency-t2 after the latency change, checker 57.024 um wide        194.6     104.6     187.9     97.9      n/a     pass
========== ======================================================= ========= ========= ========= ========= ======= =======

The trial slack is exactly 90 ps below the base in every group, as it must be for an external delay that adds straight to the path.
Run route-t6 is the reason for the column of rows east of the checker (specification, "Top"): with no free row there, the result buffers were placed in the channel west of the checker, and each result net ran over the checker to its buffer and back.
Each session takes 6 s and 0.58 GB.

With the margin at 2000 ps both groups fail and the session exits with 1, as ``eco-trial-bad`` requires::

    ECO west base_ps 260.0 trial_ps 170.0 margin_ps 2000 FAIL
    ECO east base_ps 222.5 trial_ps 132.5 margin_ps 2000 FAIL
    eco-trial-bad: failed as expected

On route-t7 the worst west path runs from ``op_valid`` to the enable of the sequencer's west clock gate, a clock gating check::

    380.0  705.6 ^ input external delay
      8.2  713.8 ^ op_valid (in)
     24.2  737.9 ^ hold7825/Y (BUFx2_ASAP7_75t_L)
     34.3  772.2 ^ rebuffer65/Y (BUFx4_ASAP7_75t_SL)
     47.7  819.9 ^ load_slew16112/Y (BUFx2_ASAP7_75t_SL)
      3.7  823.6 ^ u_sequencer.u_op_west_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
    -74.7 1083.6   library setup time
          260.0   slack (MET)

The worst east path leaves the checker on ``res_data[254]``, passes one repeater on the way to the column and the pin's own buffer::

    359.1  518.0 v u_checker/res_data[254] (vpu_checker)
     46.6  564.6 v wire19833/Y (BUFx8_ASAP7_75t_L)
     34.6  599.2 v output6290/Y (BUFx2_ASAP7_75t_L)
      0.7  600.0 v res_data[254] (out)

What was not checked
--------------------

* The figures come from the router's timer at SS only. Sign-off times the same ports at the base budget of 380 ps (run signoff-t4), not at 470 ps.
* The east figures rest on the checker's Liberty view, an abstract model of its routed layout, and are estimates.
* The move of the result pins 40 um south is not part of the trial. Only the budgets change.
* Hold was not timed again, because the ECO changes only the maximum delays.
* The earlier tops were run with ``LAYOUT_DIR`` and ``ECO_DIR`` pointing at their own builds.
* The figures of route-t2 to route-t8 come from builds that were replaced and are kept for comparison only. The paths shown are route-t7's.
