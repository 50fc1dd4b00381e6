Top from placement to GDS, first pass
=====================================

Run route-t1 took ``tranent_vpu`` through the clock tree, routing, fillers and GDS for the first time, with the partitions as hard blocks from their routed abstracts and timing views.
It was built apart from the main build (``make final-tranent_vpu LAYOUT_DIR=...``), from the same netlists and scripts, and the top's sign-off was not run on it.
Timing is functional, setup at SS and hold at FF, with extracted wires at the top and the partitions' views as given, so paths inside the partitions are not seen.

Clock trees
-----------

The top's two trees were built with the partitions' settings (SLVT buffers, 24 sinks a leaf, 25 ps of skew).
The tree of ``clk`` reaches the partitions' clock pins from 133 ps and the top's own registers up to 332 ps at SS, because the partitions' views carry their own insertion delay of about 180 ps and the tree builder balances against it.
The mean arrival at the top's registers is 290 ps at SS and 189 ps at FF.
The tree of ``pclk`` has 15 buffers and 1.3 ps of skew.

Routing
-------

With 0.1 on every layer, three M2 edges in the channels between the partition columns still overflowed after the repair on global routes, and the route stage stopped before detailed routing, as it should.
With no reduction on any layer nothing overflowed, and the detailed route closed with no violation.

Results
-------

======================== ============== ============== ==============
Figure                   Placement      Clock tree     Routed
======================== ============== ============== ==============
Functional WNS (ps)      -43.8          +96.0          +79.8
WNS with scan_en (ps)    -130.7         -310.6         -229.5
Hold WNS at FF (ps)                     +5.1           +2.3
Cells of the top         23,797         32,858         41,388
Repeaters                8,300          17,322         25,852
Cell area (um2)          5,145          5,881          6,620
Router violations                                      0
======================== ============== ============== ==============

The placement column is this build's, with ideal clocks at the top against the routed partitions' views, whose outputs already carry the partitions' insertion delay.
That is why it reads 99 ps worse than the placement of the top from the placed partitions (run outline-t2, +55.1 ps), and the top's own tree recovers it.
The paths with ``scan_en`` are timed at the core period in the flow and shift at 10 ns, so only the functional figure is judged.
The worst functional path runs inside the sequencer, from a ring slot register to the data-in FIFO's count, as at placement.
The worst hold path runs between two entries of the replay ring.

Hold repair added about 12,900 buffers in all (8,441 after the tree and 4,628 on global routes), and the top's own cell area grew 28% over placement.
We have not yet looked at which paths take them. The partition inputs need about 40 ps each for the same reason as inside the checker, and the ring's data-in entries are a large share of the top's flops.
Routing took 158 s and 1.6 GB, and the GDS merge 114 s.

Unchecked
---------

The top's sign-off was not run on this build, and flat timing across the partitions was not done.
The ECO readiness margin of 120 ps on the west and east paths was not measured.
