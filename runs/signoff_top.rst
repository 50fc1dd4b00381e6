Sign-off of every level after the memory clear
===============================================

The memory clear after a core reset (commit 3d78a1f) changed only the top's RTL, but every level's testbench runs the whole design, so both partitions were signed off again and the top was built and signed off for the first time.
The partitions' layouts did not change.

Partitions
----------

``vpu_checker`` passed at once (signoff-c4).
``vpu_slice`` passed every check but the record (signoff-s6), because the workload's power moved with the clear's traffic:

::

   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 64.469, recorded as 65.844 (within 1.32)

A second full run with ``--record`` (signoff-s7) wrote the new figure to runs/signoff.csv and passed.

============================== ============== ============== ==============
Figure                         signoff-c4     signoff-s6     signoff-s7
============================== ============== ============== ==============
Level                          vpu_checker    vpu_slice      vpu_slice
Setup slack, func, SS          +119.3 ps      +29.4 ps       +29.4 ps
Hold slack, FF                 +5.8 ps        +5.7 ps        +5.7 ps
Power (workload, TT)           23.35 mW       64.47 mW       64.47 mW
Static IR drop                 0.28%          0.74%          0.74%
Lines and branches covered     100%, 100%     100%, 100%     100%, 100%
Mutants (all, control)         90%, 95%       not read       100%, 95%
Verdict                        PASS           FAIL (record)  PASS
Time at ``-j 4``               29 min         36 min         29 min
============================== ============== ============== ==============

Top
---

The first runs on the top each stopped at the first failing group, which was fixed and built again before the rest had run.

* signoff-t1 (route-t4) failed two groups. The two byte-offset bits of ``paddr`` are unread, and 315 ports met logic or a partition's pin with no buffer between:

  ::

     fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
     fail port_buffers: 315 ports meet logic with no buffer or pad between: din_valid, paddr[10], paddr[11], paddr[2], paddr[3] and 310 more

  The APB registers decode whole words, so the two bits are listed with that reason.
  The top's clock-tree stage now buffers every port, as the partitions' already did (route-t5).
* route-t5 left the 257 result nets without buffers, since the flow held them with ``dont_touch`` to keep them free of repeaters for the ECO. The ECO trial saw the checker's pin drive the port directly, and signoff-t2 was stopped before any group had finished.
* With the result nets released for their buffers (route-t6), no row east of the checker could take them, so they were placed in the channel west of it. signoff-t3 then failed on slew:

  ::

     fail slew/func/SS: 12 pins over; worst wire19640/A 0.3699 ns (at most 0.32), u_checker/res_data[184] 0.3671 ns (at most 0.32)

  The east outputs kept only 104.7 ps of slack, below the ECO's margin of 120 ps.
  A column of rows 2.376 um wide east of the checker's halo now holds the buffers beside their pins (route-t7), which gives 222.5 ps and a die of 343.008 x 209.520 um.
* signoff-t4 (route-t7) passed electrical, slack and every layout group, and failed on crossings:

  ::

     fail unlisted/func: 2 crossings with no [[crossing]] entry: u_apb_reset_sync.stage2 (pclk) to u_regs.u_apb_ready_sync.stage1 (clk), u_core_reset_sync.stage2 (clk) to u_regs.u_core_ready_sync.stage1 (pclk).
     fail synchroniser/u_regs.*: logic ahead of u_regs.bank_inject_arm joins u_regs.hold_data[1], u_regs.hold_index[0], u_regs.hold_index[1] and 3 more and can glitch ...

  The configuration had called every crossing out of ``u_regs`` a synchroniser, but only the request and acknowledge toggles are. The access and read data that they qualify are now listed as qualified crossings, and the two reset-done levels as synchronisers.
  A run of the crossing check alone then showed that the pclk chain ended on ``u_regs.u_core_ready_sync.stage1``, which must feed its second stage and nothing else.
  The scan stitch had not seen it as a synchronizer, because its source is a reset synchronizer flop without a scan twin; it now pairs a first stage fed from any flop of another domain.

Detailed routing also took 6.7 ps of hold from the scan paths between replay ring entries at FF in route-t3 (-1.7 ps), so the top's repair on global routes now aims 12 ps beyond zero.

Final runs
----------

