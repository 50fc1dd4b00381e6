The plan's own figures
======================

Some targets of the plan are not sign-off limits, and ``make plan-figures`` holds every level to them.
It reads the floorplan DEF of the layout flow, the routed DEF and ``report.json`` of the level's sign-off run, and for the top the flat timing of ``make flat-timing``.
A figure that the sign-off report already judges is printed from the report with its verdict, and is not measured again.
The bounds stand in one table at the head of ``scripts/plan_figures.py``.

============================== =============================================== ===================================== ==========================
Figure                         Bound                                           Source                                Judged by
============================== =============================================== ===================================== ==========================
Starting utilization           53% (slice), 52% (checker), within 0.5 points   floorplan DEF                         this check
Final utilization              printed against the starting target             routed DEF, and sign-off's figure     not judged
SLVT share of logic cells      at most 35%, each level and all levels together routed DEFs                           this check
Channels between partitions    at most 12 um                                   the top's routed DEF and block LEFs   this check
Port-register skew             5% of the period (47.1 ps at 943 ps)            sign-off report, ``port_skew`` items  sign-off
Insertion delay, partitions    at most 200 ps at SS                            sign-off report (mean clock arrival)  this check
Insertion delay, at the top    at most 200 ps at SS                            flat timing, behind each clock pin    this check
Port-register skew, flat top   5% of each clock's period                       flat timing, every clock register     this check
============================== =============================================== ===================================== ==========================

Utilization counts cells and macros over the core, without taps, fillers and decaps, as the layout check in CI does, so the starting and final figures compare directly.
Sign-off's own figure also counts the taps and is printed beside ours.
The SLVT share counts the logic cells of the routed DEF, the clock tree included and fillers left out.
At the top it is also given over all levels, with each slice counted once for each of its four copies.

At the top, sign-off counts only the top's own registers for its port skew, so the checker's result registers, which drive the east port, are never judged there.
The flat timing sees them, and the check takes the mean arrival over every register of the clock in the flat design.
The registers on port paths are those that the top's data ports reach, leaving out the clock, reset and scan ports.
A partition's insertion delay at the top is the mean arrival at its registers less the arrival at the first cell behind its clock pin.

Results
-------

Both partitions were run from their sign-off runs kept as ``build/signoff/LEVEL.full`` (``PLAN_LEVELS="vpu_slice vpu_checker"`` and ``--run``).
All 20 figures pass.

