Runs
====

Each row is a run that decided something, failed ones included, and each names the record that explains it.
A commit with a ``+`` means that the run was made on changes over that commit, which land with the record.
Timing is at SS with OCV and uncertainty, ideal clocks and wires estimated from the placement.
The functional figure holds ``scan_en`` at 0, as the functional mode of sign-off does, and the second figure leaves it free, as the flow SDC does.
The routability figure comes from a trial global route of the placed block: the worst demand on what detailed routing fills with ease, and the share of the die over 100%.
Hold, DRC and IR drop are not judged before the clock tree and routing.

=========== ========== ======== =========== ================== ================ ================== ==================== ===== ========== ================ ======== ======================
Run         Date       Commit   Level       Stage reached      WNS (ps)         TNS (ns)           Routability          DRC   Cell area  Outline          Start    Record
                                                               func / all       func / all                                    (um2)      (um)             util.
=========== ========== ======== =========== ================== ================ ================== ==================== ===== ========== ================ ======== ======================
first-s     2026-12-19 6c7f2c8  vpu_slice   global placement   -88.8 / -88.8    -11.13 / -11.13    114%, 2% over 100%   n/a   4,546      118.8 x 90.7     52.9%    place_first.rst
first-c     2026-12-19 6c7f2c8  vpu_checker global placement   +15.1 / +15.1    0 / 0              132%, 4% over 100%   n/a   1,274      52.7 x 192.2     52.2%    place_first.rst
first-t     2026-12-19 6c7f2c8  tranent_vpu layout check fails -18.2 / -128.0   -0.05 / -84.01     131%, 1% over 100%   n/a   5,227      364.6 x 200.9    55% (1)  place_first.rst
outline-s   2026-12-19 b97acfa+ vpu_slice   global placement   +17.8 / +17.8    0 / 0              126%, 3% over 100%   n/a   4,549      110.6 x 97.2     53.1%    outline_slice.rst
outline-c1  2026-12-19 b97acfa+ vpu_checker not routable       +34.6 / +10.6    0 / 0              173%, 5% over 100%   n/a   1,272      49.7 x 205.2     52.1%    outline_checker.rst
outline-c2  2026-12-19 b97acfa+ vpu_checker global placement   +78.9 / +56.1    0 / 0              119%, 2% over 100%   n/a   1,274      49.7 x 205.2     52.1%    outline_checker.rst
outline-t1  2026-12-19 b97acfa+ tranent_vpu power grid fails   n/a              n/a                n/a                  n/a   n/a        339.1 x 209.5    53% (1)  outline_top.rst
outline-t2  2026-12-19 b97acfa+ tranent_vpu global placement   +55.1 / -95.1    0 / -136.35        126%, 0% over 100%   n/a   5,165      339.1 x 209.5    53% (1)  outline_top.rst
=========== ========== ======== =========== ================== ================ ================== ==================== ===== ========== ================ ======== ======================

(1) The starting utilization of the top is that of its sequencer strip. Counted over the whole core with the partitions as macros, the placed top stood at 82.6% in the first round and at 84.9% now.

After the clock tree
--------------------

From the clock tree on, every run is timed with propagated clocks, setup at SS and hold at FF in one session.
The flow's figures use estimated wires after the tree and extracted ones after routing, and the sign-off figures are the sign-off command's own.
The setup figure with ``scan_en`` free is only a guide, because the test-enable tree shifts at 10 ns.
Overflow is counted on the global routes after their repair, and the router's figure is the count of violations that detailed routing leaves.

=========== ========== ======== =========== ======================= ============== ======== ======== ========= ========= ========= ===================
Run         Date       Commit   Level       Stage reached           Setup WNS (ps) Hold WNS Overflow Router    Cell area Util.     Record
                                                                    func / all     FF (ps)           viol.     (um2)
