Releases
========

Release 1.2
-----------

**Release 1.2 is commit a3b5f16.** It holds the RTL with the core-reset fixes (run record "Core reset fixes"), frozen at b3d3b4d, at both speed grades.
Runs release-4 and release-4g started at 05:21 UTC on 2026-12-22 from two clean clones of a3b5f16, each beside the lock and with an empty build folder, side by side with ``SIGNOFF_JOBS=7`` and ``SIGNOFF_FLAGS=--release``: ``make signoff`` ended after 8,096 s and ``make signoff-1150`` after 8,164 s, each with 0 of 20 steps failed.
Every sign-off compared the lock and held its figures to runs/signoff.csv (the ``record`` check passed):

::

   signoff-vpu_slice      pass  SIGNOFF PASS vpu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   signoff-vpu_checker    pass  SIGNOFF PASS vpu_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goal
   signoff-tranent_vpu    pass  SIGNOFF PASS tranent_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-tranent_vpu_eco pass  SIGNOFF PASS tranent_vpu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-vpu_slice      pass  SIGNOFF PASS vpu_slice_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, g
   signoff-vpu_checker    pass  SIGNOFF PASS vpu_checker_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   signoff-tranent_vpu    pass  SIGNOFF PASS tranent_vpu_1150: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff-tranent_vpu_eco pass  SIGNOFF PASS tranent_vpu_eco_1150: 31 passed; not applicable: antenna, rebuilt, faults

Every DEF and GDS of both runs is byte for byte that of the working runs reset-1 and reset-1g, and the top's control mutants read 95% (19 of 20) with the test for mutant 92.
Flat timing, plan figures (51), scan shift on every chain, the four-state reset check, the ECO trial and checks, the latency bound, the bench's twins, the own proofs and the hand-off (34 of 34 items for each revision) passed in both.

Release 1.1
-----------

**Release 1.1 is commit 0e1ac01.** It holds both speed grades: the 943 ps design of release 1.0.1, unchanged, and the 1.15 GHz grade at 869 ps.
Runs release-3 and release-3g started at 17:20 UTC on 2026-12-21 from two clean clones of commit 0e1ac01, each beside the lock and with a new build folder, side by side with ``SIGNOFF_JOBS=7`` on 15 cores: ``make signoff`` in the first and ``make signoff-1150`` in the second.
Both ran the sign-off step with ``SIGNOFF_FLAGS=--release``, so every sign-off verdict below is that of ``signoff run --release`` on the build that the same run made, under the release bars, in which nothing may be open.

Run release-3, ``make signoff SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release``, ended at 19:46 after 2 hours 29 minutes:

::

   layout-vpu_slice       pass  vpu_slice: views_FF
   layout-vpu_checker     pass  vpu_checker: views_FF
   layout-tranent_vpu     pass  tranent_vpu: GDS
   signoff-vpu_slice      pass  SIGNOFF PASS vpu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-vpu_checker    pass  SIGNOFF PASS vpu_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-tranent_vpu    pass  SIGNOFF PASS tranent_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   layout-tranent_vpu_eco pass  tranent_vpu_eco: GDS
   signoff-tranent_vpu_eco pass  SIGNOFF PASS tranent_vpu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat-timing            pass  flat-timing: PASS (4 sessions of tranent_vpu)
   plan-figures           pass  plan-figures: PASS (51 figures, 0 failed)
   scan-vpu_slice         pass  vpu_slice: 12 of 12 chains pass, 5656 scan flops: PASS
   scan-vpu_checker       pass  vpu_checker: 8 of 8 chains pass, 3779 scan flops: PASS
   scan-tranent_vpu       pass  tranent_vpu: 80 of 80 chains pass, 35864 scan flops: PASS
   xcheck                 pass  PASS, see build/checks/xcheck/sim.log
   eco-trial              pass  ECO east base_ps 187.9 trial_ps 97.9 margin_ps 120 PASS
   eco-checks             pass  eq-tranent_vpu_eco-bad: failed as expected
   latency-bound          pass  PASS latency_bound (0 s)
   bench-twins            pass  flush-commit-bad: failed as expected
   proofs                 pass  store-buffer-search-bad: failed as expected
   handoff                pass  handoff check build/handoff/eco: 34 passed, 0 failed
   make signoff: 0 of 20 steps failed

Run release-3g, ``make signoff-1150 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--release``, ended at 19:51 after 2 hours 34 minutes:

