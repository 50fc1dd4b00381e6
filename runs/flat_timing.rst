Flat timing across the hierarchy
================================

Sign-off times the top with the partitions' Liberty views, so it sees neither the paths inside a partition as they start or end at the top, nor the top's clock tree against the partitions' own trees.
``make flat-timing`` times the whole hierarchy flat instead.
It reads each level's routed netlist (``layout/final.v``) and extracted parasitics (``parasitics/SS.spef``, ``FF.spef``) from that level's sign-off run under ``build/signoff``, links the top with the four slice copies and the checker below it, and reads each copy's SPEF under its instance name.
Both modes (``func`` and ``shift``) are timed at SS and at FF, one corner per session, with the level's own SDCs, clocks propagated and the SDCs' derates (5%, and 10% on the macros, which have a typical view only).
While the SDC is read, the register query leaves out the registers inside the partition copies, so that the level's port budgets count from the mean arrival at its own registers, as in its sign-off.
The Liberty files are the kit's LVT, SLVT and RVT libraries at the corner, followed by the macros' views.

The script (``scripts/flat_timing.tcl``) uses only OpenSTA commands, and ``scripts/flat_timing.py`` runs one session of it for each mode and corner and reads the reports.
A run fails on any of the following:

* negative setup or hold slack in any session,
* a failing path whose start and end lie in different levels (the top, or one partition copy),
* a driver with loads but no parasitics, which is what a SPEF read under the wrong instance name leaves,
* a missing netlist, SPEF, SDC or Liberty file, a session that stops, or a report line that cannot be read.

Besides the slack table, each run prints the worst paths, the worst path through the signal pins of each partition copy (failing or not), and the clock arrival at the registers of every level.
The registers' arrivals and the loads of each partition clock pin are written to ``registers.tsv`` and ``clock_pins.tsv``, from which ``make plan-figures`` takes the top's clock figures.
``FLAT_LEVEL`` selects another level, and ``FLAT_ARGS`` passes further options, such as ``--run LEVEL=DIR`` for a sign-off run kept under another name.

Timer
-----

The sessions run in the place-and-route tool's timer (``FLAT_TIMER``, by default the tool of ``tools/tools.mk``).
It was compared with OpenSTA (``sta``) on the slice alone, and on the placed top with the routed partitions below it and no parasitics of its own.

=============================== ================= ================== ========================
Case                            Sign-off          Place-and-route    OpenSTA
=============================== ================= ================== ========================
Slice, func SS setup (ps)       42.98             38.34              42.97
Slice, func SS hold (ps)        20.21             20.18              20.21
Slice, func FF setup / hold     198.68 / 4.85     198.98 / 4.88
Checker, func SS setup / hold   115.49 / 23.25    115.17 / 21.39
Checker, func FF setup / hold   213.36 / 5.80     213.11 / 5.75
Slice, one session              n/a               3 s, 0.3 GB        47 s, 0.66 GB
Placed top, one session         n/a               18 s, 1.05 GB      crashed after 870 s, 3.8 GB
=============================== ================= ================== ========================

The place-and-route tool's timer is 4.6 ps pessimistic on the slice's worst setup path, which ends at a register bank macro's write data behind two slow nets, and within 2 ps of sign-off everywhere else.
OpenSTA matches sign-off on the slice, but it stopped with a segmentation fault while writing the path reports of the placed top, so it cannot serve as the default.
A margin of a few picoseconds over sign-off is therefore expected from this check, and a failure within 5 ps should be confirmed in ``sta`` on the same inputs (``FLAT_TIMER="sta -no_splash -exit"``).

Results
-------

Partitions
~~~~~~~~~~

Each partition was first timed alone from its sign-off run, kept as ``build/signoff/LEVEL.full`` (``FLAT_LEVEL=LEVEL`` and ``--run LEVEL=build/signoff/LEVEL.full``).
Both pass, with no failing endpoint and no loaded driver left without parasitics.

=========== ===== ====== ========== ========= ========================
Level       Mode  Corner Setup (ps) Hold (ps) Mean clock arrival (ps)
=========== ===== ====== ========== ========= ========================
vpu_slice   func  SS     38.34      20.18     176.8
vpu_slice   func  FF     198.98     4.88      114.7
vpu_slice   shift SS     6687.48    20.18
vpu_slice   shift FF     6821.98    4.88
vpu_checker func  SS     115.17     21.39     145.9
vpu_checker func  FF     213.11     5.75      95.4
vpu_checker shift SS     6738.17    21.39
vpu_checker shift FF     6836.11    5.75
=========== ===== ====== ========== ========= ========================

