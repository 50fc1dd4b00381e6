First placement of every level
==============================

Runs first-s, first-c and first-t placed each level through global placement on the first netlists, with the partitions as hard blocks at the top.
The outlines came from the first estimate of the plan, with the slice height fixed at 90.72 um and the widths taken from the synthesized areas.

Results
-------

=========== ================ ============== ============== ======= ===== =============================
Level       Outline (um)     WNS func (ps)  WNS all (ps)   Cells   Flops Routability
=========== ================ ============== ============== ======= ===== =============================
vpu_slice   118.8 x 90.7     -88.8          -88.8          26,414  5,708 114% at worst, 2% over 100%
vpu_checker 52.7 x 192.2     +15.1          +15.1          6,726   2,403 132% at worst, 4% over 100%
tranent_vpu 364.6 x 200.9    -18.2          -128.0         24,174  9,823 131% at worst, 1% over 100%
=========== ================ ============== ============== ======= ===== =============================

Findings
-------------

* Every failing path of the slice started at ``rst_n``. The 566 ps of the port budget left 377 ps to reach the synchronously reset flops of all eight lanes (working and committed accumulators, commit buffer). Without the paths from ``rst_n`` and ``scan_en`` the slice met timing with 34.6 ps to spare.
* The slice came out 24 um wider than the estimate of 95 um, so the top was 1.81:1 instead of about 1.6:1.
* The worst functional path of the top ran inside the sequencer, from the ring's output select (``u_sequencer.from_ring``) to the FIFO read pointer (``u_sequencer.read_ptr[4]``).
* The top holds 9,819 scan flops of its own, against 7,300 in the estimate. Its 16 scan ports could only take chains of 648, and the layout check failed:

::

   Warning: 9819 flops need 21 chains of at most 500, the block has 16
   chain  56 clk       648 flops
   ...
   Error: chain from scan_in[70] holds 648 flops, over 500
   tranent_vpu: FAIL, 15 violations

What followed
-------------

* The slice and the checker register ``rst_n`` at their port, so that the reset reaches the partition in a whole cycle (commit bbe5c82).
* The top gets 80 scan ports: 56 for the partitions as before, 23 for its own chains on ``clk`` (ports 56 to 78) and one for its chain on ``pclk`` (port 79).
* The outlines are derived again from the synthesized areas so that the top lands at about 1.6:1 (outline_slice.rst, outline_checker.rst, outline_top.rst).

Unchecked
---------

Hold, routing and the shift-mode paths were not looked at.
The scan_en paths of the top were timed at the core period because the flow SDC leaves the port free.