::

   release-base           pass  tranent_vpu_eco: GDS
   release-sums           pass  release-sums-bad: failed as expected
   layout-vpu_slice       pass  vpu_slice: views_FF
   layout-vpu_checker     pass  vpu_checker: views_FF
   layout-tranent_vpu     pass  tranent_vpu: GDS
   signoff-vpu_slice      pass  SIGNOFF PASS vpu_slice_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, fau
   signoff-vpu_checker    pass  SIGNOFF PASS vpu_checker_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, f
   signoff-tranent_vpu    pass  SIGNOFF PASS tranent_vpu_1150: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   layout-tranent_vpu_eco pass  tranent_vpu_eco: GDS
   signoff-tranent_vpu_eco pass  SIGNOFF PASS tranent_vpu_eco_1150: 31 passed; not applicable: antenna, rebuilt, faults
   flat-timing            pass  flat-timing: PASS (4 sessions of tranent_vpu)
   plan-figures           pass  plan-figures: PASS (51 figures, 0 failed)
   scan-vpu_slice         pass  vpu_slice: 12 of 12 chains pass, 5656 scan flops: PASS
   scan-vpu_checker       pass  vpu_checker: 8 of 8 chains pass, 3779 scan flops: PASS
   scan-tranent_vpu       pass  tranent_vpu: 80 of 80 chains pass, 35864 scan flops: PASS
   xcheck                 pass  PASS, see build/grade_1150/checks/xcheck/sim.log
   eco-trial              pass  ECO east base_ps 173.5 trial_ps 83.5 margin_ps 120 PASS
   eco-checks             pass  eq-tranent_vpu_eco-bad: failed as expected
   latency-bound          pass  PASS latency_bound (0 s)
   bench-twins            pass  flush-commit-bad: failed as expected
   proofs                 pass  store-buffer-search-bad: failed as expected
   handoff                pass  handoff check build/grade_1150/handoff/eco: 34 passed, 0 failed
   make signoff: 0 of 22 steps failed

The base of release-3 is byte for byte release 1.0.1: its DEF and GDS of every level and of the ECO revision match runs/release_1_0_1.sha256, 8 of 8, as does the base that release-3g built first.
The grade's DEF and GDS of release-3g are byte for byte those of the working build that runs signoff-gs2, signoff-gc2, signoff-gt1 and signoff-ge1 signed off.

=================== ========================= ============================
Configuration       Release 1.1, 943 ps       Release 1.1, 869 ps
                    (release-3)               (release-3g)
=================== ========================= ============================
slice               PASS; +36.7 / +8.2 ps     PASS; +16.8 / +5.0 ps
checker             PASS; +37.6 / +7.9 ps     PASS; +39.3 / +7.9 ps
top                 PASS; +65.3 / +6.5 ps     PASS; +77.7 / +6.1 ps
ECO revision        PASS; +65.3 / +6.5 ps     PASS; +77.7 / +6.1 ps
IR drop             0.74%, 0.50%, 0.96%       0.80%, 0.30%, 1.04%
Power at TT         64.7, 22.8, 287.5 mW      70.3, 24.7, 312.2 mW
Flat timing         +36.35 / +6.42 ps         +11.92 / +5.00 ps
ECO trial, 380 ps   west +194.6, east +187.9  west +171.0, east +173.5
ECO at 470 ps       west +104.6, east +81.5   west +81.0, east +67.6
Mutants             slice 100%, 100%; checker 86.7%, 95%; top 96.7%, 95% in both
=================== ========================= ============================

Every sign-off compared the lock and, with the release bars, found nothing open; the record check compared every configuration with runs/signoff.csv within its 2%.
Every figure equals the README's and those of the working build's runs (signoff-s12, signoff-c9, signoff-t10 and eco-s5 for the base; signoff-gs2, signoff-gc2, signoff-gt1 and signoff-ge1 for the grade).
The two runs shared the machine from start to end, which is why each took longer than release-2 alone.
DRC ran, as always on this kit, on a sample of each die's windows.

Release 1.0.1
-------------

Run release-2 is ``make signoff`` from a clean clone of commit 01eb2c6, in a new build folder, with ``SIGNOFF_JOBS=10`` on 15 cores.
It built every level from the frozen RTL to GDS, made the ECO revision from the new base, ran ``signoff run`` on all four configurations one after the other, then the project's own checks, the bench's damaged twins, the own proofs and the hand-off of both revisions.
It started at 08:12 and ended at 10:25 UTC on 2026-12-21 (2 hours 13 minutes). For the last ten minutes of the revision's sign-off a CI rehearsal shared the machine.
The clone stood beside the lock, so ``lock`` was compared at every level.

