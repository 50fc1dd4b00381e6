I/O ECO of the top
==================

The ECO revision of the top (``tranent_vpu``) tightens the budgets of the west inputs (``op_valid``, ``op_data``, ``din_valid``, ``din_data``) and of the east result outputs (``res_valid``, ``res_data``) from 380 ps to 470 ps in mode ``func``, and moves the result bus 40 um south along the east edge to meet the neighbouring block's revised pins.
The credit outputs keep their 380 ps.
The clock tree is frozen, at most 2% of the top's instances and 1% of a partition's may be added or moved, outlines and all other pins stay, and the revision must be equivalent to the frozen RTL.
Both revisions are delivered, so the base keeps its RTL, scripts and database, and the revision is made from the base database by a script.

The figures below are from a trial on the present base, the routed top of commit 35b7cd2.
Its layout is that of run route-t11 (commit 214d7b4), which ``make final-tranent_vpu`` rebuilt into the same DEF.
The base will be rebuilt after the latency change, and the ECO is written to run on whatever base ``make`` produces.

The ECO stage
-------------

``make final-tranent_vpu_eco`` runs three steps into ``build/tranent_vpu_eco/``:

* ``eco/move_result_bus.py`` reads the base DEF, finds each result port and the one buffer that drives it, checks that the buffer stands in the column of rows east of the checker, and writes the new places of the pins and buffers as a small DEF. A buffer moves by the even number of rows nearest to the pins' distance (148 rows, 39.960 um), so that it keeps its orientation.
* ``eco/eco.tcl`` runs in the router on the base database. It holds every clock cell and clock net with ``dont_touch``, removes the fillers, reads the small DEF into the database inside an incremental global route, legalizes the moved buffers with every other cell locked, destroys the wires of their 514 nets and routes them again, globally and then in detail from the base wires. Setup is repaired by sizing alone, and only when the functional slack on the global routes is below 10 ps. The final stage of the flow then fills the rows and writes the database, DEF, netlist and SPEF.
* The GDS is streamed as for the base.

The constraints of the revision are ``eco/tranent_vpu.sdc`` (the base flow SDC with the two budgets set to 470 ps against the same reference register) and ``eco/tranent_vpu_func.sdc`` (scan enable held at 0). The shift mode keeps the base SDC.
The sign-off configuration ``signoff/tranent_vpu_eco.toml`` includes the same locked limits, uses the base partitions' builds, adds 470 ps port entries for the west inputs and the result outputs in ``func``, and compares the revision with the base DEF under ``[frozen]`` (ports, clock tree, logic, pins with the result pins excepted, pin order and outline).

Pins off the M4 grid
--------------------

The first run (eco-r1) moved the pins exactly 40 um.
The router could not reach any of them and stopped with 257 violations, one at each result pin:

::

   violation type: RightWayOnGridOnly
           srcs: net:res_data[128]
           bbox = (342.9010, 49.3760) - (343.0080, 49.4000) on Layer M4

The pins are on M4, whose wires must keep to the track grid (pitch 0.048 um), and 40 um is 833.33 tracks, so a pin moved exactly 40 um lies 16 nm off its track.
The move is therefore rounded to whole tracks: the pins move 833 tracks, 39.984 um, and the router then leaves no violation.
The pin check still held the bus to 40 um and failed by 16 nm on every result pin, which signoff/pending listed until run eco-r5, when the pins moved exactly 40 um on M4 tracks of their own (see "Pins exactly 40 um south" below).

After the move the bus spans 49.39 to 110.57 um on the east edge, and its 32 southernmost pins lie below the middle half of that edge (52.38 um), which the specification asks of the base.

Results
-------

Port slack is the readiness trial's session (``make eco-trial`` on the base, ``make eco-ports`` on the revision), at SS with extracted parasitics, counted from the register nearest the mean clock arrival.
The revision is run eco-r3, and its sign-off figures are from ``signoff run signoff/tranent_vpu_eco.toml --only frozen,timing -j 4`` (run eco-t1).

