Top at 1.62:1 with its own chains
=================================

Runs outline-t1 and outline-t2 placed the top on the new partition outlines and on the top RTL with 80 scan ports, which was not yet committed at the time of the runs.

Outline
-------

The checker and the two rows of slices now fill the top's core from its south edge to its north edge, and the die adds a margin of 2.16 um all round.
The sequencer strip holds the top's own cells (4,477.5 um2, every flop counted as its scan twin) at 53% over the core height of 205.2 um, which gives 41.3 um.
With channels of 10.8 um between the columns and between the rows, the die is 339.12 x 209.52 um (1.62:1).

Power grid failure (outline-t1)
-------------------------------

The power grid stage stopped because the checker's part of the grid got no via at all.
A DEF holds no core area, and when the floorplan came back from the scan swap as a DEF, the core was taken from the extent of the rows.
No rows stand east of the shadow column, so the core as read back ended short of the checker, and the M6 straps, which stop at the core, never crossed the checker's M5 straps.
The same loss would have failed the macro check at placement (``u_checker lies outside the core``).

Each level keeps one margin all round, and its rows start at the lower left corner of the core.
After reading a DEF the flow now sets the core back to the die less that margin, and the layout check does the same.
The slice and the checker, whose rows span their whole core, placed exactly as before.

Results (outline-t2)
--------------------

================================ ========================== ==========================
Figure                           first-t                    outline-t2
================================ ========================== ==========================
Outline (um)                     364.6 x 200.9 (1.81:1)     339.1 x 209.5 (1.62:1)
Strip width (um)                 42.8                       41.3
WNS func / all (ps)              -18.2 / -128.0             +55.1 / -95.1
TNS func / all (ns)              -0.05 / -84.01             0 / -136.35
Routability                      131% at worst, 1% over     126% at worst, 0% over 100%
Cells                            24,174                     23,948
Flops, scan flops                9,823, 9,819               9,815, 9,811
Own chains                       16, longest 648            24, longest 423
Layout check                     fails (chain length)       passes
================================ ========================== ==========================

The chains follow the scan ports that the netlist leaves free. The ``clk`` domain, with the most flops, takes the lowest of them:

::

   chain_ports                clk 56-78, pclk 79
   longest_chain              423
   aspect                     1.62
   widest_channel_um          10.80
   tranent_vpu: PASS, 0 violations

The four flops without a scan twin are the stages of the two reset synchronizers.

The worst functional path runs inside the sequencer, from the ring slot register through 24 cells of issue logic to the data-in FIFO's count, and meets timing with 55.1 ps to spare.
The first round's worst path, from the ring's output select to the FIFO read pointer, is gone with the sequencer's new RTL.

Every failing path starts at ``scan_en``, which the flow SDC times at the core period.
The worst ends at the checker's reset register, at the far end of the test-enable tree:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: checker_rst_n$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                       380.0  380.0 v input external delay
       7   64.6   19.7   26.0  497.6 v scan_en_tree_3_1_buf/Y (BUFx12f_ASAP7_75t_L)
       4    6.3   31.4  266.1  763.7 v scan_en_tree_2_10_buf/Y (BUFx12f_ASAP7_75t_L)
      24   52.4  124.8   57.3  858.9 v scan_en_tree_0_386_buf/Y (BUFx4f_ASAP7_75t_L)
                                -95.1   slack (VIOLATED)

In shift mode ``scan_en`` has a 10 ns period, so these paths are closed after the clock tree, where the tree's long upper branches can be split.

The placed netlist, with its chains, was proved equal to the RTL with ``scan_en`` held at 0.
The early sign-off run on the placed DEF passed all five of its checks, as it did for the slice and the checker.

Unchecked
---------

The partitions are timed by Liberty views of their placed databases, with ideal clocks, so paths across a partition's edge rest on the views' estimate.
Hold, routing, the shift mode and flat timing across the hierarchy were not run.
The top's RTL and SDC were taken from the working tree before they were committed, so the top must be placed again once they land.
