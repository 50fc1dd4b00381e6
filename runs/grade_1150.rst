Speed grade of 1.15 GHz
=======================

These runs take the frozen RTL to a core period of 869 ps.
Every run lays out the base's synthesized netlists (slice 24,748, checker 9,599 and top 17,275 cells) with the grade's SDC, from floorplan to detailed routing, with 4 threads per session.
Figures are the flow's own, functional, setup at SS and hold at FF, from the stage summaries; sign-off figures follow in their own section.

Measuring run
-------------

Run g1 used the release flow unchanged, with only the period.
The checker and the slice missed, and the top met setup but lost its ECO readiness on the east side.

=========== ================ ============ ============= ================= ======================================================
Level       Placement (ps)   Global route Detail route  Failing endpoints Worst class
=========== ================ ============ ============= ================= ======================================================
vpu_slice   -61.5            +13.1        -12.6         4 (-29.1 ps)      one lane's forwarded result into the multiplier's partial sums
vpu_checker -152.3           -27.3        -16.9         8 (-113.4 ps)     shadow-record input through the compare to the store-buffer clock gates
tranent_vpu +1.0             +10.2        +22.7         0                 hold -0.7 ps at FF on one scan input; east outputs +60.3 ps at 380 ps
=========== ================ ============ ============= ================= ======================================================

The slice's four misses all start at ``g_lane[1].u_lane.result[3]``:

::

   207.6 ^ g_lane[1].u_lane.result[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   485.5 v _34292_/Y (OA331x1_ASAP7_75t_SL)
   734.3 ^ _34556_/CON (FAx1_ASAP7_75t_L)
   994.7 v _34559_/SN (FAx1_ASAP7_75t_L)
   166.8   clock network delay at the capture register
   -12.6   slack (VIOLATED)

The path read +13.1 ps on the global routes, so the repair there stopped at its margin of 15 ps with the partial-sum adders still in LVT, and detailed routing took 25 ps.

The checker's eight misses end at the enables of the store-buffer entries' clock gates, after the compare of the shadow records:

::

   623.5 ^ input external delay (435 ps after the mean arrival of 188.5 ps)
   871.7 ^ u_scratchpad.u_store_buffer.g_entry[7].u_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)
    64.2   clock network delay at the gate
   -50.4   library setup time
   -16.9   slack (VIOLATED)

Every gate on the path is SLVT already, and the gates sit near the root of the tree, so the enable meets the clock 124 ps before the registers do.

At the top, the east outputs kept +60.3 ps at 380 ps, against the 120 ps that ECO readiness needs.
The worst of them, ``res_data[72]``, carried ten hold buffers (230 ps at SS) between the checker's pin and its port buffer.
The top held 6,980 hold buffers against 4,287 in the release, 1,311 of them on ``res_data``.

Attempts
--------

==== =========================================================== ================== ================== ==================== ========================
Run  Change                                                      vpu_slice          vpu_checker        tranent_vpu          Result
==== =========================================================== ================== ================== ==================== ========================
g2   repair margins 25 ps after the tree and 40 ps on the        +1.4, hold +4.3    -15.0              not run              slice met in the flow;
     global routes (slice, checker); checker: SLVT store-buffer                                                             the checker's compare
     gates with two delay buffers each; result outputs at 70%                                                               class remains
g3   checker: shadow-record inputs at 45%                        as g2              +1.2, hold +6.4    not run              met, worst at the
                                                                                                                            result gate
g4   checker: SLVT result gate                                   as g2              -5.0, hold +6.9    not run              mean arrival 230 ps
g5   checker: no delay buffers at the store-buffer gates         +1.4, hold +4.3    +33.0, hold +8.3   +59.8, hold +6.3     every level met in the
                                                                                                                            flow; east +173.5 ps
==== =========================================================== ================== ================== ==================== ========================

Two delay buffers at each store-buffer gate were meant as useful skew, since the 320 registers behind each gate had at least 127 ps of setup slack as launch points, 53 ps as capture points and 11 ps of hold at FF.
They delayed 2,560 of the checker's registers by 30 ps, and the mean clock arrival moved from 188 to 230 ps, past the insertion budget of 200 ps.
Every input budget counts from that mean, so every input path lost the same 41 ps, and g4 read worse than g3.
Run g5 removed the buffers and kept the SLVT gates, and with the re-split shadow-record budget the checker met with 33 ps to spare.