=================================== ================== ==================
Figure                              Base (route-t11)   Revision (eco-r3)
=================================== ================== ==================
West slack at 380 ps                +229.0 ps          +229.0 ps
West slack at 470 ps                +139.0 ps          +139.0 ps
East slack at 380 ps                +232.8 ps          +214.5 ps
East slack at 470 ps                +142.8 ps          +124.5 ps
Result pins, distance south         0                  39.984 um (40 asked)
Top instances added, moved          0, 0               0, 257 of 48,195 (0.53%, limit 2%)
Partition instances added, moved    0, 0               0, 0 (limit 1%)
Cells resized                       0                  0
Clock cells changed                 0                  0 of 1,139 (1,141 clock nets)
Nets routed again (sign-off)        n/a                516
Router violations                   0                  0
Setup, func, SS (sign-off)          +89.7 ps           +89.7 ps
Hold, FF (sign-off)                 +6.3 ps            +6.3 ps
Equivalence with the frozen RTL     not run            proved
=================================== ================== ==================

The east paths lose 18.3 ps because each result net now runs about 40 um further, from the last repeater beside the checker's pin to the moved buffer.
The worst east path at 470 ps leaves the checker on ``res_data[233]``:

::

   355.8  507.5 ^ u_checker/res_data[233] (vpu_checker)
    60.0  567.5 ^ wire22382/Y (BUFx8_ASAP7_75t_L)
    45.9  613.4 ^ output6365/Y (BUFx2_ASAP7_75t_L)
     0.7  614.1 ^ res_data[233] (out)
  -470.0  738.6   output external delay
          124.5   slack (MET)

The west paths do not touch the moved cells, and the design's worst setup path lies elsewhere, so neither figure moved.
On the global routes the functional slack was 56.4 ps, above the 10 ps at which sizing starts, so no cell was resized.
An earlier version of the script (eco-r2) called the router's repair without that condition, and it resized 338 cells on paths that met.

Sign-off groups run on eco-r3 (eco-t1, 10.5 min at ``-j 4``):

::

   PASS  frozen       5 of 5 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 313 s
   PASS  electrical   13 of 13 items passed, 313 s
   PASS  slack        42 of 42 items passed, 314 s
   PASS  corners      11 of 11 items passed, 314 s
   PASS  exceptions   3 of 3 items passed, 626 s
   PASS  constrained  19 of 19 items passed, 626 s
   PASS  clocks       16 of 16 items passed, 626 s
   PASS  sdc          23 of 23 items passed, 627 s
   figures: period_ns=0.943 setup_slack_ns=0.089702 hold_slack_ns=0.006313 ...
   SIGNOFF PARTIAL tranent_vpu_eco (not signed off): 9 passed; not run: lock, design, ...

The frozen figures were ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=257 nets_rerouted=516``.
With the pins kept and the result pins excepted (the committed configuration), ``frozen`` passed 7 of 7 items (``pins: frozen.except allows 257 changes``, run eco-t2).

The layout groups, ``structure`` and ``equiv`` passed as well (eco-t3, 4.5 min at ``-j 4``):

::

   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 45 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  routing      6 of 6 items passed, 262 s
   PASS  macros       11 of 11 items passed, 267 s

LVS, the RTL check and the crossings passed too (eco-t4, 17 min at ``-j 4``):

::

   PASS  rtl          6 of 6 items passed, 96 s
   PASS  crossings    7 of 7 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 1024 s

DRC passed on a sample of the die (eco-t5, 98 min at ``-j 4``). Sign-off draws the windows, so the moved pins' stretch of the east edge may not be among them:

::

   PASS  drc          3 of 3 items passed, 5872 s
           note: the deck ran on 147 of the die's 735 windows; --seed draws others
           note: 92670 markers lie in 15 rules that stock blocks break too, and are not judged

Own checks
----------

Each check has a ``-bad`` twin that feeds it a damaged copy of the revision and passes only when the check fails on it.