The four sessions of a partition take 11 s together.
In each, 675 drivers (slice) and 809 (checker) carry no parasitics, and none of them has a load: they are unused carry outputs of full adders and unused macro outputs.
A rebuild of the slice from a clean copy of the sources gave the same figures to the last digit.
A later sign-off run of the slice, after a further layout change, gives 27.58 ps of setup and 18.60 ps of hold at SS, and 3.78 ps of hold at FF, and still passes.

Top, run route-t1
~~~~~~~~~~~~~~~~~

The top has not been signed off yet, so its first flat run took the routed netlists and the router's parasitics (``final.v`` and ``final.spef`` of the layout flow) of run route-t1, for all three levels, through ``--netlist`` and ``--spef``.
Its partitions have the same cell counts, utilization and SLVT share as the layouts above.
All 1,032,177 instances (fillers included) linked, and none of the 3,039 drivers without parasitics has a load.
The four sessions took 103 s.

===== ====== ========== ========= ================= =====================================
Mode  Corner Setup (ps) Hold (ps) Failing endpoints Failing paths across a boundary
===== ====== ========== ========= ================= =====================================
func  SS     29.50      17.12     0                 0
func  FF     296.06     2.33      0                 0
shift SS     426.28     17.12     0                 0
shift FF     661.11     2.33      0                 0
===== ====== ========== ========= ================= =====================================

The worst setup path lies inside every slice copy, from the commit buffer's retire pointer to a bank macro's write data, at 29.5 ps.
That is 8.8 ps less than the slice timed alone in the same timer.
In the flat run the slice's tree is driven by the top's tree and not by an ideal edge at its pin, and both its launch and capture branches change; the difference has not been split further.
The worst hold path lies in the top's sequencer and ends at the scan input of a replay ring entry.

=============== =========================== ============================ ==============================
Copy            Worst setup across, SS (ps) Worst hold across, FF (ps)   Mean arrival, SS / FF (ps)
=============== =========================== ============================ ==============================
u_slice_main0   110.73                      49.59                        294.3 / 192.5
u_slice_main1   167.92                      18.90                        284.8 / 187.0
u_slice_shadow0 96.87                       46.79                        292.7 / 192.4
u_slice_shadow1 233.46                      12.35                        286.9 / 181.9
u_checker       117.80                      19.85                        288.5 / 185.5
top (own)                                                                290.1 / 189.0
=============== =========================== ============================ ==============================

The top's tree balances well against the partitions: the mean arrivals of all six groups lie within 9.5 ps of each other at SS.

Damaged copy
------------

``make flat-timing-bad`` copies the level's SDCs, cuts the core clock from 943 ps to 660 ps (30%) in the copy, and times ``func`` at SS.
It passes only if that session reports negative setup slack.
On the slice:

::

   func   SS        31094    -263.07 -202482.63     1706      19.20       0.00        0                0
   FAIL func SS: setup slack -263.07 ps, 1706 failing endpoints
   flat-timing-bad: failed as expected

The setup slack moved by exactly the 283 ps taken from the period.
On the top of run route-t1 the same copy gave:

::

   func   SS      1032177    -253.50 -741380.22     5738      17.12       0.00        0              139
   FAIL func SS: setup slack -253.50 ps, 5738 failing endpoints
   FAIL func SS: 139 failing paths cross a partition boundary, worst -186.13 ps from u_slice_shadow0/decode_din[82]$_DFF_P_/QN to scan_out[28]
   flat-timing-bad: failed as expected

In a separate trial a SPEF cut off after 20 MB stopped both sessions at the reader, and the check failed with their exit codes.

Within make signoff
-------------------

``make signoff`` runs this check after the three sign-off runs.
In its first run, from a clean copy of the sources, the top had no clock tree stage yet, so its layout and sign-off were not built and the check failed on the missing inputs:

::

   FAIL tranent_vpu: build/signoff/tranent_vpu/layout/final.v is missing
   flat-timing: FAIL (inputs missing)

On the sign-off runs of commit d73c847
--------------------------------------

With every level signed off on one commit (signoff-s8, signoff-c5 and signoff-t5), the check read sign-off's own routed netlists and extracted parasitics of all three levels, a copy of those run folders taken before the top's recording run (``SIGNOFF_DIR=build/signoff_snap``):

::

   mode   corner    cells  setup WNS        TNS  failing   hold WNS        TNS  failing  across, failing
   func   SS       182335      27.47       0.00        0      15.60       0.00        0                0
   func   FF       182335     284.68       0.00        0       1.88       0.00        0                0
   shift  SS       182335     554.23       0.00        0      15.60       0.00        0                0
   shift  FF       182335     734.32       0.00        0       1.88       0.00        0                0
   flat-timing: PASS (4 sessions of tranent_vpu)

