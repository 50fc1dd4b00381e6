Tranent-VPU integration notes
=============================

Tranent-VPU is delivered as one hard block, ``tranent_vpu``, which holds four placements of the lane-slice partition ``vpu_slice`` and one of the checker partition ``vpu_checker``.
The chip sees only the top's pins, supplies and timing model. The partitions' views come along for hierarchical timing and for the merged GDS.
There are two revisions. The base is the signed-off design, and the eco revision moves the result pins and tightens the west and east budgets, as the specification's "ECO readiness" section describes.
Both come from the same RTL and the same partitions, so the eco revision differs only in its top.

Figures below name the run that gave them (see the run table).
The hand-off of both revisions of release 1.2 was written by run release-4, ``make signoff`` from a clean clone of commit a3b5f16, and that of the 1.15 GHz grade by run release-4g. The eco revision moves the result pins 833 M4 tracks, 39.984 um (run eco-r6). Figures that name run handoff-b1 come from the hand-off of an earlier base, before the latency change, and are given where they did not change since.

Hand-off contents
-----------------

``make handoff`` writes each revision under ``build/handoff/REVISION/``, with one folder for each level.

================================== ================================================================
File                               Content
================================== ================================================================
``LEVEL.gds``                      layout, partitions merged in at the top, SRAM cells empty
``LEVEL.lef``                      abstract, every layer that the level uses blocked over its area
``LEVEL.v``                        routed netlist with scan chains, fillers and taps
``LEVEL.spef``                     extracted parasitics of the routed database
``LEVEL_SS.lib`` (``TT``, ``FF``)  timing model at each corner
``LEVEL_func.sdc`` (``shift``)     constraints of each mode, standing alone
``README.rst``                     commit, source folders, file sizes and the estimates list
================================== ================================================================

The SRAMs are the kit's fakeram and fakeregfile models, which ship no layout, so their cells in the GDS are empty and the chip's own DRC and LVS must take them as black boxes by their LEF pins, as the project's sign-off does.
The netlists keep the filler and tap cells, which have no timing view, so a timer reads them as empty boxes.
SDC times are in ps and capacitances in fF. Each Liberty file states its own units, which are the same.

Pins and edges
--------------

The die is 343.008 x 209.520 um in both revisions.
Signal pins lie on M4 on the west and east edges and on M5 on the north and south edges, two tracks apart.
Positions are pin centres along their edge, from the routed databases of the base (latency-t2) and of the eco revision (eco-r6).
The result pins move 833 tracks of M4 (39.984 um) and stay on the base's M4 grid, whose tracks lie at 12 + 48k nm from the die's south edge.
The radar detection block's pins must lie on that shared grid, 833 tracks south of their base places, to meet them.
The requirement's 40 um is 833.33 tracks, and the specification ("ECO readiness") gives why no pin layer can take exactly 40 um from a base M4 pin. That item stays open.

==================================================== ====== ===== ======================= =======================
Ports                                                Edge   Layer Base (um)               Eco (um)
==================================================== ====== ===== ======================= =======================
``op_valid``, ``op_data``, ``op_credit``             west   M4    y 100.332 to 107.436    unchanged
``din_valid``, ``din_data``, ``din_credit``          west   M4    y 31.788 to 158.412     unchanged
``res_valid``, ``res_data``                          east   M4    y 89.388 to 154.476     y 49.404 to 114.492
APB ports, ``pclk``, ``presetn``                     north  M5    x 4.044 to 36.204       unchanged
``fault_mismatch``, ``fault_fatal``                  north  M5    x 280.428 to 280.524    unchanged
``clk``, ``rst_n``                                   south  M5    x 153.564 to 154.524    unchanged
``scan_en``, ``scan_in``, ``scan_out``               south  M5    x 4.044 to 338.892      unchanged
==================================================== ====== ===== ======================= =======================

Each port that switches has a buffer of its own.
The result nets carry that buffer at the pin, in a column of rows between the checker and the east edge, and up to five repeaters and hold buffers beside the checker. The eco revision moves the pin buffers with their pins and leaves the others in place.
Partition outlines and partition pins are the same in both revisions and are listed in the specification ("Pins").