=========== ========== ======== =========== ======================= ============== ======== ======== ========= ========= ========= ===================
tree-s1     2026-12-20 bd17a6c+ vpu_slice   clock tree, hold fails  +0.2 / -96.4   -36.2    n/a      n/a       5,199     61.0%     layout_slice.rst
tree-s2     2026-12-20 bd17a6c+ vpu_slice   clock tree              +21.6 / -77.8  +5.7     n/a      n/a       4,910     58.0%     layout_slice.rst
route-s1    2026-12-20 bd17a6c+ vpu_slice   detailed route fails    +17.0 / -80.3  +5.7     0        no access 4,953     58.5%     layout_slice.rst
signoff-s1  2026-12-20 85c2cd9+ vpu_slice   sign-off FAIL (1)       +20.4 (2)      +4.0 (2) 0        0         4,982     58.8%     layout_slice.rst
signoff-s2  2026-12-20 85c2cd9+ vpu_slice   sign-off FAIL (3)       +43.0 (2)      +4.9 (2) 0        0         4,995     58.9%     layout_slice.rst
signoff-s3  2026-12-20 85c2cd9+ vpu_slice   sign-off, recorded (3)  +43.0 (2)      +4.9 (2) 0        0         4,995     58.9%     layout_slice.rst
tree-c1     2026-12-20 bd17a6c+ vpu_checker clock tree, hold fails  +122.2 / +5.9  -29.9    n/a      n/a       1,449     54.4%     layout_checker.rst
tree-c2     2026-12-20 bd17a6c+ vpu_checker clock tree              +112.3 / +5.9  +5.6     n/a      n/a       1,529     55.3%     layout_checker.rst
route-c1    2026-12-20 bd17a6c+ vpu_checker detailed route fails    n/a            n/a      0        17        n/a       n/a       layout_checker.rst
signoff-c1  2026-12-20 85c2cd9+ vpu_checker sign-off FAIL (3)       +115.5 (2)     +5.8 (2) 0        0         1,598     56.1%     layout_checker.rst
signoff-c2  2026-12-20 85c2cd9+ vpu_checker sign-off, recorded (3)  +119.4 (2)     +5.8 (2) 0        0         1,599     56.1%     layout_checker.rst
route-t1    2026-12-20 85c2cd9+ tranent_vpu GDS, sign-off not run   +79.8 / -229.5 +2.3     0        0         6,620     87.1% (4) layout_top.rst
signoff-c3  2026-12-20 631d7e8+ vpu_checker SIGNOFF PASS            +119.3 (2)     +5.8 (2) 0        0         1,599     56.6%     signoff_checker.rst
power-s1    2026-12-20 631d7e8+ vpu_slice   power and IR only (5)   n/a            n/a      0        0         4,995     58.9%     layout_slice.rst
signoff-s4  2026-12-20 631d7e8+ vpu_slice   sign-off FAIL, IR 1.20% +28.0 (2)      +3.8 (2) 0        0         5,006     59.0%     layout_slice.rst
signoff-s5  2026-12-20 7a28978  vpu_slice   SIGNOFF PASS            +29.4 (2)      +5.7 (2) 0        0         4,960     58.5%     layout_slice.rst
route-t2    2026-12-20 7a28978  tranent_vpu GDS, sign-off not run   +53.4 / -117.1 +4.5     0        0         6,649     87.1% (4) layout_top.rst
signoff-c4  2026-12-20 3d78a1f  vpu_checker SIGNOFF PASS            +119.3 (2)     +5.8 (2) 0        0         1,599     56.6%     signoff_top.rst
signoff-s6  2026-12-20 3d78a1f  vpu_slice   sign-off FAIL, record   +29.4 (2)      +5.7 (2) 0        0         4,960     58.5%     signoff_top.rst
signoff-s7  2026-12-20 51eaadc  vpu_slice   SIGNOFF PASS, recorded  +29.4 (2)      +5.7 (2) 0        0         4,960     58.5%     signoff_top.rst
route-t3    2026-12-20 3d78a1f+ tranent_vpu GDS, hold fails         +91.7 / -114.4 -1.7     0        0         6,495     86.8% (4) signoff_top.rst
route-t4    2026-12-20 3d78a1f+ tranent_vpu GDS                     +88.6 / -99.7  +0.7     0        0         n/a       87.6% (4) signoff_top.rst
signoff-t1  2026-12-20 3d78a1f+ tranent_vpu sign-off FAIL, stopped  n/a            n/a      0        0         n/a       87.6% (4) signoff_top.rst
route-t5    2026-12-20 3d78a1f+ tranent_vpu GDS                     +80.7 / -165.2 +4.2     0        0         n/a       87.0% (4) signoff_top.rst
route-t6    2026-12-20 3d78a1f+ tranent_vpu GDS                     +84.0 / -181.7 +6.5     0        0         6,668     87.0% (4) signoff_top.rst
signoff-t3  2026-12-20 3d78a1f+ tranent_vpu sign-off FAIL, stopped  n/a            n/a      0        0         6,668     87.0% (4) signoff_top.rst
route-t7    2026-12-20 51eaadc  tranent_vpu GDS                     +54.6 / -80.1  +6.7     0        0         6,970     86.6% (4) signoff_top.rst
signoff-t4  2026-12-20 51eaadc  tranent_vpu sign-off FAIL, stopped  n/a            n/a      0        0         6,970     86.6% (4) signoff_top.rst
route-t8    2026-12-20 d73c847  tranent_vpu GDS                     +30.5 / -216.4 +6.3     0        0         7,287     87.0% (4) signoff_top.rst
signoff-c5  2026-12-20 d73c847  vpu_checker SIGNOFF PASS            +119.3 (2)     +5.8 (2) 0        0         1,599     56.6%     signoff_top.rst
signoff-s8  2026-12-20 d73c847  vpu_slice   SIGNOFF PASS            +29.4 (2)      +5.7 (2) 0        0         4,960     58.5%     signoff_top.rst
signoff-t5  2026-12-20 d73c847  tranent_vpu sign-off FAIL (6)       +39.3 (2)      +6.5 (2) 0        0         7,287     87.0% (4) signoff_top.rst
signoff-t6  2026-12-20 d73c847  tranent_vpu sign-off FAIL, IR 2.55% n/a            n/a      0        0         7,287     87.0% (4) signoff_top.rst
route-t9    2026-12-20 491762e  tranent_vpu GDS                     +67.6 / -205.1 +4.8     0        0         7,314     87.1% (4) signoff_top.rst
signoff-t7  2026-12-20 491762e  tranent_vpu sign-off FAIL (7)       +75.3 (2)      +4.4 (2) 0        0         7,314     87.1% (4) signoff_top.rst
signoff-s9  2026-12-20 7b4dbb5  vpu_slice   SIGNOFF PASS            +29.4 (2)      +5.7 (2) 0        0         4,960     58.5%     signoff_top.rst
signoff-c6  2026-12-20 7b4dbb5  vpu_checker SIGNOFF PASS            +119.3 (2)     +5.8 (2) 0        0         1,599     56.6%     signoff_top.rst
mutants-t1  2026-12-20 7b4dbb5  tranent_vpu mutants 96.7% (8)       n/a            n/a      n/a      n/a       n/a       n/a       signoff_top.rst
route-t10   2026-12-20 7b4dbb5+ tranent_vpu GDS, M6 0.544 um        +47.5 / -125.9 +5.8     not kept 0         7,256     87.0% (4) signoff_top.rst
ir-t1       2026-12-20 7b4dbb5+ tranent_vpu power and IR, IR 2.25%  n/a            n/a      not kept 0         7,256     87.0% (4) signoff_top.rst
route-t11   2026-12-20 214d7b4  tranent_vpu GDS                     +79.0 / -215.0 +4.6     3 (9)    0         7,289     87.0% (4) signoff_top.rst
ir-t2       2026-12-20 214d7b4  tranent_vpu power and IR, IR 0.87%  n/a            n/a      3 (9)    0         7,289     87.0% (4) signoff_top.rst
mutants-t2  2026-12-20 bc6cf3d  tranent_vpu mutants 96.7%, 80% (8)  n/a            n/a      n/a      n/a       n/a       n/a       signoff_top.rst
signoff-s10 2026-12-20 bc6cf3d  vpu_slice   SIGNOFF PASS            +29.4 (2)      +5.7 (2) 0        0         4,960     58.5%     signoff_top.rst
signoff-c7  2026-12-20 bc6cf3d  vpu_checker SIGNOFF PASS            +119.3 (2)     +5.8 (2) 0        0         1,599     56.6%     signoff_top.rst
signoff-t8  2026-12-20 bc6cf3d  tranent_vpu SIGNOFF PASS            +89.7 (2)      +6.3 (2) 3 (9)    0         7,289     87.0% (4) signoff_top.rst
hold-s1     2026-12-20 35b7cd2  vpu_slice   GDS                     +20.8 / -40.1  +5.2     0        0         4,960     58.5%     hold.rst
hold-c1     2026-12-20 35b7cd2  vpu_checker GDS                     +110.8 / +26.5 +6.0     0        0         1,599     56.1%     hold.rst
hold-t1     2026-12-20 35b7cd2  tranent_vpu GDS                     +79.0 / -215.0 +4.6     0        0         7,289     87.0% (4) hold.rst
hold-s2     2026-12-20 35b7cd2+ vpu_slice   global route fails (10) n/a            n/a      11       n/a       n/a       n/a       hold.rst
hold-s3     2026-12-20 35b7cd2+ vpu_slice   global route fails (10) n/a            n/a      2        n/a       n/a       n/a       hold.rst
hold-s4     2026-12-20 35b7cd2+ vpu_slice   GDS (10)                +29.7 / -53.3  +5.8     0        0         n/a       n/a       hold.rst
hold-c2     2026-12-20 35b7cd2+ vpu_checker GDS (10)                +83.5 / n/a    n/a      0        0         n/a       n/a       hold.rst
hold-t2     2026-12-20 35b7cd2+ tranent_vpu route, hold margin 12   +77.6 / -143.1 +10.2    0        0         5,946     85.1% (4) hold.rst
hold-t3     2026-12-20 35b7cd2+ tranent_vpu GDS, hold margin 8      +76.8 / -143.2 +8.3     0        0         5,933     85.1% (4) hold.rst
hold-t4     2026-12-20 35b7cd2+ tranent_vpu GDS, hold margin 5      +74.6 / n/a    +7.1     0        0         n/a       n/a       hold.rst
hold-c3     2026-12-20 35b7cd2+ vpu_checker clock tree, skew 12 ps  +105.4 / n/a   +6.1     n/a      n/a       n/a       n/a       hold.rst
hold-c4     2026-12-20 35b7cd2+ vpu_checker clock tree, no useful   +112.3 / n/a   +5.8     n/a      n/a       n/a       n/a       hold.rst
                                            skew