::

   layout-vpu_slice       pass  vpu_slice: views_FF
   layout-vpu_checker     pass  vpu_checker: views_FF
   layout-tranent_vpu     pass  tranent_vpu: GDS
   signoff-vpu_slice      pass  SIGNOFF PASS vpu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-vpu_checker    pass  SIGNOFF PASS vpu_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-tranent_vpu    pass  SIGNOFF PASS tranent_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   layout-tranent_vpu_eco pass  tranent_vpu_eco: GDS
   signoff-tranent_vpu_eco pass  SIGNOFF PASS tranent_vpu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat-timing            pass  flat-timing: PASS (4 sessions of tranent_vpu)
   plan-figures           pass  plan-figures: PASS (51 figures, 0 failed)
   scan-vpu_slice         pass  vpu_slice: 12 of 12 chains pass, 5656 scan flops: PASS
   scan-vpu_checker       pass  vpu_checker: 8 of 8 chains pass, 3779 scan flops: PASS
   scan-tranent_vpu       pass  tranent_vpu: 80 of 80 chains pass, 35864 scan flops: PASS
   xcheck                 pass  PASS, see build/checks/xcheck/sim.log
   eco-trial              pass  ECO east base_ps 187.9 trial_ps 97.9 margin_ps 120 PASS
   eco-checks             pass  eq-tranent_vpu_eco-bad: failed as expected
   latency-bound          pass  PASS latency_bound (1 s)
   bench-twins            pass  flush-commit-bad: failed as expected
   proofs                 pass  store-buffer-search-bad: failed as expected
   handoff                pass  handoff check build/handoff/eco: 34 passed, 0 failed
   make signoff: 0 of 20 steps failed

Step times, from the ends of the step logs: the three layouts with synthesis 5.8 minutes; sign-off of ``vpu_slice`` 12 minutes, ``vpu_checker`` 8, ``tranent_vpu`` 46 and the ECO revision 55 (with its layout 0.4); all own checks, twins and proofs 3.8 minutes and the hand-off 1.5.

=================== ======== ======== ======== ========= ======== ================== =========================
Level               Setup    Hold     IR drop  Power     Cells    Mutants (all,      Not applicable
                    SS (ps)  FF (ps)                     (synth.) control)
=================== ======== ======== ======== ========= ======== ================== =========================
``vpu_slice``       +36.7    +8.2     0.74%    64.7 mW   24,748   100%, 100%         frozen, antenna, rebuilt,
                                                                                     levels, goals, faults
``vpu_checker``     +37.6    +7.9     0.50%    22.8 mW   9,599    86.7%, 95%         same
``tranent_vpu``     +65.3    +6.5     0.96%    287.5 mW  17,275   96.7%, 95%         frozen, antenna, rebuilt,
                                                                                     faults
ECO revision        +65.3    +6.5     0.96%    287.5 mW  17,275   96.7%, 95%         antenna, rebuilt, faults
=================== ======== ======== ======== ========= ======== ================== =========================

Against release 1.0, only the control mutants changed (checker 90% to 95%, top 80% to 95%), through the new tests (runs/mutants.rst).
The rebuilt DEF and GDS of ``vpu_slice``, ``vpu_checker`` and ``tranent_vpu`` are byte for byte those of release-1, and the revision's DEF is byte for byte that of eco-r6, which eco-s5 signed off.
The revision's pin check passed with 257 of 257 result pins at 833 tracks of M4 (39.984 um) on the track grid, and its new damaged twin, a pin moved exactly 40 um, failed as it must::

   PASS pins and outline: 831 pins compared, 257 of them against 833 tracks of M4 (39.984 um) south on its track grid, 0 differences
   FAIL pin res_valid: centre 64844 off the M4 track grid
   eco-pins-grid-bad: failed as expected

The other own checks gave the figures of release-1: flat timing +36.35 ps setup at SS and +6.42 ps hold at FF over 167,353 cells, plan figures 51 of 51, every scan chain, the four-state reset check, ECO readiness +194.6 and +187.9 ps at 380 ps, and at 470 ps on the revision west +104.6 and east +81.5 ps, 0 added and 257 moved of 32,192 top instances, 0 of 1,050 clock cells changed, and EQUIVALENT.
The bench's damaged twins (``latency-bound-bad``, ``hazards-probe-bad``, ``flush-commit-bad``) failed as they must, and the proofs and the store-buffer search passed, each with its twin failing.

