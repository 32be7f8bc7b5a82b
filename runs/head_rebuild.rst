Rebuild of the head from an empty build folder
==============================================

Both levels were built from an empty build folder on a clean checkout of 096fe8d, the
branch by ``make -C flow tnc_branch-finish tnc_branch-abstract`` and then everything else
by ``make signoff SIGNOFF_FLAGS=--record``, on 8 threads for the branch and 11 for the top.
This is the first build of the present RTL and flow to reach sign-off. The branch's layout
took 20 minutes and ``make signoff`` 111 minutes after it. The top's finish stage took
1,824 s and its ECO 2,847 s.

Router
------

The detailed router did not stall. The top's stages came out as in the stopped rebuild of
the run record "Far clock sinks, port-register drivers and STATE in STOPPED" (the same clock
tree, global route and finish figures), and this time the ECO's antenna round ran to its end.
Its fourth pass, the one that had sat at 80% for seven minutes when that run was stopped,
finished, so that stop was a slow pass and not a stall.

.. list-table:: Top, router markers after each pass
   :header-rows: 1

   * - Call
     - Markers
   * - finish, first route (four passes)
     - 31,231, 13,762, 13,103, 1,295
   * - finish, antenna rounds of 189, 42 and 1 diodes
     - 12,203 to 1,910, then to 2,862 after the last round
   * - ECO, first route
     - 1,067, 499, 487, 371, 144, 123, 85, 32, 28, 28, 28, 0
   * - ECO, after 4 diodes on 2 nets
     - 158, 27, 26, 17, 1, 0

One cause of a stall was ruled out on this build. Rows run through the channels and margins
beside the partitions, where the route stage closes Metal2 to Metal5, and a diode or buffer
legalized there could not be reached. No cell stands below the strip in the finish stage's
database, and all 254 repair diodes stand in the strip. The stall of the finish stage with ten
passes (52 markers for 47 minutes) was not met again, since the finish stage now stops after
four, and it was not reduced to a smaller case.

Sign-off of the build
---------------------

``tnc_branch`` gave SIGNOFF PASS (28 passed), with setup +0.406 ns at slow and hold +0.030
ns at fast, the figures of its earlier builds. ``plumet_tnc`` gave SIGNOFF FAIL (27 passed):

* electrical failed on its two capacitance rows, under which nothing failed any more. The
  ECO's driver step sized the five drivers over their limit, and no pin exceeds 300 fF. The
  rows are removed. The port-buffer item stays open under its ``tool:`` row, as signoff
  again reports the 264 rx and cor ports.
* clocks was open on clock-pin slew at typ, 306.12 ps against 150 ps on 24 of 6,216 pins.
* mutants was open at 25 of 30, as before.

Slack, routing, antenna, DRC, LVS, IR drop and the rest passed. Of the project's checks,
``flat-timing`` and ``clock-skew`` failed, and restart simulation, scan shift, the reset
simulation, utilization, IR drop and the hand-off views passed::

    FAIL func/fast/hold: worst slack -0.019 ns, TNS -0.046 ns over 4 endpoints
    FAIL split/slow/top_entry at u_branch0: 3.368 ns over the share of 3.1 ns
    FAIL split/slow/top_window at top: 0.637 ns over the share of 0.45 ns

Causes
------

Clock-pin slew. The ring's tree hangs the registers of ``u_ring_node/request_data`` on its
last-level buffers at the west end, while the placer put those registers beside the solver,
860 to 1,375 um away. ``clkbuf_5_19_0_clk_ring`` drives 0.362 pF at slow, and the far pin
``request_data[29]`` reads 0.412 ns of slew at slow and 306 ps at typ. The clock hook's rule
for distant sinks looks only at nets named as leaves, and the ring's last level is not.

Top window. The latest top registers sit below ``clkbuf_6_6_0_clk_dsp_regs``, a
``sg13g2_buf_8`` whose net spans 1,000 um to five leaves and carries 0.393 pF routed, four
antenna diodes included. Its 0.301 ns of output slew gives its leaf 0.472 ns of delay. The
window read 0.469 ns on placement's estimate after the tree and 0.657 ns on the finish
stage's extraction, and the ECO's window step, which sizes a buffer only where all its
registers lie on one side of the median, brought it to 0.646 ns.