hold-s5     2026-12-20 e759f62  vpu_slice   GDS                     +4.0 / -60.7   +6.0     0        0         4,836     57.3%     hold.rst
hold-c5     2026-12-20 e759f62  vpu_checker GDS                     +95.8 / +4.6   +5.1     0        0         1,610     56.2%     hold.rst
hold-t5     2026-12-20 e759f62  tranent_vpu GDS                     +86.0 / -226.6 +6.1     0        0         5,882     85.0% (4) hold.rst
hold-s6     2026-12-20 35b7cd2+ vpu_slice   route, no hold repair   -3.0 / n/a     +4.8     0        0         n/a       n/a       hold.rst
                                            after the tree
hold-c6     2026-12-20 35b7cd2+ vpu_checker route, no hold repair   +92.5 / n/a    +5.8     0        0         n/a       n/a       hold.rst
                                            after the tree
hold-t6     2026-12-20 35b7cd2+ tranent_vpu route, no hold repair   +83.5 / n/a    +4.8     0        0         n/a       n/a       hold.rst
                                            after the tree
hold-c7     2026-12-20 35b7cd2+ vpu_checker route, hold margin 0    +95.3 / n/a    +5.8     0        0         n/a       n/a       hold.rst
                                            after the tree
slack-s1    2026-12-20 e759f62  vpu_slice   sign-off slack only,    +18.5 (2)      +3.7 (2) 0        0         4,836     57.3%     hold.rst
                                            PASS
