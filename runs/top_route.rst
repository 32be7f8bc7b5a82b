plumet_tnc clock tree and routing
=================================

The top was taken through ``flow/scripts/cts.tcl`` and ``flow/scripts/route.tcl`` against the
views of the branch, first those written from the branch after its clock tree (runs 1 to 4)
and then those of the routed branch after its ECO (run 5). Each view was written in an
OpenROAD session with that corner alone.

Clock balance against the partitions
------------------------------------

A partition's registers see the arrival at its clk_dsp pin plus the latency inside it,
which its views give as ``min_clock_tree_path`` and ``max_clock_tree_path``. The first runs
took the four root gates off the tree, fed them from the port by a trunk of their own and
delayed the top's registers with delay cells ahead of their tree's root. The placer had put
the gates far from their partitions (branch 0's gate at x = 1,278 um, its clk_dsp pin at
x = 77 um), so each gate drove a long wire and the partitions' pins spread over 0.75 ns at the
fast corner. Buffers ahead of the early gates did not close that spread. Hold repair then
put buffers on the rx and cor nets, which run a few microns from the die's pins to the
partition, and the legalizer found no row for them (DPL-0036 on 64 cells).

Each root gate now stands fixed in the strip above its partition's clk_dsp pin, with its
enable flop and restart-hold flop beside it, and stays on the clk_dsp tree. The tree builder
then balances each partition's pin with the latency of its view, by delay buffers of its own.
A net from a top port straight to a partition pin is kept from repair, since its hold is the
partition's budget. Means over all registers, midway between early and late derated values,
on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Registers
     - Run 4, slow (ns)
     - Run 4, fast (ns)
     - Run 5, slow (ns)
     - Run 5, fast (ns)
   * - top
     - 4.491
     - 2.290
     - 4.213
     - 2.171
   * - u_branch0
     - 4.523
     - 2.582
     - 4.217
     - 2.350
   * - u_branch1
     - 4.416
     - 2.420
     - 4.110
     - 2.188
   * - u_branch2
     - 4.431
     - 2.435
     - 4.126
     - 2.203
   * - u_branch3
     - 4.520
     - 2.580
     - 4.214
     - 2.348

The levels agree within 0.11 ns at the slow corner, but at the fast one the partitions clock
up to 0.18 ns (run 5) after the top's registers, because the delay buffers that balance the
slow corner shrink less than the partitions' own trees. The rx inputs therefore carry
0.35 ns of extra hold inside the partition (run record "tnc_branch clock tree and global
route"), and hold on the paths from the top into the partitions is repaired in the strip.

Global route
------------

The partitions' views block Metal1 to TopMetal1 over their whole outline, so the top routes
only in its strip (about 231 um high over the 4,032 um core) and in the 40 um channels. With
the branch's adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) a short global route of
5 congestion iterations left 11,182 gcells over capacity, 10,000 of them horizontal, most
over the strip's middle third where the solver, the tap store and the ring meet. With 0.3,
0.2 and 0.05 a run of 10 iterations left 194 gcells, each over by one or two tracks, at
x = 2,000 to 2,600 um in the strip. The clock tree's double-spaced root wires were also
taken back to the default rule at the top.
