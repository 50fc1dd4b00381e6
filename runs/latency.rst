Latency change
==============

The requirement bounds the latency from an operation's arrival at the west port to its checked result at the east port at 16 cycles.
The frozen RTL of d73c847 met it only for an operation that did not wait: behind hazard waits the run ``latency_bound`` read 18 cycles for five dependent register operations and a VOUT, and 27 for a VST, a VLD of the same line and a VOUT (design review, case R2).
The specification was changed first (commit ab47af8, "Pipeline and latency"), reviewed from the requirements and the changed text alone (findings L1 to L3 and R5 to R13), and then built (be54419 and 265edde).

Cause and change
----------------

Three things made up the latency behind waits:

* An idle latency of 13 cycles, of which two registers lay on the shadow record's path alone: the slice's write-stream register and the checker's input register. Both were taken out, so the record leaves the execute 2 registers in the write stage and the compare takes the shadow record straight from its slice. The idle latency is 11 cycles.
* A one-cycle wait behind every register producer issued in the previous cycle, and a wait of 13 cycles for a VLD behind an uncommitted VST of its line. ALU, shift, VIN and VLD results are now forwarded at distance 1 from the execute 1 register, and a VLD takes the data of a VST issued up to seven cycles before from its own copy's pipeline, by a store distance that the sequencer decides once at issue and carries to both copies. Only a VMUL or VACCR producer still costs one cycle, and no load waits: the store buffer has eight entries, the most that any sequence fills.
* Six credits, which let a sender queue enough operations behind a wait to add more than five cycles. Each link now has five, and one operation credit is held back while operations wait (specification, "Credits").

The first placement of the new slice missed by 61.5 ps on the accumulate path and by 49.9 ps on the new distance-1 select, whose single flops each drove 128 to 328 loads. Each lane now has its own copy of those selects and of the execute 1 control bits (265edde), and the routed slice met +21.6 ps in the flow.

Before and after
----------------