slack-c1    2026-12-20 e759f62  vpu_checker sign-off slack only,    +115.3 (2)     +5.0 (2) 0        0         1,610     56.2%     hold.rst
                                            PASS
slack-t1    2026-12-20 e759f62  tranent_vpu sign-off slack only,    +101.4 (2)     +7.1 (2) 0        0         5,882     85.0% (4) hold.rst
                                            PASS
latency-s1  2026-12-20 be54419+ vpu_slice   placement, outline not  -61.5 / n/a    n/a      n/a      n/a       4,553     54.9%     latency.rst
                                            fixed (109.7 um)
latency-s2  2026-12-20 265edde+ vpu_slice   global route fails      +22.5 / -57.9  +6.3     2        n/a       n/a       n/a       latency.rst
latency-s3  2026-12-20 265edde+ vpu_slice   global route fails      n/a            n/a      1        n/a       n/a       n/a       latency.rst
latency-s4  2026-12-20 53cdd00  vpu_slice   GDS                     +21.6 / -31.9  +1.1     0        0         5,056     59.5%     latency.rst
latency-c1  2026-12-20 d676fd9  vpu_checker detailed route does not +8.6 / n/a     +5.2     0        1,701     2,410     65.0%     latency.rst
                                            converge (49.68 um)
latency-s5  2026-12-20 d676fd9  vpu_slice   GDS                     +25.0 / -61.3  +8.0     0        0         4,904     58.0%     latency.rst
latency-c2  2026-12-20 dbc0e2f  vpu_checker GDS (56.16 um)          +32.1 / -23.1  +8.9     0        0         2,445     57.2%     latency.rst
latency-t1  2026-12-20 dbc0e2f  tranent_vpu GDS                     +81.4 / -221.0 +6.9     0        0         5,650     86.6% (4) latency.rst
try-s1      2026-12-20 05cdb3f  vpu_slice   sign-off timing only,   +36.7 (2)      +8.2 (2) 0        0         4,904     58.0%     latency.rst
                                            PASS