Commit d73c847 changed the scan stitch, which moved the top's placement, and the GDS writer, which now leaves out the date, so every level was built again and signed off again.
The partitions' DEF files came out with the same sums as before, and both passed (signoff-c5 in 18 minutes, signoff-s8 in 27 minutes).

The top's run signoff-t5 (95 minutes at ``-j 8``, 42 of them in DRC) passed every check of the design, its timing and its layout:

::

   PASS  crossings    7 of 7 items passed, 350 s
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed, 259 s
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed, 1870 s
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed, 1963 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  levels       0 of 2 items passed, 0 s
           fail vpu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tranent_vpu: run once with --record, and commit it

It started while the partitions' runs were still writing their folders, so it found no partition verdict on the new GDS, and the top had no recorded figures yet.
Without those verdicts it also left the partitions' power out of the top's IR drop, so its 0.52% counts only the top's own 6.4 mW.

Run signoff-t6 repeated it with ``--record``. It found the partitions' runs, added their power (4 x 64.5 mW and 23.3 mW, 288 mW in all) and failed static IR drop:

::

   FAIL  ir           0 of 2 items passed, 1451 s
           fail drop/VDD: 2.5451 % (at most 2), 17.8 mV at u_checker (311.964, 104.76)
           fail drop/VSS: 2.2361 % (at most 2), 15.7 mV at u_checker (311.772, 104.76)

The supply is fed over the full length of every M7 strap, which are the top's pins, so the drop lies between them and the partitions.
The current file ``ir/VDD.current.csv`` shows each partition's whole current leaving the M7 straps through the V6 cuts of the single M6 strap over the partition's centre, 5.5 mA per cut over a slice, rather than over the partition's 40 M5 supply pins.
The checker is the narrowest partition, so only four or five M7 straps cross that M6 strap over it, and it shows the largest drop although it draws the least current.
The run was stopped there. A denser M7 grid, more V6 cuts over the checker or a partition current spread over its pins would lower the figure; none is built, and the item stands in signoff/pending with the record and levels items that the stopped run left.

=============================== ============= ============= =============
Figure                          signoff-s8    signoff-c5    signoff-t5
=============================== ============= ============= =============
Setup slack, func, SS           +29.4 ps      +119.3 ps     +39.3 ps
Hold slack, FF                  +5.7 ps       +5.8 ps       +6.5 ps
Setup slack, shift, SS          +6.68 ns      +6.74 ns      +0.55 ns
Mean clock arrival, SS          176.0 ps      145.5 ps      313.0 ps
Port-register skew, SS          12.5 ps       8.4 ps        11.6 ps
Power (workload, TT)            64.47 mW      23.35 mW      6.41 mW (own)
Static IR drop                  0.74%         0.28%         0.52% (1)
Placed cells                    30,884        10,521        48,238
Router and DRC violations       0 and 0       0 and 0       0 and 0
Lines and branches covered      100%, 100%    100%, 100%    100%, 100%
Mutants (all, control)          100%, 95%     90%, 95%      83.3%, 75%
Verdict                         PASS          PASS          FAIL (levels, record)
=============================== ============= ============= =============

(1) The top's own cells only. With the partitions' power, signoff-t6 measured 2.55%, against 2%.

The top's timing rests on the partitions' Liberty views. The flat timing of the same runs (record "Flat timing across the hierarchy") gives +27.47 ps setup at SS and +1.88 ps hold at FF over all 182,335 cells.

Run signoff-t7
--------------

Commit 491762e doubles the top's M7 straps (5.4 um pitch), and run signoff-t7 was made with ``--record`` on that build (route-t9: +67.6 ps setup and +4.8 ps hold in the flow, 0 router violations):

::

   OPEN  ir           1 of 2 items passed, 1302 s
           fail drop/VDD: 2.0264 % (at most 2), 14.2 mV at u_checker (311.964, 104.76)
   OPEN  mutants      1 of 2 items passed, 1826 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  levels       2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row tranent_vpu:levels: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tranent_vpu:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tranent_vpu (not signed off): 26 passed; failed: levels, record; open: mutants, ir