What stays open at release 1.0.1:

* The result bus moves 39.984 um, not 40 um (signoff/pending, ``eco-pins-40um``).
* Operations delayed by a replay are bounded by ``fault_mismatch`` (review case R8), up to 33 cycles in the bench, which needs the customer's acceptance.
* Checker mutants 4, 5 and 12 and top mutant 7 survive with their reasons, and checker 15 and 101 and top 101 are shown equivalent only by the project's proofs (runs/mutants.rst).
* Two branches of the sequencer's flush select are not reached (99.2% of the top's branches).
* DRC in sign-off ran on a sample of windows, as it always does on this kit: 36 of 120 (slice), 36 of 126 (checker) and 147 of 735 (top and revision).
* The release-1 build's revision, with pins exactly 40 um off the M4 grid, is replaced by this one.

Release 1.0
-----------

Run release-1 is ``make signoff`` from a clean clone of commit e1519a6, in a new build folder, with ``SIGNOFF_JOBS=10`` on 15 cores.
It built every level from the frozen RTL to GDS, made the ECO revision from the new base, ran ``signoff run`` on all four configurations one after the other, then the project's own checks and the hand-off of both revisions.
It started at 20:24 and ended at 22:27 UTC on 2026-12-20 (2 hours 3 minutes); for its last 105 minutes run eco-s4 shared the machine at ``-j 4``.
The clone stood beside the lock, so ``lock`` was compared at every level.

Summary
~~~~~~~

The target's own summary::

   layout-vpu_slice       pass  vpu_slice: views_FF
   layout-vpu_checker     pass  vpu_checker: views_FF
   layout-tranent_vpu     pass  tranent_vpu: GDS
   signoff-vpu_slice      pass  SIGNOFF PASS vpu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-vpu_checker    pass  SIGNOFF PASS vpu_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff-tranent_vpu    pass  SIGNOFF PASS tranent_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   layout-tranent_vpu_eco pass  tranent_vpu_eco: GDS
   signoff-tranent_vpu_eco pass  SIGNOFF PASS tranent_vpu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat-timing            pass  flat-timing: PASS (4 sessions of tranent_vpu)
   plan-figures           pass  plan-figures: PASS (51 figures, 0 failed)
   scan-vpu_slice         pass  vpu_slice: 12 of 12 chains pass, 5656 scan flops: PASS
   scan-vpu_checker       pass  vpu_checker: 8 of 8 chains pass, 3779 scan flops: PASS
   scan-tranent_vpu       pass  tranent_vpu: 80 of 80 chains pass, 35864 scan flops: PASS
   xcheck                 pass  PASS, see build/checks/xcheck/sim.log
   eco-trial              pass  ECO east base_ps 187.9 trial_ps 97.9 margin_ps 120 PASS
   eco-checks             pass  eq-tranent_vpu_eco-bad: failed as expected
   latency-bound          pass  PASS latency_bound (1 s)
   handoff                pass  handoff check build/handoff/eco: 34 passed, 0 failed
   make signoff: 0 of 18 steps failed

Step times, from the ends of the step logs: the three layouts with synthesis 5.4 minutes; sign-off of ``vpu_slice`` 14 minutes, ``vpu_checker`` 8, ``tranent_vpu`` 46 and the ECO revision 45 (with its layout 0.4); all own checks 2.8 minutes and the hand-off 1.4.

Sign-off figures
~~~~~~~~~~~~~~~~

=================== ======== ======== ======== ========= ======== ================== =========================
Level               Setup    Hold     IR drop  Power     Cells    Mutants (all,      Not applicable
                    SS (ps)  FF (ps)                     (synth.) control)
=================== ======== ======== ======== ========= ======== ================== =========================
``vpu_slice``       +36.7    +8.2     0.74%    64.7 mW   24,748   100%, 100%         frozen, antenna, rebuilt,
                                                                                     levels, goals, faults
``vpu_checker``     +37.6    +7.9     0.50%    22.8 mW   9,599    86.7%, 90%         same
``tranent_vpu``     +65.3    +6.5     0.96%    287.5 mW  17,275   96.7%, 80%         frozen, antenna, rebuilt,
                                                                                     faults
