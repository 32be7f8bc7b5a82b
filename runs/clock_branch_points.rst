Top clock shares: leaf buffers at their branch points
=====================================================

The head at 4881d49 met the flat clk_dsp skew and insertion but missed the top's two shares
of them (Plumet-TNC specification, section Budgets between the levels). This record gives
the head's own sign-off on a new machine, the cause found in its clock tree, the change to
the top's clock stage and ECO, and the build and sign-off that followed.

Sign-off of the head
--------------------

``make signoff SIGNOFF_FLAGS=--record`` at 4881d49 built both levels from an empty build
folder. Every figure of the run record "Rebuild of the head from an empty build folder"
came out again: setup +0.126 ns at slow and hold +0.032 ns at fast at the top, +0.406 ns and
+0.030 ns in the branch, 161.25 mW and 33.21 mW. With the clock-slew rows gone, the verdicts
were::

    SIGNOFF PASS tnc_branch: 28 passed
    SIGNOFF OPEN plumet_tnc (not signed off): 28 passed; open: mutants, electrical

The top stays open on the port-buffer row (``tool:``) and on its mutants, 25 of 30. Of the
project's checks only ``clock-skew`` failed, on every partition entry (3.115 to 3.375 ns
against 3.1 ns) and on the top's window (0.514 ns against 0.45 ns).

Cause
-----

The top's tree was read at its placement estimate at slow, register by register and net by
net, from the head's clock stage. The latest registers hung on leaves up to 578 um wide, and
those leaves on branch points of the tree's last level far from them.
``clknet_6_7_0_clk_dsp_regs`` was driven from x = 411 um and fed leaves at 1,651 to 1,750
um, 0.36 pF of wire, and ``clknet_6_6_0_clk_dsp_regs`` likewise. The tree builder's log
shows why: it splits the strip into equal halves at every level and gives each branch point
of the last level an equal share of about five leaves, while the strip's registers are far
from even. The surplus of a dense area therefore goes to branch points up to 1,340 um away.
Besides, the builder's balancing of the gated subtrees was off by a delay buffer or two (the
run record "Top clock shares: partition clock buffers and tree trimming"), and the
partitions' entries were late behind their single-strength root gates.

Fix
---

The top's clock stage now does four things (``flow/plumet_tnc/clock_before.tcl`` and
``clock_after.tcl``).

* Each partition's clk_dsp pin gets a ``sg13g2_buf_16`` beside its root gate, and the gated
  subtrees and partitions are trimmed by whole delay buffers after the tree is built, both
  as in 178343c.
* Sink clustering keeps each leaf within 150 um (``CTS_CLUSTER_DIAMETER``).
* Each leaf buffer more than 400 um from its parent's driver moves to the nearest branch
  point of the same level and tree with room under the fanout limit of 8. On the head's
  placement 40 leaf buffers moved, from 402 to 1,339 um away to 27 to 223 um.
* A register that the bounded clustering hangs straight on a branch point gets a leaf
  buffer of its own. Two did, and each had come about 0.2 ns early.

The ECO hook (``flow/plumet_tnc/eco_clock.tcl``) gains two steps. The three branch-point
buffers that lost every leaf drove nets without wire, which left three drivers without
parasitics in the hand-off views, and the ECO removes them. Each single-strength driver over
0.28 pF at slow (its limit is 0.3 pF) takes the next size, because the first ECO of this tree
left ``u_tap_store/write_data[2]`` at 343.6 fF after its reroute.

.. list-table:: Top clk_dsp arrivals at slow, from the same placement
   :header-rows: 1

   * - Stage and parasitics
     - Head (4881d49)
     - This change
   * - clock stage, placement estimate: top registers
     - 4.339 to 4.781 ns
     - 3.914 to 4.145 ns
   * - same: partitions' mean arrivals
     - 4.312 to 4.481 ns
     - 3.943 to 3.998 ns
   * - same: window
     - 0.469 ns
     - 0.231 ns
   * - global route: window
     - 0.467 ns
     - 0.255 ns
   * - finish stage, extraction: window
     - not read
     - 0.366 ns
   * - ECO's window step, extraction
     - 0.519 ns
     - 0.337 ns

The leaf step alone, with the diameter bound, took the tree's estimate from 0.471 to 0.347
ns, and the two leaf buffers of their own to 0.231 ns. Setup after repair at global route
read +0.066 ns (+0.109 ns at the head), and the finish stage left 2,392 router markers
(2,862) and -0.235 ns of setup (-0.299 ns) for the ECO.

Build and sign-off
------------------