Port budgets
------------

Every port budget counts from the mean clock arrival at the top's registers of the port's clock.
In the hand-off SDC that mean is a register clock pin (``-reference_pin``), the register that the routed tree clocks nearest the mean at SS and FF.
The figures are the delays outside the top that it was closed against, so the chip's side of each path may take that long, counted from the same clock arrival.

======================================================= ====== ======= =======
Ports                                                   Mode   Base    Eco
======================================================= ====== ======= =======
``op_valid``, ``op_data``, ``din_valid``, ``din_data``  func   380 ps  470 ps
``op_credit``, ``din_credit``                           func   380 ps  380 ps
``res_valid``, ``res_data``                             func   380 ps  470 ps
``fault_mismatch``, ``fault_fatal``                     func   380 ps  380 ps
APB inputs and outputs                                  func   4.5 ns  4.5 ns
``scan_en``, ``scan_in``, ``scan_out``                  func   380 ps  380 ps
every port but the clocks and resets                    shift  3 ns    3 ns
======================================================= ====== ======= =======

The minimum delays are 0 throughout. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see 5 fF.
The APB read data (``prdata``, ``pready``, ``pslverr``) of the registers held in the APB domain is a combinational function of ``paddr``, ``psel``, ``penable`` and ``pwrite``, because those registers answer without wait states. The top's model carries those arcs.

Clocks and resets
-----------------

============ ========= ========================================
Clock        Period    Use
============ ========= ========================================
``clk``      943 ps    core
``pclk``     10 ns     APB, asynchronous to ``clk``
both         10 ns     shift mode, ``scan_en`` at 1, in phase
============ ========= ========================================

The mean arrival of ``clk`` at the top's registers is 306.1 ps at SS (signoff-t10) and 193.4 ps at FF (handoff-b1).
The partitions' own trees take 176.0 ps (slice) and 145.5 ps (checker) at SS (signoff-s10 and signoff-c7), and the top's tree drives their clock pins early by about that much, so their registers arrive within 20 ps of the top's mean (signoff-t8).
The timing models give the insertion delay of each clock as their clock tree arcs.

Both resets, ``rst_n`` for the core and ``presetn`` for APB, are active low, asserted asynchronously and released through two-stage synchronizers in the top.
They have no port budget. Their paths are bounded at 943 ps and have no hold check.
What a reset of one domain alone does is in the specification ("Resets").

Credit links
------------

The west links ``op_`` and ``din_`` are credit links, and the receiver, the top's sequencer, grants the credits.
The sender's rules, the number of credits, the first credit after a core reset and the latest time at which every sender must have left reset are all in Tranent-VPU interface, "Credit links".
They will change with the latency work under way, so the numbers are not repeated here.

Points for the chip integrator:

* Every sender of a link must have left reset, with its count at zero, within the bound that the interface document states, because a credit that reaches a sender still in reset is lost until the next core reset.
* The credit loop of the specification ("The sequencer") allows the sender one cycle from a credit at its input to the valid that uses it. Each further cycle in the sender, or register on the wires between the sender and the top, takes from the loop's margin, and past that margin the link runs below one transfer a cycle.
* A VIN whose data-in word has not arrived waits in issue, and every operation behind it waits too.
* The result stream has no back-pressure. The receiver must take ``res_data`` in every cycle in which ``res_valid`` is high (Tranent-VPU interface, "Result stream").

Power hookup
------------

The top's supply pins are its M7 straps, 63 each of ``VDD`` and ``VSS``, 0.544 um wide at a 5.4 um pitch, running south to north over the whole die.
The chip's grid should feed every strap over its length, which is what the project's drop analysis assumes.
The partitions' M5 straps join the top's grid through M6, and the partitions have no pins of their own at the chip level.

The static IR drop limit of 3% per rail is shared between the levels, since their drops add.
The chip's own drop up to the M7 straps is not part of these figures.