=============================== ================== ================== ===============================
Figure                          vpu_slice          vpu_checker        Bound
=============================== ================== ================== ===============================
Starting utilization            53.06%             52.05%             53% / 52%, within 0.5 points
Final utilization               58.88% (59.53%)    56.07% (56.64%)    not judged (sign-off's figure)
SLVT share                      8.8% (2,749)       1.7% (184)         at most 35%
Port-register skew, func SS     15.3 ps            9.4 ps             47.1 ps (sign-off: pass)
Port-register skew, func FF     8.2 ps             5.7 ps             47.1 ps (sign-off: pass)
Port registers                  533                1,187
Insertion delay at SS           176.8 ps           146.0 ps           at most 200 ps
=============================== ================== ================== ===============================

An earlier sign-off run of the slice, before its last layout change, gave 5.5% SLVT and 190.0 ps of insertion.
A later run, after a further change, gave 7.0% SLVT, 59.00% final utilization and 181.4 ps, and all ten figures of the slice still pass.
The tree and the repairs take the slice from 53.1% to 58.9% and the checker from 52.1% to 56.1%.

The checker's tree is 54 ps shorter than the budget and the slice's 23 ps.
If the top drives every clock pin 200 ps early, as the plan puts it, the checker's result registers arrive 54 ps ahead of the top's input registers, which is more than the 47.1 ps window.
The top's tree must therefore take each partition's own insertion delay from its Liberty view, and the flat figures below show that it did.

Top, run route-t1
~~~~~~~~~~~~~~~~~

The top has no sign-off run yet.
The check ran on the routed DEFs of run route-t1 and on the flat timing of that build (``LAYOUT_DIR``, ``--def`` and ``--flat``), so the figures that come from sign-off reports could not be read and failed, as they must.
The rest pass.

=============================================== ====================================== ==================
Figure                                          Value                                  Bound
=============================================== ====================================== ==================
Channels between the partitions                 10.80 um, all six                      at most 12 um
SLVT share, top's own cells                     9.1% (3,751 of 41,388)                 at most 35%
SLVT share, all levels                          8.4% (14,932 of 177,021)               at most 35%
Insertion delay behind the clock pin, SS        171.2 to 172.1 ps (slices), 140.8 ps   at most 200 ps
                                                (checker)
Port-register skew, flat, ``clk`` at SS         10.1 ps, 0 of 583 over                 47.1 ps
Port-register skew, flat, ``clk`` at FF         4.2 ps, 0 of 583 over                  47.1 ps
Port-register skew, flat, ``pclk`` at SS / FF   1.1 / 0.7 ps, 0 of 96 over             500 ps
Final utilization (partitions as macros)        87.06% (83.94% at the floorplan)       not judged
=============================================== ====================================== ==================

The 583 port registers on ``clk`` are the top's west input and credit registers and the checker's result and fault registers.
The worst of them is a west input register, 10.1 ps from the mean of 289.7 ps, so the top's tree has taken the partitions' own insertion delays from their views and not a fixed 200 ps.

Damaged copy
------------

``make plan-figures-bad`` runs a copy of the script with the SLVT bound set to 1% and passes only if that figure fails.
On the slice:

::

   FAIL vpu_slice: SLVT share of cells: 5.5% (1,698 of 31,086) (at most 1.0%)
   plan-figures-bad: failed as expected

On the sign-off runs of commit d73c847
--------------------------------------

With the top's sign-off run in place (signoff-t5, read from the snapshot ``build/signoff_snap``) and the flat timing of the same runs, all 51 figures pass:

::

   tranent_vpu  SLVT share of cells                         6.0% (2,899 of 48,238)    at most 35.0%
   tranent_vpu  port-register skew/func/SS/clk              11.6 ps, mean 313.0 ps    at most 47.1 ps
   tranent_vpu  insertion delay of u_slice_main0, func_SS    170.8 ps                  at most 200 ps
   tranent_vpu  insertion delay of u_checker, func_SS        141.5 ps                  at most 200 ps
   tranent_vpu  SLVT share, all levels                      4.8% (8,832 of 182,295)   at most 35.0%
   plan-figures: PASS (51 figures, 0 failed)

The partitions' own insertion delays at SS are 176.0 ps (slice) and 145.5 ps (checker), and every channel is 10.80 um.
``make plan-figures-bad`` failed on the top's SLVT share against a bound of 1%, as required.

On the sign-off runs of commit bc6cf3d (signoff-s10, signoff-c7, signoff-t8) and their flat timing, all 51 figures pass again: the slices' insertion in the top 170.8 to 173.3 ps and the checker's 141.5 ps (at most 200 ps), the port-register skew of ``clk`` 11.0 ps in sign-off and 19.6 ps flat (at most 47.1 ps), every channel 10.80 um, and an SLVT share of 4.8% (8,834 of 182,247 cells).

Not checked
-----------

* The top's strip has no starting utilization of its own in this check. Its figure over the whole core, with the partitions as macros, is printed without a bound (83.94%).
* Final utilization has no bound in the plan and is only printed.
* The insertion budget is judged as an upper bound. A tree much shorter than 200 ps shows up only in the top's flat port-register skew.

On the sign-off runs of commit ac9add1 (signoff-s12, signoff-c9, signoff-t10) and their flat timing, all 51 figures pass: starting utilization 52.70% (slice) and 52.41% (checker), insertion at SS 188.8 ps and 171.9 ps (at most 200 ps), flat port-register skew of ``clk`` 6.4 ps at SS and 7.8 ps at FF (at most 47.1 ps), every channel 10.80 um, and an SLVT share of 14.3% (23,985 of 167,313 cells, at most 35%).
On the layouts of dbc0e2f the check had failed the checker's starting utilization (53.28% against 52% plus or minus 0.5), which the outline of ac9add1 corrects.