The top was built again from its clock stage at 11 threads, with the two ECO steps not yet
in its hook, and signed off by ``make signoff SIGNOFF_FLAGS=--record`` on the branch of the
head. Global routing had no overflow. The ECO resized three clock buffers in its window step,
routed 103 nets again and ended with 0 router markers and no antenna violation, in 3,275 s.

.. list-table:: Top after the ECO, slow corner unless named
   :header-rows: 1

   * - Figure
     - Head (4881d49)
     - This change, first ECO
   * - latest partition entry (share 3.1 ns)
     - 3.375 ns (branch 0)
     - 2.862 ns (branch 1)
   * - top window (share 0.45 ns)
     - 0.514 ns
     - 0.325 ns
   * - flat clk_dsp skew and insertion (0.7 ns, 5.1 ns)
     - 0.564 ns, 4.972 ns
     - 0.327 ns, 4.250 ns
   * - flat setup at slow, hold at fast
     - +0.126 ns, +0.026 ns
     - +0.282 ns, +0.029 ns
   * - sign-off capacitance at slow
     - met
     - 343.6 fF on ``u_tap_store/write_data[2]`` against 300 fF
   * - power at the bench workload
     - 161.25 mW
     - 161.09 mW

``tnc_branch`` gave SIGNOFF PASS (28 passed) again. ``plumet_tnc`` gave SIGNOFF FAIL (28
passed), failing electrical on the one register, with mutants open at 25 of 30::

    capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tap_store/write_data[2]$_DFFE_PN0P_/Q 343.6 fF (at most 300)
    FAIL func/slow: 3 drivers have no parasitics and 0 lack some, so the SPEF files do not match the netlists

Every share of ``make clock-skew`` was met, and every flat timing figure, but both checks,
the IR drop of the top and the hand-off views failed on the three branch-point buffers that
the clock stage had left without loads (``clkbuf_6_6_0``, ``clkbuf_6_7_0`` and
``clkbuf_6_17_0`` of ``clk_dsp_regs``), whose nets carry no wire and so no parasitics. The
restart simulation, scan shift, the reset simulation and utilization passed.

The ECO was then run again with its two new steps. With the margin at 0.255 pF (85% of the
limit) it sized 48 drivers and routed 291 nets again, and the detailed router sat at 60% of
its fifth pass with 23 markers and one busy worker for 15 minutes; it was stopped. With the
margin at 0.28 pF it sized 10 drivers, ``write_data[2]`` first, removed the three buffers,
routed 144 nets again and ended with 0 router markers and no antenna violation, in 1,341 s.

A second ``make signoff SIGNOFF_FLAGS=--record`` on that ECO failed the top's electrical
again, on a new capacitance pin and two slew pins at slow, which the ECO's route had
loaded::

    capacitance/func/slow_1p08V_125C: 1 pins over; worst u_clk_rst_ctrl/restore_select[0]$_DFFE_PN0P_/Q 330.2 fF (at most 300)
    slew/func/slow_1p08V_125C: 2 pins over; worst partition_diode_784/A 2.601 ns (at most 2.507)

The hand-off views stopped on one driver without parasitics,
``clkbuf_5_3_2_clk_dsp_regs``, which had driven only two of the three removed buffers. The
run was stopped there, before its flat timing.

Outcome
-------

The change meets both of the top's clock shares with room (a window of 0.325 ns against
0.45 ns and entries up to 2.862 ns against 3.1 ns), lowers the flat insertion by 0.72 ns and
raises the top's setup slack to +0.282 ns. It does not land, because no build of it passes
the checks that the head passes. The clock stage leaves buffers without loads, and removing
them in the ECO took away only the three of the last level, so their parent
``clkbuf_5_3_2_clk_dsp_regs`` was left driving nothing. Commits 1dc0214 (the clock stage)
and the ECO steps of this record were reverted, and the head keeps the flow of e38d1d3.

What a next build needs, as these runs show:

* The clock stage removes every buffer left without loads after the leaf moves, repeating
  up the tree until none is left, so that the ECO need not.
* The ECO's margin of 0.28 pF took away the first ECO's capacitance miss, but its route
  loaded another pin. The ECO's nets have to be read again after its route, and any pin over
  its limit repaired, before the stage ends.
* The whole top is then built again from its clock stage and signed off.

What failed or was not checked
------------------------------

* No build of this change passed the hand-off views, the flat timing or the IR drop of the
  top, each stopped by drivers without parasitics.
* The ECO with the margin at 0.255 pF stalled in the detailed router and was not reduced to
  a smaller case.
* The clock stage was judged on the estimate and at global route at 4 and 11 threads; both
  gave the same figures.