============ ====== ========================= ================
Level        Share  Static drop, worse rail   Run
============ ====== ========================= ================
vpu_slice    1%     0.74%                     signoff-s10
vpu_checker  1%     0.27%                     signoff-c7
tranent_vpu  2%     0.87% (VSS)               signoff-t8
============ ====== ========================= ================

The top's drop on VDD is 0.78%. The worst drops of the top and a slice add to 1.61% of the 3%.

The workload draws 287.6 mW at TT (signoff-t8), of which 64.5 mW is each slice and 23.3 mW the checker.
The drop and power figures rest on the specification's per-macro SRAM power and on sign-off's model of a partition, whose current enters at the middle of each supply pin, so they are estimates.
Supply voltages are the kit's, 0.63 V at SS, 0.70 V at TT and 0.77 V at FF, as the Liberty files give them.

Scan
----

Full scan covers every flop except the four stages of the two reset synchronizers.
``scan_en`` at 1 selects shift and opens every clock gate. Shift runs at 100 MHz on ``clk`` and ``pclk`` in phase.
The scan flops have only an inverting output, so a chain inverts once per flop and the chip's pattern tools must account for it.
Chain lengths are from run handoff-b1.

=========== ================= ========= ======== ==============
Ports       Chains            Clock     Chains   Length (flops)
=========== ================= ========= ======== ==============
0 to 47     ``u_slice_*``     ``clk``   12 each  475 to 476
48 to 55    ``u_checker``     ``clk``   8        300 to 301
56 to 78    top               ``clk``   23       426 to 427
79          top               ``pclk``  1        99
=========== ================= ========= ======== ==============

The slices take ports 0 to 47 in the order ``u_slice_main0``, ``u_slice_main1``, ``u_slice_shadow0``, ``u_slice_shadow1``.
In functional mode ``scan_en`` must be held at 0.

Timing models
-------------

Each level has one Liberty cell at each corner, written from its routed database with extracted parasitics, one corner per session, and from the level's flow SDC without its port drivers, so the chip's own drivers are timed once.

The models contain:

* setup and hold checks of every input against its clock, and clock-to-output arcs of every output,
* the top's combinational APB read arcs,
* the insertion delay of each clock, its minimum period and minimum pulse width,
* pin capacitances and the kit's transition and capacitance limits,
* the 5% OCV derates and the 10% derate on the SRAM views, inside the input checks.

They leave out:

* paths inside the level, which show only as the clock's minimum period,
* the crossings between ``clk`` and ``pclk``, which are bounded inside the top,
* hold on ``rst_n`` and ``presetn``, which have none,
* a model for each mode. The flow SDC leaves ``scan_en`` free, so each arc is the worse of its functional and its shift path at the core clock,
* power, noise and current-source data.