Both partitions' verdicts were found, and the figures were recorded, so the two rows that signoff-t5 had needed were stale; they are removed from signoff/pending.
With the list as it now stands, the same results leave only the two open items, IR drop on VDD (2.03%, VSS 1.68%) and the mutant bar.
The drop fell by a fifth with twice the M7 straps, so it is not set by M7 alone; the M6 strap over the checker's centre and its V6 cuts are the next place to look.

=============================== ============= =============
Figure                          signoff-t5    signoff-t7
=============================== ============= =============
M7 strap pitch                  10.8 um       5.4 um
Setup slack, func, SS           +39.3 ps      +75.3 ps
Hold slack, FF                  +6.5 ps       +4.4 ps
Setup slack, shift, SS          +0.55 ns      +0.56 ns
Static IR drop, VDD             2.55% (1)     2.03%
Power (workload, TT)            6.41 mW (2)   287.7 mW
Placed cells                    48,238        48,576
Router and DRC violations       0 and 0       0 and 0
Mutants (all, control)          83.3%, 75%    83.3%, 75%
Time at ``-j 8``                95 min        97 min
=============================== ============= =============

(1) From signoff-t6 on the same build, which counted the partitions' power.
(2) The top's own cells, without the partitions, whose verdicts signoff-t5 did not find.


Run mutants-t1: cell faults in the macro models
-----------------------------------------------