Flat hold. The four misses run from the tap store into ``u_branch0/tap_data[31]`` and its
neighbours. The top, reading the partition's fast view, found +0.032 ns on that pin, and
flat timing -0.019 ns. A likely cause is the 5% derate on the partition's own clock path,
about 0.68 ns long at fast, which flat timing applies and the view's hold arc does not carry.
That was not confirmed by a report of the view's arc.

ECO steps
---------

The top's ECO hook (``flow/plumet_tnc/eco_clock.tcl``) has three new steps, each judged in a
scratch session on the finish stage's database before the ECO was run again.

* Each group of registers more than 600 um from its clock driver gets a ``sg13g2_buf_8`` of
  its own at the group's centre, driven from the same net. It placed 5 buffers for 19
  ``request_data`` registers on five ring nets. Clock gates are left out, since a buffer
  ahead of a root gate would move a partition's entry.
* Each clock buffer that drives more than 0.25 pF at slow is sized up one step (8 buffers).
* Each partition input with less than 0.08 ns of hold at fast and more than 1 ns of setup at
  slow gets a ``sg13g2_dlygate4sd1_1`` ahead of it. The margin is the 51 ps between the view
  and flat timing on the worst pin, with the flow's hold margin of 0.03 ns on top.

In the scratch session the window went from 0.657 ns to 0.702 ns after the first two steps
and to 0.519 ns after one round of the window step. The earliest entry is branch 3's mean at
4.364 ns and the latest top registers reach 4.883 ns.

Results
-------

The ECO was run again with the new steps (e38d1d3), and ``make signoff SIGNOFF_FLAGS=--record``
again. The ECO took about 35 minutes, placed 5 far-sink buffers, sized 8 loaded clock
buffers, delayed 27 partition inputs and added 6 hold buffers. Its router went 1,610 to 0
markers in eight passes, and after 3 diodes 141, 6, 2 and 0.

.. list-table:: Top, make signoff at 096fe8d against the ECO of e38d1d3
   :header-rows: 1

   * - Figure
     - 096fe8d
     - e38d1d3
   * - ECO setup at slow, hold at fast (flow)
     - +0.121 ns, +0.019 ns
     - +0.126 ns, +0.032 ns
   * - clock-pin slew at typ
     - 306.12 ps on 24 of 6,216 pins
     - within 150 ps on every pin
   * - flat hold at fast, both modes
     - -0.019 ns on 4 endpoints
     - +0.026 ns
   * - flat clk_dsp skew and insertion at slow
     - 0.637 ns, 5.043 ns
     - 0.564 ns, 4.972 ns
   * - top window at slow (share 0.45 ns)
     - 0.637 ns
     - 0.514 ns
   * - latest partition entry at slow (share 3.1 ns)
     - 3.368 ns (branch 0)
     - 3.375 ns (branch 0)
   * - plumet_tnc sign-off
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF FAIL, 27 passed, clocks failing only on its two slew rows, now removed

With the slew rows removed, the top's sign-off has open only the port-buffer item under its
``tool:`` row and the mutant score. ``tnc_branch`` gave SIGNOFF PASS (28 passed) again.
Sign-off's own figures for the top are setup +0.126 ns and hold +0.032 ns, 161.25 mW, and
flat timing gives removal +0.325 ns at fast and recovery +2.679 ns at slow in func, and in
shift recovery +7.553 ns at slow and removal +10.183 ns at fast. The Icarus restart
simulation passed on the final netlists (2,284, 1,842, 2,108 and 2,223 samples over 2, 5, 2
and 5 restarts, excess 0, no unknown output). IR drop of both levels is 0.561% on VDD and
0.587% on VSS against 3.0%.

Still open are the top's window and the partitions' entries against their shares, a fault
of the tree's structure: a ``sg13g2_buf_16`` delay chain of 2.3 ns ahead of the register tree
and a macro tree that reaches the partitions' clock pins after 3.16 to 3.38 ns at slow. No
fix for them was run. No sign-off run was made with the slew rows removed.