In g5 the top's east outputs kept +173.5 ps at 380 ps and +83.5 ps at 470 ps (``make eco-trial``), and the west inputs +171.0 and +81.0 ps.
With the checker's result outputs at 70%, the worst east path (``res_data[249]``) runs from the checker's pin through one wire buffer and its port buffer, with no hold buffer.
The top holds 3,369 hold buffers against 4,287 in the release, 85 of them on ``res_data`` against 657.

Where the known classes stand
-----------------------------

In the sign-off runs:

* slice: the worst path is now the commit buffer's retire pointer into the write of a register-bank macro (+16.8 ps), and the shifter into the lanes' result registers follows at +44.9 ps. The forwarded result into the multiplier's partial sums, the class that g1 missed on, is not among the five worst endpoints that sign-off reports.
* checker: the compare from the shadow records into the result gate and the store-buffer gates is the worst class (+39.3 ps), and the result outputs at their 70% budget read +33.0 ps or more in the flow.
* top: the partition crossings keep at least +77 ps in the flow (slice to checker; the latest shadow record reaches the checker 354 ps after the mean clock arrival, 37 ps inside its budget of 391 ps), the sequencer's ring slot into its load request +85.0 ps, and the east outputs +173.5 ps at 380 ps.

The base after these changes
----------------------------

Every change above sits behind a grade setting, and the base takes its own values.
Run rel101-sums rebuilt the base at commit 0d9cb81 (whose layout inputs are those of 01eb2c6) and wrote the sums of its DEF and GDS, for every level and the ECO revision, to runs/release_1_0_1.sha256.
Run base-3 rebuilt it after the constraints took their period from one variable, and ``make release-sums`` found all eight files equal:

::

   vpu_slice/final.def: OK
   tranent_vpu/final.gds: OK
   tranent_vpu_eco/final.def: OK
   tranent_vpu_eco/final.gds: OK

``make release-sums-bad`` changes one digit of one sum in a copy, and the check fails on it (``vpu_slice/final.def: FAILED``).
Release-2's own build was not kept, so these sums are those of a rebuild of the same inputs, which release-2 had shown to give the files of release-1 byte for byte.
The PINS sections of the grade's DEFs equal the release's at every level and in both revisions, and so does the die.

Sign-off
--------

Each level was signed off with the lock compared, the partitions first, each from a command line of its own with ``--record``.
The first runs of the partitions (signoff-gs1, signoff-gc1) failed on ``record`` alone, because runs/signoff.csv had no rows for the grade's configurations, and passed every other check.

==================== ============== ============== ========= =========== =============== ===========
Configuration        Setup at SS    Hold at FF     IR drop   Power (TT)  Mutants         Run
==================== ============== ============== ========= =========== =============== ===========
vpu_slice_1150       +16.8 ps       +5.0 ps        0.80%     70.3 mW     100%, 100%      signoff-gs2
vpu_checker_1150     +39.3 ps       +7.9 ps        0.30%     24.7 mW     86.7%, 95%      signoff-gc2
tranent_vpu_1150     +77.7 ps       +6.1 ps        1.04%     312.2 mW    96.7%, 95%      signoff-gt1
tranent_vpu_eco_1150 +77.7 ps       +6.1 ps        1.04%     312.2 mW    96.7%, 95%      signoff-ge1
==================== ============== ============== ========= =========== =============== ===========

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 127 s
           note: timed by the project's Liberty views as given, not flat: vpu_slice, vpu_checker
   PASS  drc          3 of 3 items passed, 3178 s
           note: the deck ran on 147 of the die's 735 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS tranent_vpu_1150: 29 passed; not applicable: frozen, antenna, rebuilt, faults

The top's check of its levels found the partitions' runs in the grade's sign-off folder, where its configuration points.
The ECO revision passed 30 checks, with ``frozen`` allowing the 257 changes of its result pins and the 470 ps port entries of its configuration held in functional mode:

::

   PASS  frozen       7 of 7 items passed, 177 s
           note: pins: frozen.except allows 257 changes
   PASS  drc          3 of 3 items passed, 4344 s
   SIGNOFF PASS tranent_vpu_eco_1150: 30 passed; not applicable: antenna, rebuilt, faults, record

Its worst setup and hold paths lie inside the top, away from the moved pins, so they equal the base's.
DRC ran, as it always does on this kit, on a sample of each die's 10 um windows (36 of 120 in the slice, 36 of 126 in the checker, 147 of 735 at the top).

Own checks on these runs
------------------------

