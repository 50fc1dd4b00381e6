Design review
=============

The architecture plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan.
Each worked concrete cases through the plan and reported only faults that it could show with a failing case.
The findings fall into three groups: ordinary operation (O), limits, errors and mode changes (E), and budgets (B).
The limits, errors and mode changes were covered by three findings, not five, and scan and mode changes were not reported on, so they had no review.
The specification (doc/plan.rst) holds every fix below.

Bench runs are named by their plusarg (``+test=NAME``) in the top-level testbench. Model checks are the two models that ``make model`` runs.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - ADD r1 issued in cycle 1 and SUB r4 = r1 - r5 issued in cycle 4: the old scoreboard released SUB once ADD left execute, but SUB selected its operands when ADD's result was in no forwarding source. Both copies computed the same wrong r4, and it committed.
     - serious
     - The second execute register feeds the operand stage and execute 1. The stall rule is a distance of two cycles.
     - Pipeline model (every distance); bench run ``dependent`` (distances 1 to 12)
   * - O2
     - A 6-entry commit buffer with a registered commit and a macro that returns the old word on a read during write: a reader at distance 10 or 11 takes a stale value in the main copy only, so error-free traffic mismatches and replays.
     - serious
     - Eight entries, with the depth derived in the specification from the commit arrival and the macro's read-during-write behaviour.
     - Pipeline model (eight entries pass, six fail); bench run ``dependent`` at full rate with ``fault_mismatch`` required low
   * - O3
     - An accumulator read that waits for the MAC's commit: 16 MACs, an accumulator read and a VOUT per output run at 0.58 operations a cycle, and the VOUT's latency is 27 cycles.
     - serious
     - VACCR reads the working accumulator, forwarded from the accumulate stage.
     - Bench run ``workload`` (``macs_per_cycle``, ``latency_cycles``); bench run ``hazards``
   * - O4
     - A 4-entry FIFO equals the credit loop, so one more register in the sender or the credit path gives 0.8 operations a cycle.
     - minor
     - Six entries per link.
     - Bench run ``vin_credit`` (a sender with one extra cycle in its loop)
   * - O5
     - The single-port scratchpad stalls a load that meets a store commit, so VST and VLD streams run at 0.73 to 0.92 operations a cycle.
     - minor
     - A 2-entry store buffer in the checker that writes in a free port cycle and forwards to a matching load, with the sequencer holding a load that would overflow it.
     - Bench run ``loadstore`` (alternating stores and loads, rate printed)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Three operations queued and a credit in flight when ``rst_n`` is asserted: the FIFO clears, no credit is sent, and after release the sender holds none and never sends again.
     - serious
     - The receiver grants every credit after its reset ends, one per free entry. A sender's count is zero in reset, and the senders share ``rst_n``.
     - Protocol model (credits across a core reset); bench run ``core_reset``
   * - E2
     - A mismatch in cycle 12 gives a replayed result in cycle 25, and the old safety outputs said nothing until the replay ended or the third attempt failed (cycle 37).
     - serious
     - ``fault_mismatch`` rises in cycle 13 of the failing operation. The bound holds without mismatch, and the specification states the replay latency.
     - Bench runs ``mismatch_one`` (fault within 16 cycles of arrival, replayed result) and ``mismatch_fatal``
   * - E3
     - A double error in a scratchpad line, or a wrong line from a stuck address bit, gives equal writes in both copies, which commit silently.
     - serious
     - A record with an error flag never commits and counts as a mismatch. The check bits of the scratchpad and of the register bank cover the address.
     - Bench runs ``spad_errors`` and ``bank_errors`` (double error: a fault and no commit)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A, B using A, and a VOUT of B took 17 cycles, and a MAC, accumulator read and VOUT took 26, against the bound of 16.
     - serious
     - The bound is defined for an operation that does not wait, and the stalls shrink (O1, O3). The specification's latency table gives a worst-case row for each hazard.
     - Bench runs ``workload`` (``latency_cycles``) and ``hazards`` (each hazard's latency)
   * - B2
     - Six commit-buffer entries cap register writes at 0.75 to 0.86 operations a cycle.
     - serious
     - As O2.
     - As O2
   * - B3
     - A slice of 88 x 77 um cannot hold 26,000 cells at 53%: 5,200 scan flops at 0.36 um2 and the rest at about 0.1 um2 need about 90 x 90 um.
     - serious
     - The slice is re-derived as about 95 x 90 um and the outline as about 315 x 202 um. Trial synthesis sets the final size.
     - Layout check script on the placed slice (utilization)
   * - B4
     - A sequencer strip of 25 um holds the top's 7,300 flops at 72% before any logic.
     - serious
     - About 36 um.
     - Layout check script on the placed top (utilization)
   * - B5
     - 400 ps of insertion at the result register against a budget from the clock pin leaves no room for the ECO's 470 ps, unless the top's tree balances the partitions' insertion delay.
     - serious
     - Each partition's insertion is budgeted at about 200 ps at SS, the top drives its clock pins early by that amount, the port registers arrive within the port-register window, and the 120 ps ECO margin counts from the mean arrival.
     - The plan-figure check (port-register skew and insertion delay of each partition: slice 176.8 ps, checker 146.0 ps at SS against 200 ps). The east output slack with 470 ps applied as a trial is not run yet
   * - B6
     - The three scratchpad macros fit in no single row or column of a 50 x 176 um checker, and a stacked pair leaves too few M4 tracks for the west pins.
     - minor
     - Staggered macros with each data macro's pins facing the compare logic, a taller checker, and more than 100 um of each edge free for pins. The shadow's load delay stands in the top's channel.
     - Layout check script on the placed checker (keep-outs, pin edges)

Second review of the plan
-------------------------

Four more cases were reported from a reading of the plan against the requirements, without a run.
Each was turned into a bench case or an own check and run on the design as it stood; the column "Result" gives what that run showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 30 22

   * - Id
     - Failing case
     - Result
     - Fix
     - Covered by
   * - R1
     - Three VSTs in consecutive cycles, then twelve VLDs of other lines in consecutive cycles: the third store commits while loads hold the scratchpad port, and a two-entry store buffer would lose it or a load.
     - did not hold
     - None needed at the time, because the sequencer held a VLD whose read would find its copy of the buffer occupancy full. Since the latency change (R2) no load waits, and the store buffer has eight entries, the most that any sequence can fill (specification, "Scratchpad and store buffer").
     - Bench run ``loadstore`` (the review's sequence, lines 200 to 202, and seven stores followed by seven loads of other lines)
   * - R2
     - Hazard waits add up: five dependent register operations and a VOUT take 18 cycles from arrival to result, and VST, VLD of the same line and VOUT take 27, against the requirement's 16, which has no exemption for hazards.
     - held
     - The bound holds for every operation, waits included. ALU and shifter results are forwarded at distance 1, an uncommitted store's data is forwarded to a load of its line in each copy, a credit is held back while operations wait, the idle latency is 11 cycles and each link has five credits (specification, "Pipeline and latency"). The review of this change follows (L1 to L3).
     - Pipeline model (latency invariant of 16 cycles over every arrival pattern); own check ``make latency-bound`` (the review's two cases); every bench run without an injected fault checks each operation against 16 cycles (figure ``latency_cycles``)
   * - R3
     - The sequencer returned its six credits in the first cycles after reset, so a sender that left reset a few cycles later lost them and the link hung or ran below full rate.
     - held for the plan
     - The first credit now waits for the memory clear (R4), 296 cycles after the release, and the interface specification requires every sender to have left reset within 290 cycles.
     - Bench run ``core_reset`` (senders leave reset six cycles after the core; all credits (six then, five since the latency change) and full traffic follow)
   * - R4
     - Register banks and scratchpad lines hold arbitrary words at power-up, different in each copy, so reading one that was never written mismatches and ends in ``fault_fatal``. The accumulators were already cleared by every core reset.
     - held for the memories; the accumulators were already cleared
     - A memory clear after every core reset: the sequencer issues VACCR to each register and VST of r0 to each line through the normal pipeline, before the first credit.
     - Bench runs ``core_reset`` (reads of registers, lines and accumulators never written, after power-up and after a reset in mid-traffic) and ``apb_regs`` (a stored double error does not outlive a reset); the macro models start with random words in every run

Review of the latency change
----------------------------

The change that answers R2 was reviewed in the same way, from the requirements and the changed specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 30 22

   * - Id
     - Failing case
     - Result
     - Fix
     - Covered by
   * - L1
     - With L = 12 and C = 5 (or L = 13 and C = 4), four independent operations at full rate and then a chain of dependent multiplies: the last independent operations return their credits before any operation waits, so the held-back credit does not help, and the fifth multiply of the chain waits 5 cycles (17 in all).
     - held
     - A third arrival pattern in the specification, which gives L + C <= 16 for C up to R + 2. The design has L = 11 and C = 5.
     - Pipeline model (latency invariant); bench run ``hazards`` (a full-rate stream that turns into a chain of dependent multiplies)
   * - L2
     - A VIN at cycle 0 whose word arrives at cycle 6, then an independent VADD at cycle 1: the VADD issues behind the VIN at cycle 8 and takes 17 cycles. Counting a VIN from its word's arrival also eased the requirement.
     - held
     - Every operation counts from its own arrival. The interface requires a VIN's data-in word no later than the VIN, and the data-in credits let a sender send words ahead. Operations flushed and replayed behind a mismatch are bounded by ``fault_mismatch`` within 16 cycles of the failing operation's arrival.
     - Interface specification ("Credit links"); bench run ``vin_credit`` (words sent ahead of their VINs)
   * - L3
     - A VST to line A commits in cycle 12 and a VLD of line A reads the shared line before the commit: the main copy forwards because the store is still uncommitted, the shadow two cycles later sees it committed and keeps the old raw line, and a fault-free part raises ``fault_mismatch``.
     - held
     - The sequencer takes the decision once, at issue, as the store distance in the issue bundle, and both copies forward alike from their own pipelines.
     - Pipeline model (both copies and the shared read); bench run ``loadstore`` (VST and VLD of one line at every distance up to the commit, then VOUT)
   * - R5
     - The held-credit rule read as "the operation at the head of the FIFO waited" misses a wait in the bypass and an operation written in the issue cycle: five VMULs, each reading the one before, sent in cycles 1 to 5 after a VMUL in cycle 0 with a turnaround of two, then a VADD of the last result in cycle 6, which takes 17 cycles.
     - held for the text; the RTL already counts both
     - The rule now names the bypass and counts an operation written in the issue cycle (specification, "Credits"; interface, "Credit links").
     - Bench run ``hazards`` (the review's sequence); pipeline model (latency invariant with any turnaround)
   * - R6
     - A held credit falls due in the same cycle as the credit of the operation that empties the FIFO (VMUL r1, VADD r2 of r1, a third operation in cycles 0 to 2). Merged on the one-bit credit output, one credit would be lost for good each time.
     - did not hold
     - The held credit joins the owed credits, which leave one a cycle, so it leaves a cycle later. The text now says so.
     - Bench run ``hazards`` (the sequence repeated, then a full-rate stream at one operation a cycle and five credits counted when idle); pipeline model (credit conservation)
   * - R7
     - The first replayed operation is issued in the cycle of ``sq_flush`` and could take a store distance from stores issued after it before the flush (a failing VLD of line 20, four NOPs, a VST of line 20), and read a commit-buffer entry that was never written.
     - did not hold
     - The operation issued in the flush cycle gets distance 0, as the RTL already did. The text now says so.
     - Bench run ``mismatch_one`` (the review's sequence with REC and ``COUNT`` 1: one mismatch, the old line read)
   * - R8
     - An operation that arrives in the cycle of a failing compare is not replayed, but issues after the replay and takes 21 cycles, outside the exception as first written.
     - held
     - The exception covers every operation issued between a flush and the end of its replay, bounded by ``fault_mismatch``, which is sticky. This departs from the requirement's bound and is listed for the customer's acceptance.
     - Bench run ``mismatch_one`` (every latency recorded, only operations behind the replay past 16)
   * - R9
     - Gating ``wr_valid`` with the incoming ``cm_flush`` would put a port-to-port path through the slice with a negative budget.
     - did not hold
     - The gate uses the slice's registered flush, so no input reaches ``wr_``. It passes the record of the cycle in which ``cm_flush`` is at the slice's port and drops the record of the next cycle, which carries the old epoch and which the checker's epoch check would also drop.
     - Sign-off timing of ``vpu_slice`` (port budgets)
   * - R10
     - The eight-entry store buffer takes the checker past its starting utilization of 52% inside the frozen outline (estimate 57.4% before the lookup logic).
     - held
     - The outline stays as frozen, as the freeze requires. The starting utilization applied when the outline was derived, and the measured figure after the change is given in "Placement results".
     - Layout of ``vpu_checker`` (utilization at placement)
   * - R11
     - The interface gave ``fault_mismatch`` 13 cycles after the failing operation's arrival, the plan 11.
     - held
     - Corrected to 11, and within 16 when the operation waited.
     - Bench run ``mismatch_one``
   * - R12
     - The model sections, the bench table and the protocol model's credit count described the old timing, and the cited proof of the bound was not in them.
     - held
     - The pipeline model was extended to the new timing, credits and store forwarding, and the sections were written again from its runs.
     - ``make model``
   * - R13
     - The six-entry commit-buffer run that must fail now passes, since the main copy needs six entries.
     - held
     - The run that must fail was replaced (see "Model checking").
     - ``make model``

Speed grade of 1.15 GHz
-----------------------

The plan for a speed grade of the same block at 869 ps was reviewed in the same way, from the requirements, the released figures and the plan.
Scaled from the release, every slack falls by the difference of the periods, about 36 ps in the partitions and 8 ps at the top before any change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The checker starts at 52.41% against 52% and a tolerance of 0.5 points inside a fixed outline, about 9.5 um2 of cells to spare, and a netlist synthesized for the shorter period grows past it.
     - serious
     - The grade lays out the base's synthesized netlists and gains speed by Vt and sizing after placement. No level was synthesized again.
     - ``make plan-figures`` at the grade: slice 52.70%, checker 52.41% (grade-checks)
   * - G2
     - With 380 ps outside, the east outputs fall to about +115 ps, below the 120 ps that ECO readiness needs, and the checker's result-output budget leaves the top some 52 ps for the moved route.
     - serious
     - The checker's result outputs take 70% of the period outside at the grade, so the top keeps 138 ps, and the base's east path carries no hold buffers on its worst bits. The revision's repair stays on the port paths.
     - ``make eco-trial`` at the grade: west +171.0 ps, east +173.5 ps at 380 ps (g5); sign-off of the grade's ECO revision (signoff-ge1)
   * - G3
     - A change to shared scripts could move the released 943 ps layout.
     - serious
     - Every grade change sits behind a setting whose default is the base's, and ``make signoff-1150`` fails unless the base's DEF and GDS equal those of release 1.0.1.
     - ``make release-sums`` (8 of 8 files equal, run base-3) and its twin ``release-sums-bad``, steps of ``make signoff-1150`` up to release 1.1. The reset fixes below (C1 to C4) change the RTL, so the base is laid out again and the check stands outside sign-off.
   * - G4
     - A period of 870 ps is a 1.149 GHz part.
     - serious
     - The period and the crossing bound are 869 ps, rounded down as 943 ps was.
     - The grade's locked limits, compared by the lock check of each grade run (signoff-gs2, -gc2, -gt1, -ge1)
   * - G5
     - The macros' power for IR drop was the 943 ps figure, though the SRAMs switch more often at the shorter period.
     - serious
     - The grade's bars scale it by 943/869 (0.87, 4.35 and 2.72 mW).
     - The grade's locked limits and the IR check of each partition's grade run: 0.80% (signoff-gs2), 0.30% (signoff-gc2)

Core reset
----------

Four faults around the core reset were found with legal input on the RTL of release 1.1, after the reviews above.
Each has a bench run that fails on that RTL and passes after the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A pulse on ``rst_n`` with no ``clk`` edge inside it: the sequencer left reset at the first edge of the partitions' reset and took the checker's last commit, flush or ``fault_fatal``, formed from records of before the reset. A flush left the epochs apart, so the memory clear was dropped and the credits never came; a commit moved the ring's tail one ahead, so the next replay started one late and ``COMMITS`` read 1.
     - serious
     - The sequencer and the core side of the APB registers take the synchronized core reset and a copy one edge later, so they stay in reset through the first edge of the partitions' reset (specification, "Resets").
     - Bench run ``short_reset``; ``make proof-reset_pulse`` (order of the resets, with a damaged copy of the top that must fail)
   * - C2
     - A pulse in a cycle with a credit high: the credit stayed high until the next edge, and a sender that left reset with the pulse counted a sixth credit and sent an operation that the sequencer dropped.
     - serious
     - Both credit outputs are gated by the synchronized core reset, which falls with ``rst_n`` (interface specification, "Credit links").
     - Bench run ``credit_reset`` and the bench's check of both credits 50 ps after every fall of ``rst_n``; ``make proof-reset_pulse``
   * - C3
     - A core reset that ``pclk`` does not see returned the core's copy of ``RETRY_LIMIT`` to 3 while the APB side read 1, until the next core-register access. The read snapshot and the response flag also changed in a core reset between the acknowledge and the APB side's capture, against their crossing entry.
     - moderate
     - The core keeps its copy through a core reset and returns it to 3 only with an APB reset. The snapshot and the response flag change only in the cycle of a request.
     - Bench run ``retry_reset`` (pulses of 300 ps and 1.5 ns with APB idle, then a cell-fault mismatch that must be fatal at once)
   * - C4
     - ``res_data`` took a result word at the first edge of the checker's reset while ``res_valid`` was low.
     - minor
     - The checker's reset holds off every compare, which also keeps the scratchpad from a store in its reset.
     - Bench run ``result_reset``; the bench checks ``res_data`` through every reset