The worst setup path lies inside each slice (the accumulate select into the lane result, +27.47 ps at SS), as in the slice's own sign-off (+29.4 ps).
The worst hold path at FF has 1.88 ps; at SS it runs from ``din_valid`` into the data-in credit's west register.
The partitions' insertion delays in the top, taken from the flat clock arrivals, are 170.8 to 173.3 ps for the slices and 141.5 ps for the checker, and no path that crosses a partition boundary fails.
``make flat-timing-bad`` on the same inputs failed as required:

::

   FAIL func SS: setup slack -255.53 ps, 5836 failing endpoints
   flat-timing-bad: failed as expected

On run signoff-t7 (commit 491762e, the top's M7 straps at 5.4 um) the check passes again:

::

   func   SS       182673      27.47       0.00        0      14.45       0.00        0                0
   func   FF       182673     286.38       0.00        0       1.40       0.00        0                0
   shift  SS       182673     555.27       0.00        0      14.45       0.00        0                0
   shift  FF       182673     734.77       0.00        0       1.40       0.00        0                0
   flat-timing: PASS (4 sessions of tranent_vpu)

``make plan-figures`` on the same run passes all 51 figures.

On the sign-off runs of commit bc6cf3d (signoff-s10, signoff-c7 and signoff-t8, the top's M6 pairs over the partitions' centre lines) the check passes again. The worst hold at FF, +3.18 ps, is the input ``din_valid`` to its west register in the sequencer, where sign-off gives +10.1 ps on the same path:

::

   func   SS       182287      27.47       0.00        0      16.98       0.00        0                0
   func   FF       182287     290.50       0.00        0       3.18       0.00        0                0
   shift  SS       182287     556.00       0.00        0      16.98       0.00        0                0
   shift  FF       182287     735.25       0.00        0       3.18       0.00        0                0
   flat-timing: PASS (4 sessions of tranent_vpu)

``make plan-figures`` on the same runs passes all 51 figures (slice insertion 170.8 to 173.3 ps, checker 141.5 ps, flat port-register skew 19.6 ps at SS, SLVT share 4.8%).

The flat figure on ``din_valid`` was wrong.
The top's SDC places its port budgets at the register nearest the mean clock arrival, and flat, that mean took in the 25,240 registers of the partition copies as well as the top's 9,812.
At FF it fell from 199.4 ps (the top's own registers, as sign-off has it) to 193.1 ps, and the reference register came from inside ``u_slice_shadow0``, behind a slice clock gate, so every west input was timed 6.3 ps early and on a reference branch that shares only the first two buffers with the sequencer.
The script now hides the partitions' registers from the SDC while it is read, and on the same inputs the check gives:

::

   func   SS       182287      27.47       0.00        0      17.85       0.00        0                0
   func   FF       182287     287.54       0.00        0       5.73       0.00        0                0
   shift  SS       182287     556.00       0.00        0      17.85       0.00        0                0
   shift  FF       182287     735.25       0.00        0       5.73       0.00        0                0
   flat-timing: PASS (4 sessions of tranent_vpu)

``din_valid`` to its west register now has +10.01 ps (sign-off +10.14 ps), and the worst hold at FF is a scan shift path inside each slice copy at +5.73 ps, the slice's own sign-off figure.
The setup figure at FF moved with the reference (287.54 against 290.50 ps), and at SS only hold moved (+17.85 ps, now on a scan shift path from a replay ring entry into the data-in FIFO).

Not checked
-----------

* The figures of the first table come from the snapshot of run signoff-t5. The recording run signoff-t6 built nothing, so its netlists and parasitics are the same files.
* Crosstalk is not timed, as in sign-off.
* A path that leaves a partition and comes back into the same level is counted as crossing only if its start and end differ. The partition ports are registered on both sides, so no such path exists in this design.

On the sign-off runs of commit ac9add1
--------------------------------------

After the latency change and the chains kept to their clock gates, ``make flat-timing`` on the runs signoff-s12, signoff-c9 and signoff-t10 passes:

::

   mode   corner    cells  setup WNS        TNS  failing   hold WNS        TNS  failing  across, failing
   func   SS       167353      36.35       0.00        0      25.02       0.00        0                0
   func   FF       167353     268.54       0.00        0       6.42       0.00        0                0
   shift  SS       167353     289.09       0.00        0      25.02       0.00        0                0
   shift  FF       167353     590.69       0.00        0       6.42       0.00        0                0
   flat-timing: PASS (4 sessions of tranent_vpu)

The chip holds 167,353 cells (182,287 before). Flat setup at SS is +36.35 ps, the slice's own figure, and hold at FF +6.42 ps, within 0.1 ps of the top's sign-off figure.
The paths across each partition boundary, the shadow records into the checker's compare among them, all pass.