try-c1      2026-12-20 05cdb3f  vpu_checker sign-off timing only,   +35.8 (2)      +8.5 (2) 0        0         2,445     57.2%     latency.rst
                                            PASS
signoff-s11 2026-12-20 76bbd7c  vpu_slice   SIGNOFF PASS            +36.7 (2)      +8.2 (2) 0        0         4,904     58.0%     signoff_top.rst
signoff-c8  2026-12-20 76bbd7c  vpu_checker SIGNOFF PASS, outline   +35.8 (2)      +8.5 (2) 0        0         2,445     57.2%     signoff_top.rst
                                            then changed
latency-c3  2026-12-20 ac9add1  vpu_checker GDS (57.024 um)         +26.9 / -14.0  +8.6     0        0         2,466     56.5%     latency.rst
latency-t2  2026-12-20 ac9add1  tranent_vpu GDS                     +59.8 / -282.2 +6.8     0        0         5,759     87.0% (4) latency.rst
signoff-s12 2026-12-20 ac9add1  vpu_slice   SIGNOFF PASS            +36.7 (2)      +8.2 (2) 0        0         4,904     58.0%     signoff_top.rst
signoff-c9  2026-12-20 ac9add1  vpu_checker SIGNOFF PASS            +37.6 (2)      +7.9 (2) 0        0         2,466     56.5%     signoff_top.rst
signoff-t9  2026-12-20 ac9add1  tranent_vpu sign-off FAIL, levels   +65.3 (2)      +6.5 (2) 0        0         5,759     87.0% (4) signoff_top.rst
                                            only (11)
signoff-t10 2026-12-20 ac9add1  tranent_vpu SIGNOFF PASS            +65.3 (2)      +6.5 (2) 0        0         5,759     87.0% (4) signoff_top.rst
=========== ========== ======== =========== ======================= ============== ======== ======== ========= ========= ========= ===================

