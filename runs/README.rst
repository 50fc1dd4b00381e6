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
