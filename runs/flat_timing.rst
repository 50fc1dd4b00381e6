Flat timing across the hierarchy
================================

Sign-off times the top with the partitions' Liberty views, so it sees neither the paths inside a partition as they start or end at the top, nor the top's clock tree against the partitions' own trees.
``make flat-timing`` times the whole hierarchy flat instead.
It reads each level's routed netlist (``layout/final.v``) and extracted parasitics (``parasitics/SS.spef``, ``FF.spef``) from that level's sign-off run under ``build/signoff``, links the top with the four slice copies and the checker below it, and reads each copy's SPEF under its instance name.
Both modes (``func`` and ``shift``) are timed at SS and at FF, one corner per session, with the level's own SDCs, clocks propagated and the SDCs' derates (5%, and 10% on the macros, which have a typical view only).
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
We compared it with OpenSTA (``sta``) on the slice alone and on a first flat top.

=============================== ================= ================== ========================
Case                            Sign-off          Place-and-route    OpenSTA
=============================== ================= ================== ========================
Slice, func SS setup (ps)       42.98             38.34              42.97
Slice, func SS hold (ps)        20.21             20.18              20.21
Slice, func FF setup / hold     198.68 / 4.85     198.98 / 4.88
Checker, func SS setup / hold   115.49 / 23.25    115.17 / 21.39
Checker, func FF setup / hold   213.36 / 5.80     213.11 / 5.75
Slice, one session              n/a               3 s, 0.3 GB        47 s, 0.66 GB
Top (placed), one session       n/a               18 s, 1.05 GB      crashed after 870 s, 3.8 GB
=============================== ================= ================== ========================

The place-and-route tool's timer is 4.6 ps pessimistic on the slice's worst setup path, which ends at a register bank macro's write data behind two slow nets, and within 2 ps of sign-off everywhere else.
OpenSTA matches sign-off on the slice, but it stopped with a segmentation fault while writing the path reports of the flat top, so it cannot serve as the default.
A margin of a few picoseconds over sign-off is therefore expected from this check, and a failure within 5 ps should be confirmed in ``sta`` on the same inputs (``FLAT_TIMER="sta -no_splash -exit"``).

Results
-------

Only the two partitions were routed and signed off in this round, so the check ran on each of them alone (``FLAT_LEVEL=vpu_slice`` and ``vpu_checker``, with ``--run LEVEL=build/signoff/LEVEL.full``).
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

The top has no clock tree and no routing yet.
To try the linking and the partition parasitics, we timed its placed netlist with the routed partitions below it and without parasitics of its own (``--netlist tranent_vpu=build/tranent_vpu/place.v --spef tranent_vpu=none``, which the script reports as a failure).
All 646,385 instances linked, and every net inside the five partition copies took its parasitics: the only unannotated drivers there were the same unloaded outputs as in the partitions alone.
The slack of that run (setup -471 ps, hold -986 ps at SS) comes from the unbuffered top clock net and means nothing yet.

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
In a separate trial a SPEF cut off after 20 MB stopped both sessions at the reader, and the check failed with their exit codes.

Not checked
-----------

* The top has not been timed flat with its own parasitics and clock tree. ``make flat-timing`` fails until ``build/signoff/tranent_vpu`` holds a sign-off run of the routed top.
* The partition results above come from sign-off runs kept as ``build/signoff/LEVEL.full``. The make target reads ``build/signoff/LEVEL``, which ``make signoff`` writes.
* Crosstalk is not timed, as in sign-off.
* A path that leaves a partition and comes back into the same level is counted as crossing only if its start and end differ. The partition ports are registered on both sides, so no such path exists in this design.