ECO revision        +65.3    +6.5     0.96%    287.5 mW  17,275   96.7%, 80%         antenna, rebuilt, faults
=================== ======== ======== ======== ========= ======== ================== =========================

The figures are those of signoff-s12, signoff-c9, signoff-t10 and eco-s4 to the last digit printed, and the ``record`` check held them against runs/signoff.csv.
The rebuilt DEF and GDS of every level, and the revision's DEF, are byte for byte those of the build that those runs judged.
Not applicable means: no ``[frozen]`` table at the base levels, no antenna rules in the kit, no committed views to compare (``[[rebuilt]]``), no partition below the partitions (``levels``), no goals in the partitions' limits, and no project-specific faults (``[[fault]]``).

DRC ran, as sign-off always does on this kit, on a sample of each die's 10 um windows, and the rest of each die was not checked:

::

   vpu_slice        the deck ran on 36 of the die's 120 windows
   vpu_checker      the deck ran on 36 of the die's 126 windows
   tranent_vpu      the deck ran on 147 of the die's 735 windows
   tranent_vpu_eco  the deck ran on 147 of the die's 735 windows

The revision's ``frozen`` check held ports, clock tree, logic, pin order and outline to the base and excepted the 257 result pins.

Own checks
~~~~~~~~~~

* Flat timing of the whole chip (167,353 cells): setup +36.35 ps at SS and hold +6.42 ps at FF in ``func``, +289.09 ps and +6.42 ps in ``shift``.
* Plan figures: 51 of 51.
* Scan shift through every chain of the routed netlists: 12 of 12 (slice), 8 of 8 (checker), 80 of 80 (top, 35,864 scan flops).
* Four-state reset check of the routed top: all seven control outputs known after reset, the last (``pready``, ``pslverr``) at cycle 9.
* ECO readiness on the base: west +194.6 ps and east +187.9 ps at 380 ps, against the 120 ps margin.
* ECO checks on the revision, each with its damaged twin failing:

  ::

     ECO west base_ps 194.6 trial_ps 104.6 margin_ps 0 PASS
     ECO east base_ps 172.3 trial_ps 82.3 margin_ps 0 PASS
     PASS tranent_vpu: 0 added and 257 moved of 32192 instances, 0.80% within the limit of 2% (0 resized, 0 removed)
     PASS vpu_slice: 0 added and 0 moved of 30250 instances, 0.00% within the limit of 1% (0 resized, 0 removed)
     PASS vpu_checker: 0 added and 0 moved of 14161 instances, 0.00% within the limit of 1% (0 resized, 0 removed)
     PASS clock tree: 1050 clock cells and 1052 clock nets compared, 0 differences
     PASS pins and outline: 831 pins compared, 257 of them against 40.0 um south, 0 differences
     Verdict: EQUIVALENT (exit 0)

* Latency bound: the review's latency cases pass, with every operation timed against 16 cycles.
* Hand-off: 34 of 34 items for each revision, written under ``build/handoff/base`` and ``build/handoff/eco`` (1.1 GB).

The partitions' counts compare each partition's build with itself, since the ECO does not lay them out again, and are 0 by construction.

Not run in release-1
~~~~~~~~~~~~~~~~~~~~

* ``make ci`` and ``make model`` are not part of ``make signoff``. CI was rehearsed separately on the same commit (README, "Sign-off and checks").
* ``signoff run --release``, which applies the sign-off command's release bars, is not part of ``make signoff``. It was run afterwards on the same build (run release-1r, below).

Release bars (release-1r)
~~~~~~~~~~~~~~~~~~~~~~~~~

After release-1, ``signoff run signoff/LEVEL.toml --release -j 3`` ran on the same clone and build for all four configurations side by side, each into a folder of its own, with the partitions' reports of release-1 in place for ``levels``.
All four gave SIGNOFF PASS with the release bars, in which nothing may be open:

::

   SIGNOFF PASS vpu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults          (30 min)
   SIGNOFF PASS vpu_checker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults        (22 min)
   SIGNOFF PASS tranent_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults                      (2 h 26 min)
   SIGNOFF PASS tranent_vpu_eco: 31 passed; not applicable: antenna, rebuilt, faults                          (2 h 24 min)

The figures are those of release-1. DRC was again sampled: 36 of 120 windows (slice), 36 of 126 (checker) and 147 of 735 (top and revision).