============================== ================================================================ =========
Check                          Result                                                           State
============================== ================================================================ =========
Flat timing, func              setup +11.92 ps at SS, hold +5.00 ps at FF over 171,554 cells    pass
Flat timing, shift             setup +233.49 ps at SS, hold +5.00 ps at FF                      pass
Flat timing, damaged twin      period cut from 869 to 608 ps: setup -249.08 ps                  fails, as it must
Plan figures                   51 of 51                                                         pass
Starting utilization           slice 52.70%, checker 52.41% (the release's netlists)            pass
SLVT share                     slice 18.4%, checker 13.5%, top 11.2%, all levels 16.7%          pass
Insertion delay                slices 181.4 to 184.1 ps, checker 166.6 ps                       pass
Port-register skew             8.5 ps at SS, against 43.5 ps (5% of 869 ps)                     pass
Scan shift                     12, 8 and 80 chains on the routed netlists                       pass
Four-state reset check         every control output known after reset                           pass
ECO trial at 380 ps            west +171.0 ps, east +173.5 ps (at least 120 ps)                 pass
ECO trial, damaged twin        a margin of 2,000 ps                                             fails, as it must
ECO revision at 470 ps         west +81.0 ps, east +67.6 ps                                     pass
ECO instances                  257 of 30,804 top instances moved (0.83%), none in a partition   pass
ECO clock cells                1,065 clock cells and 1,067 clock nets, 0 differences            pass
ECO pins                       257 pins 833 tracks south on the M4 grid, 0 other differences    pass
ECO equivalence                the revision's routed netlist against the frozen RTL: EQUIVALENT pass
ECO damaged twins              instances, clock, pins, pin grid and equivalence                 each fails, as it must
Hand-off                       34 of 34 items for each revision                                 pass
============================== ================================================================ =========

The flat timing's setup figure is smaller than each level's own, since it times every path across the hierarchy with the partitions' netlists and parasitics in place of their views.

Against the release, at 943 ps:

=================== ============================ ============================
Figure              Release 1.0.1 (943 ps)       Grade (869 ps)
=================== ============================ ============================
Setup at SS         +36.7, +37.6, +65.3 ps       +16.8, +39.3, +77.7 ps
Hold at FF          +8.2, +7.9, +6.5 ps          +5.0, +7.9, +6.1 ps
Flat timing         +36.35 ps, hold +6.42 ps     +11.92 ps, hold +5.00 ps
SLVT share          17.2%, 9.8%, 5.6%; 14.3%     18.4%, 13.5%, 11.2%; 16.7%
Hold buffers        1,704 a slice, 2,219, 4,287; 1,464 a slice, 1,860, 3,369;
                    13,322 in all                11,085 in all
Placed cells        30,242, 14,158, 32,187       31,722, 13,827, 30,799
Power at TT         64.7, 22.8, 287.5 mW         70.3, 24.7, 312.2 mW
IR drop             0.74%, 0.50%, 0.96%          0.80%, 0.30%, 1.04%
=================== ============================ ============================

Figures are for the slice, the checker and the top, in that order.
The hold buffers are counted by ``make hold-LEVEL HOLD_STAGE=final`` on the routed DEFs, and the release's by the same count on its rebuild.

Findings and weak points
------------------------

* On the global routes the top's own clock arrives about 45 ps later than after detailed routing (mean 245 against 203 ps at FF, 360 against 310 ps at SS, in a probe of g1's tree), while the partitions launch by their timing views. Hold repair there therefore pads port paths that meet hold once routed: in g1 the east outputs carried up to ten hold buffers each. A probe that read the SDC again on the global routes, to take a new reference register, did not help (-22.9 against -26.3 ps of hold before repair). With the checker's result outputs at 70% only 85 hold buffers stand on ``res_data``, but the cause stays in the flow.
* The checker's shadow-record and result-output budgets are the grade's own, split from its figures at the top, and hold only while the slices' write records reach the checker within 391 ps of the mean clock arrival. The top's sign-off and the flat timing check that for these layouts; a new slice layout must be checked again.
* The grade's hold margins are thinner than the release's in the slice (+5.0 against +8.2 ps), and the flat timing's setup (+11.92 ps) is well below each level's own.
* The first sign-off runs of the partitions (signoff-gs1, signoff-gc1) ran while a rebuild, started by a change to the comments of the grade's settings, wrote the same partitions again. The DEF that signoff-gs1 copied equals the rebuilt one byte for byte, and the recorded runs (signoff-gs2, signoff-gc2) ran on the settled files.
* The release's sums come from a rebuild of release 1.0.1's inputs, since release-2's build was not kept.
* These runs were made in the working build. Run release-3g rebuilt the grade from a clean clone of release 1.1 (commit 0e1ac01) with the release bars and gave the same layouts, byte for byte, and the same figures (runs/release.rst).
