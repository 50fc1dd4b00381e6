Hold buffers by cause
=====================

Every level repairs hold at FF twice: after the clock tree on placement estimates, and again on the global routes, each time to a margin of 5 ps (12 ps on the global routes of the top until this run).
On the routed layouts of commit 35b7cd2 that left 3,027 hold buffers in each slice, 2,475 in the checker and 18,607 in the top, 33,190 in all with the four slice copies, or 18% of the chip's 182,000 cells.
``make hold-LEVEL`` (``scripts/hold_census.py``) now counts them on a routed block.
It follows each buffer back to the first driver and forward to the first load that is not a repeater, and sorts it by the path that it pads:

* scan shift, a flop's QN to the next flop's SI,
* functional, any other path into a register,
* macro input and macro output, a path into an SRAM or bank macro (at the top, a partition) or out of one,
* port, a path from an input port or to an output port.

For register paths it also names the clock gate of the launch and of the capture flop.
The figures below come from the rebuilt layouts of 35b7cd2 (runs hold-s1, hold-c1 and hold-t1, the same cells and slacks to the last digit as the earlier build of that commit) and from the layouts of this change (hold-s5, hold-c5 and hold-t5).

Classes before
--------------

=========== ========== ========== ============ ============ ===== ======
Level       Scan shift Functional Macro input  Macro output Port  Total
=========== ========== ========== ============ ============ ===== ======
vpu_slice   2,002      100        200          0            725   3,027
vpu_checker 216        17         986          0            1,256 2,475
tranent_vpu 14,105     1,467      20           1,007        2,008 18,607
=========== ========== ========== ============ ============ ===== ======

Of the scan shift buffers 2,000 of 2,002 (slice), 203 of 216 (checker) and 14,042 of 14,105 (top) sat between flops behind different clock gates.
In the top the largest pairs were neighbouring replay ring entries (``u_ring.g_entry[13]`` to ``[14]``, 339 buffers, and ``[7]`` to ``[8]``, 327) and the two stages of the shadow's load delay.
In the slice they were the commit buffer slots' high and low gates, and in the checker the store buffer's head and tail gates.

Causes and fixes
----------------