The cases of the frozen bench, played on the frozen RTL and on the new RTL (the bench's expectations were still the old ones, so the new figures come from its LATENCY lines):

============================================================== ========== ==========
Case (run)                                                     d73c847    be54419
============================================================== ========== ==========
No hazard (``hazards``)                                        13         11
VADD, then VOUT of its result (``hazards``)                    14         11
VMUL, then VOUT of its result (``hazards``)                    14         12
VIN, then VOUT of its register (``hazards``)                   14         11
VLD, then VOUT of its register (``hazards``)                   14         11
VST, VLD of the same line, VOUT of another register            26         11
VST, VLD of the same line, VOUT of the loaded register         27         11
VMAC or VMACZ, VACCR, VOUT (``hazards``)                       13         11
Five dependent register operations, VOUT (``latency_bound``)   18         12
VST, VLD, VOUT of the loaded register (``latency_bound``)      27         11
VLD meeting a full store buffer (``loadstore``)                up to 15   11
VOUT behind a VIN that waits for its word (``vin_credit``)     14         12
Failing operation's replayed VOUT (``mismatch_one``)           25         21
============================================================== ========== ==========

The VIN case counts from the data-in word, because the sender held the word back, which the interface no longer allows.

Layout
------

The change reached the layout in four steps.

* The floorplans derived each outline from the synthesized area, so the first slice came out 109.7 um wide (run latency-s1). The outlines frozen at the first freeze are now constants in the floorplan scripts.
* In the slice, the first placement missed by 61.5 ps on the accumulate path and by 49.9 ps on the new distance-1 select, each driven by one flop for 128 to 328 loads. A copy for each lane fixed both. The global routes then left one or two horizontal edges one track over at the north-east corner of a south bank macro (latency-s2, latency-s3), which routed with no reduction on the horizontal layers (latency-s4, +21.6 ps, but +1.1 ps of hold).
* With the scan chains kept to their clock gates (run record "Hold buffers by cause"), the slice closed at +25.0 ps and +8.0 ps of hold in the flow (latency-s5).
* The checker did not hold the eight-entry store buffer in its outline of 49.68 um. It started at 60.9%, placed at 132% routing demand with 157 crowded places, and its detailed route grew from 1,433 to 1,701 violations in the third pass (latency-c1), so it was stopped. The strip gave the checker 6.48 um in the same frozen die (specification, "Outlines"). At 56.16 um it started at 53.3% and routed with no violation, +32.1 ps and +8.9 ps of hold (latency-c2), but the plan-figures check then failed its starting utilization of 52% (plus or minus 0.5). At 57.024 um it starts at 52.4% (latency-c3).

The shadow records now go straight into the compare. At the checker's first placement the worst path ran from ``s0_wr_data`` through the compare into ``fault_mismatch`` at -186.2 ps against the budget of 472 ps outside, and the repair after the tree closed it. In sign-off timing alone the checker has +35.8 ps and the slice +36.7 ps (runs try-c1 and try-s1).

Hold buffers
------------

============ ========== ========== ==========
Level        35b7cd2    dbc0e2f    ac9add1
============ ========== ========== ==========
vpu_slice    3,027      1,704      1,704
vpu_checker  2,475      1,945      2,219
tranent_vpu  18,607     2,834      4,287
whole chip   33,190     11,595     13,322
============ ========== ========== ==========

The layouts are those of runs hold-s1, hold-c1 and hold-t1 (35b7cd2), latency-s5, latency-c2 and latency-t1 (dbc0e2f), and latency-s5, latency-c3 and latency-t2 (ac9add1).

The layouts of ac9add1 are the ones signed off. The top's count moved from 2,834 to 4,287 with the strip 0.864 um narrower, mostly on ports (1,925) and on the partitions' output paths (1,264), and its setup in the flow from +81.4 to +59.8 ps.

Counted by ``make hold-LEVEL`` on the routed blocks, with the four slice copies in the chip's total.

Bench and mutants
-----------------

The bench times every operation from the ports alone, because sign-off's design check refuses a probe inside the design: commits are in issue order and at most one a cycle, so an operation k places ahead of a VOUT committed at least k cycles before that VOUT's result. This gives an upper bound on each latency, exact where the commits in between are back to back. The case generator refuses a case in which its own model of issue and credits times an operation above 16.

=============== ================== ==========================================
Run             ``latency_cycles`` Notes
=============== ================== ==========================================
workload        11                 16.0 MACs and 1.0 operations a cycle
dependent       12
loadstore       11                 VST and VLD of one line at every distance
vin_credit      15                 words sent ahead of their VINs
mismatch_one    12                 fault-free segments and the failing one
mismatch_fatal  11
bank_errors     11
spad_errors     11
core_reset      11
apb_reset       11
apb_regs        11
hazards         16                 the three arrival patterns, L1, R5, R6
latency_bound   11 and 12          the review's two cases (own check)
=============== ================== ==========================================

``fault_mismatch`` rose 11 cycles after every failing operation's arrival.

Every operation that the next VOUT bounds only loosely is now timed exactly in a copy (from commit 92e9c95).
At the end of each ``hazards`` segment, copies of the chains of review case R5 and of the queue kept full repeat each operation's chain from its idle time and stop after it, with a VOUT of r0 behind it.
That VOUT issues in the next cycle, so it times the operation exactly, and the bench requires the time to equal the model's latency.
The case generator refuses a case in which a loose operation has no copy with the same operations, registers and gaps since its idle time.
``make hazards-probe-bad`` sends the probes late and must fail ("probe timed at 19 cycles, expected 11").

Fault segments now close with VOUTs of r0, which no fault reaches, so every operation that no replay delays is held to 16 cycles as well.
Operations that are replayed, or queued while a replay runs, stay bounded by ``fault_mismatch`` under review case R8.
The timing model now runs on until a flush that falls due after the last issue has replayed, which it did not before, so those operations of ``apb_reset_fault`` were not marked replayed.

The case "flush behind a commit" runs in ``spad_errors`` (segment ``spad_errors_flush``).
A bit-cell fault in read copy A of both copies of slice 1 (``+upset_g``, register 24) fails B alone at distance 8, where the main copy forwards and the shadow copy reads the bank, and the replay reads the bank in both.
``make flush-commit-bad`` sends B two cycles late, so that both copies read the bank, and must fail ("0 rises of fault_mismatch").

============================================ ===================================== ========================================
Figure                                       release-1                             gaps-2
============================================ ===================================== ========================================
``hazards`` operations timed exactly         547, and 69 held to the model's bound 695 with 34 probes, covering all 69
Fault segments timed against 16 cycles       1 segment, 41 operations              25 segments, 967 operations, worst 12
Replayed or queued behind a replay, worst    21 cycles (``mismatch_one_fault``)    33 cycles (``mismatch_one_accumulate``)
Flush behind a commit                        not a test                            one mismatch, 11 cycles, B and C once
``bench_max_latency_cycles``                 16                                    16
Branch coverage of the top                   256 of 258                            256 of 258
============================================ ===================================== ========================================

The 33 cycles come from blocks of ``mismatch_one_accumulate`` whose injection has ``COUNT`` 2, so the replay fails once more and its operations are replayed twice.
The earlier record gave 21 cycles because only ``mismatch_one_fault`` was timed. These operations are inside the exception of review case R8, which the customer must still accept.
Every operation of the fault segments is timed, marked replayed, or never committed because it comes after ``fault_fatal`` (15 operations).

What the bench still does not show:

* The two branches of ``rtl/vpu_sequencer.sv`` at lines 373 and 374 (the ``else`` arms of the flush select, a flush that meets a replay still reading the ring) are not reached, so the top's branch coverage stays at 99.2%.
  The reasoning that they are unreachable is that every flush comes exactly 10 cycles after its operation issues, the replay walk is never slower than the first issue, so it ends within 9 cycles of the flush, and the next flush can only come from an operation issued at or after it.
  A proof over the whole top with the open formal tools was stopped undecided after about 26 minutes, and nothing of it is committed.
* That B's flush in ``spad_errors_flush`` lands on the exact edge of A's bank write follows from A and B issuing in consecutive cycles. The ports cannot show the edge itself.
* The chain that the credits keep going has a VOUT after every second multiply, so it peaks at 15 cycles, not the 16 that multiplies alone would reach. The 16 cycles are reached behind the burst and in case L1.

The new ``loadstore`` and replay cases killed the store buffer's drain order, one entry's newest-store flag and the replay's store distance, which first survived.
The surviving mutants and what answers each are in the run record "Mutant survivors".