=============================== ============================================== ====================================================== =========
Target                          Holds                                          Damage of the ``-bad`` twin                            Result
=============================== ============================================== ====================================================== =========
``eco-instances``               added and moved cells, 2% top, 1% partitions   3% of the top's cells one site east                    pass
``eco-clock``                   clock cells: master, place, orientation; nets  one clock buffer given another drive strength          pass
``eco-pins``                    outline, partitions, every pin, bus 40 um      ``op_valid`` moved to the north edge                   FAIL
``eq-tranent_vpu_eco``          routed netlist equal to the frozen RTL         inputs of the buffers of ``res_data[0]`` and ``[1]``   pass
                                                                               swapped
``eco-ports``                   slack at 470 ps not negative                   (the readiness trial's own ``eco-trial-bad``)          pass
=============================== ============================================== ====================================================== =========

Every ``-bad`` twin failed as it must, for example::

   FAIL tranent_vpu: 0 added and 1703 moved of 48195 instances, 3.53% over the limit of 2% (0 resized, 0 removed)
   FAIL clock cell clkbuf_0__10812_: master BUFx12f_ASAP7_75t_SL became BUFx16f_ASAP7_75t_SL
   FAIL pin op_valid: moved or reshaped
   eq-tranent_vpu_eco-bad: failed as expected

The pin check fails on the revision itself, on the 16 nm described above, and passes every other pin, the rows, the die and the partitions' places::

   FAIL pin res_valid: 39.984 um south of its base place, not 40.0
   FAIL pins and outline: 831 pins compared, 257 of them against 40.0 um south, 257 differences

The equivalence proof took the whole top in one piece, with the four slices and the checker as boxes compared at their pins (2,603 compare points of the reference, 11,634 free variables), and ended EQUIVALENT in 12 s.
The damaged copy ended NOT-EQUIVALENT with a difference at ``res_data[0]`` in 44 s.

The ECO stage took 6 s for the moves, 13.5 s in the router (1.1 GB) and 55 s for the GDS.

What was not checked
--------------------

* Sign-off was run in parts, never whole. Not run on the revision: the function group (bench, coverage, mutants, gate-level simulation), ``lock``, ``design``, ``size``, ``power``, ``ir``, ``rebuilt``, ``goals``, ``faults``, ``record`` and ``levels``. ``levels`` needs the partitions' sign-off runs in the same build folder, which this trial's build did not hold.
* The partitions are not laid out again, so their count compares each partition's build with itself and is 0 by construction. The top's count shows that no partition instance moved.
* Hold was not repaired. It is timed by sign-off and did not change, since only longer result wires were added.
* The plan says that each result net has exactly one buffer at the top. The routed base carries up to five more repeaters and hold buffers between the checker's pin and that buffer (6 nets with none, 76 with one, 16 with two, 41 with three, 77 with four and 41 with five). The ECO moves only the pin's own buffer, and the others stay beside the checker.
* The moved buffers are counted by the project's check, not by sign-off's ``placement`` kind, because their names follow the base build.

On the base after the latency change
------------------------------------

The base was then rebuilt with the latency change and signed off on commit ac9add1 (runs signoff-s12, signoff-c9 and signoff-t9), and ``make final-tranent_vpu_eco`` made the revision from it with no change to the scripts (run eco-r4):

=================================== =================== ===================
Figure                              Base (latency-t2)   Revision (eco-r4)
=================================== =================== ===================
West slack at 380 ps                +194.6 ps           +194.6 ps
West slack at 470 ps                +104.6 ps           +104.6 ps
East slack at 380 ps                +187.9 ps           +171.5 ps
East slack at 470 ps                +97.9 ps            +81.5 ps
Result pins, distance south         0                   39.984 um (40 asked)
Top instances added, moved          0, 0                0, 257 of 32,192 (0.80%, limit 2%)
Partition instances added, moved    0, 0                0, 0 (limit 1%)
Cells resized                       0                   0
Clock cells changed                 0                   0 of 1,050 (1,052 clock nets)
Router violations                   0                   0
Equivalence with the frozen RTL     not run             proved
=================================== =================== ===================

The base has less margin at the west and east ports than before the change (+194.6 and +187.9 ps at 380 ps, against +229.0 and +232.8 ps), and still more than the 120 ps that the specification asks, so the ECO again closes by rerouting alone.
The own checks gave the same verdicts as on the earlier base: ``eco-instances``, ``eco-clock``, ``eco-ports`` and ``eq-tranent_vpu_eco`` pass, ``eco-pins`` fails on the 16 nm of every result pin, and every ``-bad`` twin fails as it must.
The hand-off of both revisions was written from these databases and passed its check (34 of 34 items each).

Sign-off of the revision
------------------------

The whole sign-off of the revision ran from commit f072949 on the builds of ac9add1 (run eco-s3, ``signoff run signoff/tranent_vpu_eco.toml -j 12 --record``, 44 minutes), once the partitions' runs signoff-s12 and signoff-c9 had written their reports:

::

   PASS  frozen       7 of 7 items passed, 182 s
   PASS  slack        42 of 42 items passed, 153 s
   PASS  mutants      2 of 2 items passed, 794 s
   PASS  lvs          7 of 7 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 2509 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tranent_vpu_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Its figures equal the base's (signoff-t10): setup +65.3 ps at SS, hold +6.5 ps at FF, IR drop 0.96%, power 287.5 mW, mutants 96.7% and 80%. The ``frozen`` items report no change of ports, clock tree, logic, pin order or outline, and the result pins are excepted.
Two earlier whole runs were stopped (eco-s1, whose base was rebuilt under it, and eco-s2, which had started before the partitions' reports were written).
The revision was signed off, and its own pin check still missed by 16 nm, which signoff/pending listed until run eco-r5.

Pins exactly 40 um south
------------------------

The ECO script of commit e1519a6 moves the result pins exactly 40 um (run eco-r5, on the base of ac9add1).
The router reaches an M4 pin only on an M4 track, and 40 um is 833.33 tracks, so ``eco/eco.tcl`` now adds one M4 track through the centre of each moved pin that lies off the grid, a pattern of one line each, before the incremental route.
All other nets keep to the base grid, and the base database is not changed.
The eco log reads::

   M4 tracks added at moved pins: 257
   Moved buffers: 257, nets to route again: 514
   Functional setup slack on the global routes: 20.4 ps
   Router violations: 0

The revision's DEF carries 258 M4 track patterns in y (the base's and the 257 single tracks).
Against eco-r4, nothing else changed: the flow's summary of the revision is the same line for line, 257 buffers moved, none resized, no router violation, and two builds from the same base gave the same DEF byte for byte.

=================================== =================== =================== ===================
Figure                              Base (latency-t2)   eco-r4 (39.984 um)  eco-r5 (40 um)
=================================== =================== =================== ===================
West slack at 470 ps                +104.6 ps           +104.6 ps           +104.6 ps
East slack at 470 ps                +97.9 ps            +81.5 ps            +82.3 ps
Result pins, distance south         0                   39.984 um           40.000 um
Top instances added, moved          0, 0                0, 257 (0.80%)      0, 257 (0.80%)
Clock cells changed                 0                   0 of 1,050          0 of 1,050
Router violations                   0                   0                   0
=================================== =================== =================== ===================

The own pin check now passes, and its damaged twin still fails::

   PASS pins and outline: 831 pins compared, 257 of them against 40.0 um south, 0 differences
   FAIL pin op_valid: moved or reshaped
   eco-pins-bad: failed as expected

``eco-instances``, ``eco-clock`` and ``eco-ports`` gave the verdicts above on eco-r5 (0 added and 257 moved of 32,192, 0 clock cell differences, west +104.6 ps and east +82.3 ps at 470 ps), and signoff/pending is empty.

The whole sign-off of the revision then ran from a worktree of commit e1519a6 on the builds of ac9add1 and the eco-r5 revision, once signoff-s12, signoff-c9 and signoff-t10 had written their reports (run eco-s4, ``signoff run signoff/tranent_vpu_eco.toml -j 4``, 105 minutes beside the release run):

::

   PASS  frozen       7 of 7 items passed, 170 s
           note: pins: frozen.except allows 257 changes
   PASS  slack        42 of 42 items passed, 506 s
   PASS  mutants      2 of 2 items passed, 4974 s
   PASS  drc          3 of 3 items passed, 6300 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tranent_vpu_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its figures are the base's: setup +65.3 ps at SS, hold +6.5 ps at FF, power 287.5 mW; wire length 415,587 um against the base's 405,220 um.
``lock`` was not applicable because that worktree had no copy of the lock beside it; the release run (runs/release.rst) compared it.

Back on the base grid
---------------------

The M4 tracks added in eco-r5 do not hold at chip level.
M4 is drawn right way on its tracks only, the tracks are what the patterning draws, and the block's grid is the chip's grid continued, so the chip's router cannot reach a pin between two of its tracks.
From commit 683b72d the revision moves each result pin 833 M4 tracks (39.984 um) and adds no track (run eco-r6, on the base of ac9add1).
``eco/move_result_bus.py`` takes the distance in tracks and refuses a pin that is off the grid in the base, and the pin check holds every moved pin to exactly 833 tracks, to the base's M4 grid, and the revision's track patterns to the base's:

::

   833 tracks of M4 (0.048 um) south: 39.984 um
   257 pins moved 39.984 um south, their buffers 39.960 um (148 rows), into build/tranent_vpu_eco/moves.def
   PASS pins and outline: 831 pins compared, 257 of them against 833 tracks of M4 (39.984 um) south on its track grid, 0 differences

A new damaged twin, ``eco-pins-grid-bad``, moves ``res_valid`` 16 nm further, to exactly 40 um, and the check must fail on it.
It does, and the eco-r5 revision (the release-1 build) fails the check on all 257 pins and on its track patterns as well::

   FAIL pin res_valid: centre 64844 off the M4 track grid
   eco-pins-grid-bad: failed as expected

The flow's summary of eco-r6 is the same as that of eco-r4 and eco-r5 line for line (257 buffers moved, none resized, functional setup +20.4 ps on the global routes, no router violation).
``make eco-checks`` passed whole: 0 added and 257 moved of 32,192 top instances, no partition instance moved, 0 of 1,050 clock cells changed, west +104.6 ps and east +81.5 ps at 470 ps, and EQUIVALENT against the frozen RTL, with every damaged twin failing.
The result pins now lie at y 49.404 to 114.492 um, and the 40 um of the requirement stays open in signoff/pending, with the arithmetic in the specification ("ECO readiness").

The revision's sign-off configuration now also holds the tightened budgets: ``[[timing.port]]`` entries give 0.470 ns on ``op_valid``, ``op_data``, ``din_valid`` and ``din_data`` as inputs and on ``res_valid`` and ``res_data`` as outputs in functional mode, which tightens the locked 380 ps.
By the sign-off command's rule for port entries, the SDC's -max delay on each of those ports must then be at least 470 ps, so a revision SDC that went back to 380 ps would fail sign-off. That case was not run.

The whole sign-off of the revision ran from the checkout of commit 683b72d, with the lock beside it, on the builds of ac9add1 and the eco-r6 revision (run eco-s5, ``signoff run signoff/tranent_vpu_eco.toml -j 5``, 95 minutes):

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 166 s
           note: pins: frozen.except allows 257 changes
   PASS  slack        42 of 42 items passed, 568 s
   PASS  sdc          23 of 23 items passed, 1076 s
   PASS  mutants      2 of 2 items passed, 3972 s
   PASS  drc          3 of 3 items passed, 5549 s
           note: the deck ran on 147 of the die's 735 windows; --seed draws others
   SIGNOFF PASS tranent_vpu_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ``sdc`` items ``input_delay/func`` and ``output_delay/func`` hold at all three corners with the 470 ps entries, and its ``unmatched`` item finds that every tighter entry binds a port.
The figures are the base's again: setup +65.3 ps at SS, hold +6.5 ps at FF, power 287.5 mW, wire length 415,590 um.
DRC was sampled as in every sign-off run on this kit, so most of the moved pins' stretch of the east edge may not have been checked.