(1) Electrical (12 ports without a buffer), gate-level simulation, power, IR drop and the record failed.
(2) Figures of the sign-off command, with extracted parasitics and every mode and corner.
(3) Only gate-level simulation, power and IR drop failed, all at the testbench's check that ``scan_out`` stays low, which the final netlist's chains do not meet. They stood in the pending list until that check was taken out of the testbench.
(4) Over the whole core, with the partitions counted as macros.
(5) A run of power and IR drop alone on the build of signoff-s3, once the testbench no longer stopped at ``scan_out``. Drop at the bank macros was 1.95% on VDD and 2.07% on VSS.
(6) Only levels and record failed (the partitions' runs were not yet written, and the top had no recorded figures), with the mutant bar for all logic open (83.3%).
(7) Open: IR drop on VDD 2.03% and the mutant bar (83.3%). Levels and record failed only on two pending rows with nothing under them, which are removed.
(8) ``--only bench,coverage,mutants`` (mutants-t1) and ``--only bench,mutants`` (mutants-t2): the bar for all logic, and for mutants-t2 the control bar too.
(9) Tracks of overflow left on the global routes (3 tracks on 3 edges), which detailed routing cleared.
(10) Chains kept to their clock gates: in row bands for each gate (hold-s2), and as a walk from which the chain's end is free, with the slice's earlier layer adjustments (hold-s3) and without them (hold-s4, hold-c2).
(11) Started before the partitions' runs had written their reports, which ``levels`` reads when a run starts; every other check passed.
(12) Stopped: eco-s1 because the base was rebuilt under it, eco-s2 because it had started before the partitions' reports were written, so ``levels`` would have failed.
(13) With the 470 ps port entries in the revision's configuration and the lock compared.

Hand-off
--------

A hand-off run writes the views of a revision from its routed databases and checks them (see "Hand-off contents" in the integration notes).

=========== ========== ======== ========== ============================ ====== ================
Run         Date       Commit   Revision   Result                       Time   Record
=========== ========== ======== ========== ============================ ====== ================
handoff-b1  2026-12-20 5833819  base       34 of 34 files and SDCs pass 39 s   handoff.rst
handoff-b2  2026-12-20 ac9add1  base, eco  34 of 34 each                n/a    handoff.rst
release-1   2026-12-20 e1519a6  base, eco  34 of 34 each                84 s   release.rst
release-2   2026-12-21 01eb2c6  base, eco  34 of 34 each                93 s   release.rst
=========== ========== ======== ========== ============================ ====== ================

ECO revision
------------

Runs of the I/O ECO of the top (run record eco.rst): eco-r1 to eco-t5 on the base of commit 35b7cd2 (the layout of route-t11, before the latency change), eco-r4 and later on the signed-off base of ac9add1.

=========== ========== ======== =============== ======================= ============== ======== ======== ========= ========= ========= ===================
Run         Date       Commit   Level           Stage reached           Setup WNS (ps) Hold WNS Overflow Router    Cell area Util.     Record
                                                                        func / all     FF (ps)           viol.     (um2)
=========== ========== ======== =============== ======================= ============== ======== ======== ========= ========= ========= ===================
eco-r1      2026-12-20 35b7cd2+ tranent_vpu_eco detailed route fails    +79.0 / -215.0 +4.6     0        257       7,289     87.0% (4) eco.rst
eco-r2      2026-12-20 35b7cd2+ tranent_vpu_eco GDS, 338 cells resized  not kept       not kept 0        0         not kept  not kept  eco.rst
eco-r3      2026-12-20 35b7cd2+ tranent_vpu_eco GDS                     +79.0 / -215.0 +4.6     0        0         7,289     87.0% (4) eco.rst
eco-t1      2026-12-20 35b7cd2+ tranent_vpu_eco frozen, timing PASS     +89.7 (2)      +6.3 (2) 0        0         7,289     87.0% (4) eco.rst
eco-t2      2026-12-20 35b7cd2+ tranent_vpu_eco frozen with pins PASS   n/a            n/a      0        0         7,289     87.0% (4) eco.rst
eco-t3      2026-12-20 35b7cd2+ tranent_vpu_eco layout and equiv PASS   n/a            n/a      0        0         7,289     87.0% (4) eco.rst
eco-t4      2026-12-20 35b7cd2+ tranent_vpu_eco LVS, RTL, CDC PASS      n/a            n/a      0        0         7,289     87.0% (4) eco.rst
eco-t5      2026-12-20 35b7cd2+ tranent_vpu_eco DRC PASS (sampled)      n/a            n/a      0        0         7,289     87.0% (4) eco.rst
eco-s1      2026-12-20 fc10e83  tranent_vpu_eco sign-off stopped (12)   n/a            n/a      0        0         n/a       n/a       eco.rst
eco-r4      2026-12-20 ac9add1  tranent_vpu_eco GDS                     +59.8 / -282.2 +6.8     0        0         5,759     87.0% (4) eco.rst
eco-s2      2026-12-20 ac9add1  tranent_vpu_eco sign-off stopped (12)   n/a            n/a      0        0         5,759     87.0% (4) eco.rst
eco-s3      2026-12-20 f072949  tranent_vpu_eco SIGNOFF PASS            +65.3 (2)      +6.5 (2) 0        0         5,759     87.0% (4) eco.rst
eco-r5      2026-12-20 e1519a6  tranent_vpu_eco GDS, pins exactly 40 um +59.8 / -282.2 +6.8     0        0         5,759     87.0% (4) eco.rst
eco-s4      2026-12-20 e1519a6  tranent_vpu_eco SIGNOFF PASS            +65.3 (2)      +6.5 (2) 0        0         5,759     87.0% (4) eco.rst
eco-r6      2026-12-21 683b72d  tranent_vpu_eco GDS, pins 833 tracks    +59.8 / -282.2 +6.8     0        0         5,759     87.0% (4) eco.rst
eco-s5      2026-12-21 683b72d  tranent_vpu_eco SIGNOFF PASS (13)       +65.3 (2)      +6.5 (2) 0        0         5,759     87.0% (4) eco.rst
=========== ========== ======== =============== ======================= ============== ======== ======== ========= ========= ========= ===================

Bench, mutants and proofs
-------------------------

Runs of the function checks alone (``signoff run --only``), made on a branch over commit ecfca1b whose changes landed by merge. Their records are runs/latency.rst and runs/mutants.rst.

=========== ========== ======== =========== =============================== ================================================ ==============
Run         Date       Commit   Level       Checks                          Result                                           Record
=========== ========== ======== =========== =============================== ================================================ ==============
mut-c1      2026-12-21 ecfca1b+ vpu_checker bench, coverage, mutants        PASS; mutants 86.7%, 95% (was 86.7%, 90%)        mutants.rst
mut-c2      2026-12-21 ecfca1b+ tranent_vpu bench, mutants                  PASS; 96.7%, 80% (checker tests only)            mutants.rst
mut-c3      2026-12-21 ecfca1b+ vpu_slice   bench, mutants                  PASS; 100%, 100%                                 mutants.rst
mut-t1      2026-12-21 ecfca1b+ tranent_vpu bench, coverage, mutants        PASS; 96.7%, 95% (was 96.7%, 80%)                mutants.rst
mut-t2      2026-12-21 ecfca1b+ vpu_slice   bench, coverage, mutants        PASS; 100%, 100%                                 mutants.rst
mut-t3      2026-12-21 ecfca1b+ tranent_vpu bench, coverage, mutants        PASS; 96.7%, 95%, final top tests                mutants.rst
mut-t4      2026-12-21 ecfca1b+ vpu_checker bench, coverage, mutants        PASS; 86.7%, 90% (top tests only)                mutants.rst
gaps-1      2026-12-21 ecfca1b+ tranent_vpu bench, coverage                 PASS; branches 256 of 258                        latency.rst
gaps-2      2026-12-21 ecfca1b+ tranent_vpu bench, coverage                 PASS; with the flush behind a commit             latency.rst
gaps-3      2026-12-21 ecfca1b+ vpu_checker bench                           PASS                                             latency.rst
gaps-4      2026-12-21 ecfca1b+ vpu_slice   bench                           PASS                                             latency.rst
int-c1      2026-12-21 ecfca1b+ vpu_checker bench, coverage, mutants        PASS; 86.7%, 95% after merging two branches      mutants.rst
=========== ========== ======== =========== =============================== ================================================ ==============

Speed grade of 1.15 GHz
-----------------------

Runs of the 869 ps grade (run record grade_1150.rst), in build/grade_1150 on the base's synthesized netlists. Flow figures are functional, setup at SS and hold at FF after detailed routing; sign-off figures are the command's own.

============ ========== ======== ==================== =============================== ============================================= ==============
Run          Date       Commit   Configuration        Result                          Setup / hold (ps)                             Record
============ ========== ======== ==================== =============================== ============================================= ==============
rel101-sums  2026-12-21 0d9cb81  all, base            base rebuilt, sums written      the release's layouts                         grade_1150.rst
g1           2026-12-21 0d9cb81+ all                  slice and checker miss          -12.6 / -16.9 / +22.7; top hold -0.7          grade_1150.rst
g2           2026-12-21 0d9cb81+ slice, checker       slice met                       +1.4 / -15.0                                  grade_1150.rst
g3           2026-12-21 0d9cb81+ checker              met                             +1.2                                          grade_1150.rst
g4           2026-12-21 0d9cb81+ checker              misses                          -5.0                                          grade_1150.rst
g5           2026-12-21 0d9cb81+ all                  met; west +171.0, east +173.5   +1.4 / +33.0 / +59.8; hold +4.3 / +8.3 / +6.3 grade_1150.rst
base-3       2026-12-21 55202e0  all, base            8 of 8 sums of release 1.0.1    the release's layouts                         grade_1150.rst
signoff-gs1  2026-12-21 0d9cb81+ vpu_slice_1150       FAIL on record alone            +16.8 / +5.0                                  grade_1150.rst
signoff-gc1  2026-12-21 0d9cb81+ vpu_checker_1150     FAIL on record alone            +39.3 / +7.9                                  grade_1150.rst
signoff-gs2  2026-12-21 9b96d2c  vpu_slice_1150       SIGNOFF PASS (27), recorded     +16.8 / +5.0                                  grade_1150.rst
signoff-gc2  2026-12-21 9b96d2c  vpu_checker_1150     SIGNOFF PASS (27), recorded     +39.3 / +7.9                                  grade_1150.rst
signoff-gt1  2026-12-21 9b96d2c  tranent_vpu_1150     SIGNOFF PASS (29), recorded     +77.7 / +6.1                                  grade_1150.rst
signoff-ge1  2026-12-21 9b96d2c  tranent_vpu_eco_1150 SIGNOFF PASS (30), recorded     +77.7 / +6.1; 470 ps held                     grade_1150.rst
grade-checks 2026-12-21 9b96d2c  all                  every own check and twin passed                                               grade_1150.rst
============ ========== ======== ==================== =============================== ============================================= ==============

Core reset fixes
----------------

Runs on the RTL that fixes the four core-reset faults (run record core_reset.rst), in the working build. Setup is functional at SS and hold at FF, sign-off's own figures.

============ ========== ============ ==================== ======================================= ============================================ ==============
Run          Date       Commit       Configuration        Result                                  Setup / hold (ps)                            Record
============ ========== ============ ==================== ======================================= ============================================ ==============
early-t1     2026-12-22 b3d3b4d+     tranent_vpu          ``--early`` FAIL: an exception on the   n/a                                          core_reset.rst
                                                          credit path matches no path
reset-1      2026-12-22 bc605b3 to   all four, base       SIGNOFF PASS for all four, recorded;    slice +36.7 / +8.2, checker +34.5 / +7.4,    core_reset.rst
                        81b0a3f                           0 of 20 steps failed                    top +97.0 / +6.6
reset-1g     2026-12-22 bc605b3 to   all four, grade      SIGNOFF PASS for all four, recorded;    slice +16.8 / +5.0, checker +38.0 / +8.8,    core_reset.rst
                        81b0a3f                           0 of 20 steps failed                    top +89.8 / +6.5
ci-6         2026-12-22 81b0a3f      CI                   ``bash .ci/run`` passed in 26 min,      n/a                                          core_reset.rst
                                                          empty ``HOME``, clean clone
============ ========== ============ ==================== ======================================= ============================================ ==============

Release
-------

A release run is ``make signoff`` (or ``make signoff-1150`` for the 1.15 GHz grade) from a clean clone, in an empty build folder: every level to GDS, sign-off of all four configurations, the own checks and the hand-off.

=========== ========== ======== ================================================== ========== ================
Run         Date       Commit   Result                                             Time       Record
=========== ========== ======== ================================================== ========== ================
release-1   2026-12-20 e1519a6  SIGNOFF PASS at every level and for the revision;  2 h 3 min  release.rst
                                0 of 18 steps failed
release-1r  2026-12-21 e1519a6  ``signoff run --release`` on release-1's build:    2 h 26 min release.rst
                                SIGNOFF PASS at every level and for the revision
release-2   2026-12-21 01eb2c6  SIGNOFF PASS at every level and for the revision;  2 h 13 min release.rst
                                0 of 20 steps failed (release 1.0.1)
release-3   2026-12-21 0e1ac01  ``make signoff`` with the release bars: SIGNOFF    2 h 29 min release.rst
                                PASS for all four; 0 of 20 steps failed (1.1)
release-3g  2026-12-21 0e1ac01  ``make signoff-1150`` with the release bars:       2 h 34 min release.rst
                                SIGNOFF PASS for all four; 0 of 22 steps failed
release-4   2026-12-22 a3b5f16  ``make signoff`` with the release bars: SIGNOFF    2 h 15 min release.rst
                                PASS for all four; 0 of 20 steps failed (1.2)
release-4g  2026-12-22 a3b5f16  ``make signoff-1150`` with the release bars:       2 h 16 min release.rst
                                SIGNOFF PASS for all four; 0 of 20 steps failed
=========== ========== ======== ================================================== ========== ================