Five of the top's survivors needed an error where the ``INJECT`` register can't put one (the shadow slices, slice 1's compare, scratchpad word 1).
Commit 7b4dbb5 gives the macro models permanent bit-cell faults from plusargs and adds three segments to the run ``spad_errors`` (see the specification, "Protection").
Run mutants-t1 (``signoff run signoff/tranent_vpu.toml --only bench,coverage,mutants -j 6`` on that commit, 10 min in all) passes the bench and coverage, and:

::

   FAIL  mutants      2 of 3 items passed, 565 s
           fail pending/all: nothing fails under the pending row tranent_vpu:mutants:all: remove the row
           note: survivor 8 (all): rtl/vpu_event_counter.sv:27: u_regs.u_commit_counter.carry[3] stuck at 0

The bar for all logic is now met, 29 of 30 (96.7%, one more proved equivalent), and its pending row is removed.
The one survivor in that draw is the carry into bit 24 of ``COMMITS``, which needs 2^24 commits.
The control draw is unchanged at 15 of 20 (75%, bar 70%). Its survivors are two clock-gate enables of commit-buffer slots stuck at 1 (power only), the enable of a committed-accumulator gate in reset, and two terms of the APB read-copy condition in ``u_regs`` (``answer_core && response_error`` and ``core_ready && !core_ready_q``); no test reaches them yet.
Without the plusargs, the run ``spad_errors`` fails on ``CORRECTED`` and times out waiting for the miscorrection's ``fault_fatal``, so the new segments do depend on the faults.

Partition runs signoff-s9 and signoff-c6
----------------------------------------

The layout of every level was rebuilt from a clean build folder on 2026-12-20 (no checksums of the earlier build were kept to compare with). The top of commit 491762e gave route-t9's flow figures again (+67.6 ps setup and +4.8 ps hold), and a second build of each level in a side folder gave the same GDS bytes as the first.
With the cell-fault segments in the bench (commit 7b4dbb5), both partitions were signed off again, each with ``-j 4`` from a worktree of that commit:

::

   SIGNOFF PASS vpu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vpu_checker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Their figures equal signoff-s8 and signoff-c5 (slice +29.4 and +5.7 ps, IR 0.74%, mutants 100% and 95%; checker +119.3 and +5.8 ps, IR 0.27%, mutants 90% and 95%), and the bench's twelve runs, gate-level simulation and coverage pass with the cell faults.
The lock check reads "not applicable" in these runs because the worktree has no locked limits beside it; ``signoff run signoff/tranent_vpu.toml --only lock`` in the project's own checkout passes.

Runs ir-t1 and ir-t2: where the top's drop came from
----------------------------------------------------

The drop analysis of run ir-t1 (``--only power,ir``, on a side build, route-t10, with 0.544 um M6 straps in place of 0.288) read 2.25% on VDD, worse than signoff-t7's 2.03% with narrower straps.
Its ``ir/VDD.tcl`` shows how sign-off treats a partition: its power is attached to its supply pins, and ``ir/VDD.current.csv`` shows each pin taking its share at its middle, 104.76 um for the checker, and carrying it along the 0.12 um M5 pin to the nearest M6 strap:

::

   M5,311.9350,105.9460,M5,311.9640,104.7600,2.756e-03
   M6,311.6320,105.9130,M7,311.6320,105.9130,2.756e-03
   M5,311.9350,100.5460,M5,311.9640,104.7600,9.076e-04

About 2.8 mA runs 1.2 um up the pin to the VDD strap, through about 4.6 ohm of M5 at sign-off's 0.463 ohm a square, which is most of the 15.8 mV.
The wider straps had moved the VDD strap's centre from 0.9 to 1.3 um above that point.
The partitions' centre lines all lie at 2.16 um modulo 5.4 um, so commit 214d7b4 places each M6 pair to straddle them (route-t11: +79.0 ps setup and +4.6 ps hold in the flow, 0 router violations, global routes left with 3 tracks of overflow on 3 edges, which detailed routing cleared).
Run ir-t2 on that build:

::

   PASS  drop/VDD   0.779 % (at most 2), 5.45 mV at u_slice_shadow0 (221.676, 158.76)
   PASS  drop/VSS   0.87357 % (at most 2), 6.12 mV at u_checker (311.772, 104.76)

The pending row for the drop is removed.
The figure rests on sign-off's model of a partition, whose current in silicon enters its pins over their whole length; the specification says so under "Power grid".

Run mutants-t2: the accumulators after a core reset
---------------------------------------------------

Control survivor 99 left the committed accumulators of one lane unreset (its clock gate closed in reset).
The bench's segment ``core_reset_after`` was meant to catch that with a flush after the reset, but its first VMAC had committed before the flush and overwritten them.
Commit bc6cf3d adds a flush (a record injection on a VOUT) before that VMAC, so the restore reads the committed accumulators that the reset must have cleared.
Run mutants-t2 (``--only bench,mutants -j 5`` on that commit):

::

   PASS  bench        16 of 16 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 570 s
           note: survivor 8 (all): rtl/vpu_event_counter.sv:27: u_regs.u_commit_counter.carry[3] stuck at 0

All logic 29 of 30 (96.7%), control 16 of 20 (80%).
A first start of the top's full run on commit 214d7b4 was stopped two minutes in, before any result, so that the partitions and the top are signed off with this bench.

Sign-off of every level on commit bc6cf3d
-----------------------------------------

With the final bench, both partitions were signed off again (runs signoff-s10 and signoff-c7, ``-j 4`` each, side by side, 22 and 14 minutes), with the same figures as signoff-s9 and signoff-c6:

::

   SIGNOFF PASS vpu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vpu_checker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Then the top, run signoff-t8 (``signoff run signoff/tranent_vpu.toml -j 8 --record``, 79 minutes, 68 of them in drc), on the layout of route-t11, which commit bc6cf3d builds unchanged from 214d7b4:

::

   PASS  slack        42 of 42 items passed, 163 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  lvs          7 of 7 items passed, 1313 s
   PASS  mutants      2 of 2 items passed, 2160 s
   PASS  drc          3 of 3 items passed, 4068 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tranent_vpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   setup/func/SS   0.089702 ns (at least 0), u_sequencer.clear_hold$_SDFF_PP1_/QN to u_sequencer.u_op_fifo.out_data[33]$_DFFE_PP_/D
   hold/func/SS    0.017844 ns (at least 0), u_sequencer.u_ring.g_entry[0].din_stored[100]$_DFF_P_/QN to u_sequencer.u_din_fifo.out_data[111]$_DFFE_PP_/SI
   drop/VDD        0.779 % (at most 2), 5.45 mV at u_slice_shadow0 (221.676, 158.76)
   drop/VSS        0.87357 % (at most 2), 6.12 mV at u_checker (311.772, 104.76)
   all             96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control         80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   levels          build/signoff/vpu_slice/report.json says PASS; build/signoff/vpu_checker/report.json says PASS

Every level is signed off.
``record`` reads "not applicable" because ``--record`` wrote the 16 figures to runs/signoff.csv, which lands with this record; ``lock`` reads so because the runs were made from a worktree with no locked limits beside it, and ``--only lock`` passes in the project's checkout.
The worst hold is +6.3 ps at FF, on a scan path.

=============================== ============= ============= =============
Figure                          signoff-s10   signoff-c7    signoff-t8
=============================== ============= ============= =============
Setup slack, func, SS           +29.4 ps      +119.3 ps     +89.7 ps
Hold slack, FF                  +5.7 ps       +5.8 ps       +6.3 ps
Setup slack, shift, SS          +6.68 ns      +6.74 ns      +0.56 ns
Static IR drop                  0.74%         0.27%         0.87%
Power (workload, TT)            64.5 mW       23.3 mW       287.6 mW (1)
Placed cells                    30,884        10,521        48,190
Router and DRC violations       0 and 0       0 and 0       0 and 0
Lines and branches covered      100%, 100%    100%, 100%    100%, 100%
Mutants (all, control)          100%, 95%     90%, 95%      96.7%, 80%
Verdict                         PASS          PASS          PASS
=============================== ============= ============= =============

(1) With each partition counted at its own run's power (4 x 64.47 mW and 23.35 mW).

Sign-off of every level after the latency change
------------------------------------------------

The latency change (run record runs/latency.rst) changed the RTL of all three levels, the bench, the scan stitch and the outlines of the checker and the top's strip, so every level was built again and signed off under the lock copied again (goals ``bench_max_latency_cycles`` and ``die_area_um2``).

The first pass on commit 76bbd7c passed both partitions (signoff-s11 and signoff-c8). The plan-figures check then failed the checker's starting utilization (53.3% at 56.16 um, against 52% plus or minus 0.5), so the checker was widened to 57.024 um in the same die (commit ac9add1) and every level was run again. The slice's layout did not change.

Both partitions passed again, side by side at ``-j 4`` (signoff-s12 in 24 minutes, signoff-c9 in 17):

::

   SIGNOFF PASS vpu_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vpu_checker: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The first run of the top (signoff-t9) was started before the partitions' runs had written their reports, and failed only ``levels``, which reads them when the run starts:

::

   FAIL  levels       0 of 2 items passed, 0 s
           fail vpu_slice: no run of its own has judged this GDS; see 'signoff help levels'
           fail vpu_checker: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL tranent_vpu (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Without the partitions' runs, that run also counted no partition power, so its power (5.8 mW) and drop (0.57%) are the top's own.
It was run again once both partitions' reports stood (signoff-t10, ``-j 14``):

::

   PASS  power        4 of 4 items passed, 627 s
           note: each vpu_slice counts with the 64.72 mW of its own run
           note: each vpu_checker counts with the 22.8 mW of its own run
   PASS  ir           2 of 2 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 758 s
   PASS  lvs          7 of 7 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 2219 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tranent_vpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   setup/func/SS   0.065294 ns (at least 0), scan_in[32] to u_slice_shadow0/scan_in[8]
   drop/VDD        0.95929 % (at most 2), 6.71 mV at u_checker (307.32, 104.76)
   drop/VSS        0.85857 % (at most 2), 6.01 mV at u_checker (307.128, 104.759)
   bench_max_latency_cycles   16 (at most 16)
   die_area_um2               71867 (at least 71800, at most 71900)

Every level is signed off on commit ac9add1.
``record`` reads "not applicable" because ``--record`` wrote the figures to runs/signoff.csv, which lands with this record, and ``lock`` because the runs were made from a worktree with no locked limits beside it.
The top's drop rose from 0.87% to 0.96% with the checker's wider outline and the strip's shift, still under its 2%.

=============================== ============= ============= =============
Figure                          signoff-s12   signoff-c9    signoff-t10
=============================== ============= ============= =============
Setup slack, func, SS           +36.7 ps      +37.6 ps      +65.3 ps
Hold slack, FF                  +8.2 ps       +7.9 ps       +6.5 ps
Setup slack, shift, SS          +6.69 ns      +6.57 ns      +0.29 ns
Static IR drop                  0.74%         0.50%         0.96%
Power (workload, TT)            64.7 mW       22.8 mW       287.5 mW
Mutants (all, control)          100.0%, 100%  86.7%, 90%    96.7%, 80%
Verdict                         PASS          PASS          PASS
=============================== ============= ============= =============

The top's hold margin is +6.5 ps at FF, and the checker's +7.9 ps. Coverage is 100% of lines and branches in both partitions and 100% of lines and 99.2% of branches at the top.