The SRAM macros have a typical view only, which every corner reads with a 10% derate.
No port arc of any level reaches an SRAM through logic alone (run handoff-b1, listed in each revision's README), so the arcs rest on the kit's cells.
The clock insertion delay includes the load of the SRAM clock pins from their typical view, and every figure inside the levels that passes through an SRAM is an estimate.
Each Liberty file opens with a comment that says so.

The derates enter the setup and hold checks of the inputs but not the clock-to-output and clock tree arcs, which are the same with or without them (run handoff-b1). The chip's own derates must therefore cover those arcs.
The port budgets do not enter the models. A top model written from an SDC with the eco revision's 470 ps budgets was the same file, byte for byte.

Rebuilding
----------

Each revision rebuilds from a checkout with the installed tools.

============================================= =====================================================
Command                                       Result
============================================= =====================================================
``make final-vpu_slice``                      routed slice, its GDS, abstract and timing views
``make final-vpu_checker``                    the same for the checker
``make final-tranent_vpu``                    routed base top and GDS
``make handoff``                              every revision's hand-off, then its check
``make handoff-check``                        the check alone
``make handoff-check-bad``                    the check on a damaged copy, which must fail
``make handoff GRADE=1150``                   the 1.15 GHz grade's hand-off, in build/grade_1150/handoff
============================================= =====================================================

``make handoff`` builds what is missing or out of date, so from a clean build folder it runs the whole layout first.
The eco revision joins the hand-off once its top's routed database exists in ``build/tranent_vpu_eco/``. Its sources are make variables:

==================================== =========================================== ========================================================
Variable                             Default                                     Use
==================================== =========================================== ========================================================
``HANDOFF_REVISIONS``                ``base``, and ``eco`` once its top exists   revisions to write and check
``HANDOFF_SRC_eco_tranent_vpu``      ``build/tranent_vpu_eco``                   folder of the eco top's ``final.odb``, ``.v``, ``.spef``, ``.gds``
``HANDOFF_SDC_eco_tranent_vpu_func`` ``eco/tranent_vpu_eco_func.sdc``            the eco revision's func constraints
``HANDOFF_VIEW_SDC_eco_tranent_vpu`` ``constraints/tranent_vpu.sdc``             SDC for the eco top's abstract and models
==================================== =========================================== ========================================================

Any level, revision and mode can be pointed elsewhere the same way (``HANDOFF_SRC_REVISION_LEVEL``, ``HANDOFF_SDC_REVISION_LEVEL_MODE``).

The check fails on a missing or empty file, on a file that is not what its name says, and on an SDC that sources a file, calls the sign-off helper, has a port budget without a reference pin, or names a port or pin that the hand-off netlist does not have.
It reads every SDC against its level's hand-off netlist in the router's timer, with the top's partitions as their hand-off models, and reads every Liberty file.
In run handoff-b1 all 34 items passed, and the damaged copy failed on each of its four damages.

Speed grade of 1.15 GHz
-----------------------

The 1.15 GHz grade is the same block with an 869 ps core clock, and it drops into the same place: the die, the pins of both revisions, their layers and order, the supplies and the top-level port budgets of the tables above are unchanged.
Release 1.2 (commit a3b5f16) holds both grades, and run release-4g wrote and checked the grade's hand-off of both revisions from a clean clone (34 of 34 items each), as release-4 did for the 943 ps design. The grade's hand-off is written by ``make signoff-1150`` (or ``make handoff GRADE=1150``) under ``build/grade_1150/handoff/``, with the same two revisions and the same files, and each revision's README names its source folders under ``build/grade_1150/``.
The views of ``build/handoff/`` belong to the 943 ps release and those of ``build/grade_1150/handoff/`` to the grade. The two must not be mixed: the grade's partitions have their own layouts, and every model carries the grade's arcs.

What differs at the chip:

* ``clk`` is 869 ps in every SDC of the grade, and the reset and crossing bounds of ``set_max_delay`` follow it.
* The models' clock-to-output and setup arcs are the grade's, from its own routed databases.
* The top's hold buffers and repeaters differ, so the netlist and the SPEF differ from the release's. The result pins and their buffers stand where they do in the release, in both revisions.

============ ====== =================== =================== ================
Level        Share  Drop at 943 ps      Drop at 869 ps      Run (grade)
============ ====== =================== =================== ================
vpu_slice    1%     0.74%               0.80%               release-4g
vpu_checker  1%     0.39%               0.45%               release-4g
tranent_vpu  2%     0.96%               1.04%               release-4g
============ ====== =================== =================== ================

The grade's workload draws 312.0 mW at TT (release-4g), against 287.4 mW at 943 ps (release-4). A slice draws 70.3 mW and the checker 24.7 mW in their own sign-off.

Open points
-----------

* The eco revision's result pins are 16 nm short of the 40 um that the radar detection block's revised pins were given. They meet it only if that block's pins lie 833 tracks south on the shared M4 grid.
* Timing through the SRAMs, and the drop and power figures, are estimates on typical-only views and the specification's per-macro power.
* The hand-off SDCs and models have not been used in a chip-level timing run. The top's SDC was read against its netlist, and no timing was compared.
* The reference pin of each port budget is chosen at SS and FF together. Sign-off chooses it per corner, so the two can name different registers near the same mean arrival.