Scan chains across clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains were stitched by location alone, in row bands up each strip's west half and down its east half.
The flops of one gate are spread over the whole block (a ring entry's 264 flops cover the sequencer strip from 10 to 160 um in y, interleaved bit by bit with the other entries), so the order changed gate at almost every flop: 3,410 times in the slice, 273 in the checker and 7,686 in the top.
A shift path has no logic, so the skew between two gated branches goes straight into its hold check, and repair padded every one of them.

The stitch (``scripts/scan_stitch.py``) now keeps each gate's flops together.
Strips are cut from west to east in the order of the gates' centres, so that a gate is split only where a strip is full, and each strip's flops are ordered by a nearest-neighbour walk improved by 2-opt, from its south-west to its south-east corner, in which a step between two gates costs 20 um of wire on top of its length.
Both ends of every chain still lie near the scan ports on the south edge, but a chain no longer runs up the west half and down the east half of its strip as the specification's section "Scan" describes.
The first run of this walk in the checker lost a flop in each of two strips whose south-west and south-east flop were the same, and placement stopped on their two unconstrained scan inputs.
The walk now takes the end from the other flops, and the script stops if a walk does not hold all of them.

=========== ===================== =================== ========================
Level       Gate changes (before) Chain wire, mm      Scan shift hold buffers
=========== ===================== =================== ========================
vpu_slice   109 (3,410)           12.9 (7.1)          71 (2,002)
vpu_checker 7 (273)               3.3 (3.4)           24 (216)
tranent_vpu 148 (7,686)           30.2 (14.9)         230 (14,105)
=========== ===================== =================== ========================

The wire is the sum of the distances between neighbours at the first placement.
On the same strips a walk with no price on a gate change takes 9.1 mm in the slice and changes gate 2,099 times, so about 4 mm of the 5.8 mm more than before pay for keeping to the gates, whose flops overlap, and the rest for strips cut by gate rather than by x.
Ordering each gate in row bands instead, as in the first try (run hold-s2), took far more wire and left 11 gcell edges over on the global routes.
With the walk, the light layer adjustments of the slice (0.05 to 0.1) still left two edges over by one track at the east pin edges of the bank macros (hold-s3), so the slice no longer reduces any layer, and detailed routing then ends with no violations.

The chains also changed the clock tree.
Flops of one gate now stand closer together, and on the routed top the mean arrivals at FF of the 40 largest gated groups lie within 8.5 ps of each other (188.9 to 197.4 ps), where they spread over 15.9 ps before (184.5 to 200.4 ps).
The tree builder's settings were left alone: a skew bound of 12 ps instead of 25 ps made the checker's tree about 50 ps longer (219 to 228 ps at SS, over the 200 ps budget) and added 146 hold buffers after the tree (run hold-c3), and no useful skew left those buffers at 2,436 (hold-c4).

The hold margin of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top repaired hold on the global routes to 12 ps, because detailed routing took 7.4 ps from the scan paths between ring entries (12.0 ps on the global routes, 4.6 ps after detailed routing).
That margin alone put 7,573 buffers into the top at the routing stage.
With the chains on their gates detailed routing takes 1.5 ps (7.6 to 6.1 ps), so the top now repairs to 5 ps like the partitions and adds 1,025 buffers on the global routes.
A margin of 8 ps (run hold-t3) ended at 8.3 ps with 2,828 buffers in all.

Common-path pessimism
~~~~~~~~~~~~~~~~~~~~~

The place-and-route timer has clock reconvergence pessimism removal on, in the same mode as sign-off (``same_pin``), and both remove the same amount on register paths.
On the top's path from ``u_ring.g_entry[0].din_stored[100]`` to ``u_din_fifo.out_data[111]`` the flow's final report removes 14.1 ps and sign-off 14.5 ps, for +6.7 ps and +6.3 ps of slack.
Neither timer removes any on a port path, whose input delay counts from a reference register (the one nearest the mean arrival): the early arrival at that register and the late one at the capture register keep their derates on the shared part of the tree.
This is the same in the flow and in sign-off, so it is no cause of extra buffers, but it is the main reason for the port class below.

Flat timing on ``din_valid``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing was wrong, not sign-off.
The top's SDC counts its port budgets from the register nearest the mean clock arrival, and flat, the 25,240 registers of the partition copies took part in that mean beside the top's 9,812.
At FF it fell from 199.4 ps to 193.1 ps, and the reference register came from inside ``u_slice_shadow0``, behind one of the slice's clock gates, on a branch that shares only two buffers with the sequencer's west registers.
The flat script now hides the partitions' registers from the SDC while it is read.
On the sign-off runs of bc6cf3d ``din_valid`` to ``u_din_credit.valid_west`` then has +10.01 ps (sign-off +10.14 ps), and the worst hold at FF is a shift path inside each slice copy at +5.73 ps, the slice's own sign-off figure (see the run record "Flat timing across the hierarchy").

Results
-------

=========== ============ ============ ============== ============== ============ ============ ============ ==========
Level       Hold buffers Hold buffers Setup, route   Setup, final   Hold FF,     Hold FF,     Cells        Cell area
            before       after        func (ps)      func (ps)      route (ps)   final (ps)                (um2)
=========== ============ ============ ============== ============== ============ ============ ============ ==========
vpu_slice   3,027        1,301        +20.8 / +4.0   +20.8 / +4.0   +5.2 / +6.0  +5.2 / +6.0  30,884 /     4,960 /
                                                                                              29,406       4,836
vpu_checker 2,475        2,645        +110.8 / +95.8 +110.8 / +95.8 +6.0 / +5.1  +6.0 / +5.1  10,521 /     1,599 /
                                                                                              10,676       1,610
tranent_vpu 18,607       2,588        +79.0 / +86.0  +79.0 / +86.0  +4.6 / +6.1  +4.6 / +6.1  48,190 /     7,289 /
                                                                                              31,851       5,882
=========== ============ ============ ============== ============== ============ ============ ============ ==========

Each pair gives the figure before and after.
Setup is the flow's functional figure at SS with extracted parasitics, and hold its figure at FF, both after detailed routing (route) and after the fillers (final).
Over the chip the hold buffers fall from 33,190 to 10,437, and the cells from 182,247 to 160,151.

=========== ========== ========== ============ ============ =====
Level       Scan shift Functional Macro input  Macro output Port
=========== ========== ========== ============ ============ =====
vpu_slice   71         283        169          0            778
vpu_checker 24         153        832          0            1,636
tranent_vpu 230        514        16           367          1,461
=========== ========== ========== ============ ============ =====

On the global routes, where the flow repairs setup, the functional figure is better than before in the slice (+14.3 against +11.8 ps) and the top (+86.9 against +76.0 ps) and 0.4 ps lower in the checker (+103.0 against +103.4 ps).
Detailed routing then took 10.3 ps in the slice, on the commit buffer's retire pointer into a bank macro's write data, whose path now passes two hold buffers of the macro inputs, and 7.2 ps in the checker, on result outputs whose nets run around the check-bit macro from a buffer on its west side.
The setup figure with ``scan_en`` free, which is only a guide, fell from -40.1 to -60.7 ps (slice), from +26.5 to +4.6 ps (checker) and from -215.0 to -226.6 ps (top).
Runs of the same flow with small changes to the walk gave +29.7 ps and +4.0 ps in the slice and +83.5 and +95.8 ps in the checker after detailed routing, so detailed routing alone moves these figures by more than the differences above.

Sign-off's timing alone (``signoff run --only slack``, runs slack-s1, slack-c1 and slack-t1) passes on the new layouts of every level, against the sign-off runs of bc6cf3d:

=========== ============== ============== ============= =============
Level       Setup before   Setup after    Hold before   Hold after
            (ps)           (ps)           (ps)          (ps)
=========== ============== ============== ============= =============
vpu_slice   +29.4          +18.5          +5.7          +3.7
vpu_checker +119.3         +115.3         +5.8          +5.0
tranent_vpu +89.7          +101.4         +6.3          +7.1
=========== ============== ============== ============= =============

The slice's worst setup path is the retire pointer into the bank macro's write data with its two hold buffers, and its worst hold path the input ``iss_din[125]`` into ``issue_din[125]``.
The top sign-off read the new partitions' views.

The layout checks pass at every level (``make check-LEVEL``), the scan shift passes on the placed and on the routed netlists of every level (12, 8 and 80 chains), and the placed slice is still proven equal to the RTL (``make eq-vpu_slice``).
From placement to GDS the slice took 76 s, the checker 76 s and the top 123 s, with 4 threads.
The stitch takes 7 s in each partition and 32 s in the top (17 s before).

Not fixed
---------

* The checker gained 170 hold buffers rather than losing some. Its scan shift class went from 216 to 24, but its port class grew from 1,256 to 1,636: its tree is 10 ps longer at FF (mean arrival 106.2 against 95.7 ps), and its input registers lie 15 to 18 ps after the reference register. The paths from the slices' write streams now end with 16 to 19 ps of hold slack after three buffers each, so the repair on placement estimates pads them by about one buffer more than the routed layout needs.
* Ports are the largest class at every level. A partition input may change at the mean clock arrival (``-min 0``), and the derates on the tree to the reference register are never removed, so each input needs 15 to 25 ps at FF. The partitions' outputs hold for 29 ps (slice) and 33 ps (checker) past the mean with no buffer, so a hold budget shared between the two sides of each partition port would remove most of these buffers, but the sign-off configuration holds every partition input to a minimum delay of at most 0, as the specification's port budgets do. The top's west inputs (``din_data``, 1,269 buffers) are the customer's link with a minimum of 0.
* Macro inputs keep their padding. The SRAM and bank macro views ask for 50 ps of hold. A trial asked the tree builder for the checker's three SRAM clocks 30 ps early, as a pin latency that it builds as skew: the SRAMs came 15 ps earlier against the registers, but the whole tree grew by about 40 ps (to 220 ps at SS, over the 200 ps budget). In the slice an earlier bank clock would cost setup on the write data, which is the slice's worst path.
* Repairing hold only on the global routes and not after the clock tree (runs hold-s6, hold-c6 and hold-t6) gave the fewest buffers in the slice (1,176) and the checker (2,407), but the slice then missed setup by 3.0 ps after detailed routing, because the hold buffers went onto the bank write paths after the last setup repair. Repairing after the tree only where hold fails (a margin of 0, run hold-c7) left the checker at 2,656.
* The specification's section "Scan" still describes the chains as running north along the west half of a strip and back south along its east half.
* Setup is lower than before in the slice (11 ps in sign-off) and the checker (4 ps), and the slice's hold is 2 ps thinner, although both pass. The slice's loss sits on one bank write path that carries hold buffers for the macro's 50 ps hold, so it belongs with the macro inputs above.
* Only sign-off's timing was run on these layouts, none of its other checks, and flat timing was run only on the sign-off runs of bc6cf3d.
