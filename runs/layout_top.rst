Top from placement to GDS, first pass
=====================================

Runs route-t1 and route-t2 took ``tranent_vpu`` through the clock tree, routing, fillers and GDS for the first time, with the partitions as hard blocks from their routed abstracts and timing views.
Route-t2 repeated route-t1 on the partitions' final builds, whose slice has the denser M5 straps (see the record of the lane slice).
Both were built apart from the main build (``make final-tranent_vpu LAYOUT_DIR=...``), from the same netlists and scripts, and the top's sign-off was not run on it.
Timing is functional, setup at SS and hold at FF, with extracted wires at the top and the partitions' views as given, so paths inside the partitions are not seen.

Clock trees
-----------

The top's two trees were built with the partitions' settings (SLVT buffers, 24 sinks a leaf, 25 ps of skew).
In route-t2 the tree of ``clk`` reaches the partitions' clock pins from 149 ps and the top's own registers up to 347 ps at SS, because the partitions' views carry their own insertion delay of about 180 ps and the tree builder balances against it.
The mean arrival at the top's registers is 303 ps at SS and 194 ps at FF.
The tree of ``pclk`` has 15 buffers and 3.3 ps of skew.

Routing
-------

With 0.1 on every layer, three M2 edges in the channels between the partition columns still overflowed after the repair on global routes, and the route stage stopped before detailed routing, as it should.
With no reduction on any layer nothing overflowed, and the detailed route closed with no violation.

Results
-------

================================= ============== ============== ============== ==============
Figure                            Placement      Clock tree     Routed         Routed
                                  (route-t2)     (route-t2)     (route-t1)     (route-t2)
================================= ============== ============== ============== ==============
Functional WNS (ps)               -70.7          +78.9          +79.8          +53.4
WNS with scan_en (ps)             -70.7          -317.6         -229.5         -117.1
Hold WNS at FF (ps)                              +5.1           +2.3           +4.5
Cells of the top                  23,815         33,337         41,388         41,515
Repeaters                         8,318          17,793         25,852         25,971
Cell area (um2)                   5,142          5,926          6,620          6,649
Router violations                                               0              0
================================= ============== ============== ============== ==============

The placement column has ideal clocks at the top against the routed partitions' views, whose outputs already carry the partitions' insertion delay.
That is why it reads over 100 ps worse than the placement of the top from the placed partitions (run outline-t2, +55.1 ps), and the top's own tree recovers it.
The paths with ``scan_en`` are timed at the core period in the flow and shift at 10 ns, so only the functional figure is judged.
The worst functional path runs inside the sequencer, from a ring slot register to an input FIFO's count, as at placement.
The worst hold path runs from an APB write-data input to the ``SCRATCH`` register.

Hold repair added about 13,300 buffers in all in route-t2 (8,925 after the tree and 4,398 on global routes), and the top's own cell area grew 29% over placement.
Which paths take them has not yet been read.
In route-t2 the clock tree stage took 31 s and 0.89 GB, routing 64 s and 1.6 GB, and the GDS merge 73 s.

Unchecked
---------

The top's sign-off was not run on this build, and flat timing across the partitions was not done.
The ECO readiness margin of 120 ps on the west and east paths was not measured.
