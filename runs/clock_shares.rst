Top clock shares: partition clock buffers and tree trimming
===========================================================

The build at e38d1d3 met the flat clk_dsp skew and insertion but missed two of the top's
shares of them (Plumet-TNC specification, section Budgets between the levels). The
partitions' clk_dsp pins were reached 3.115 to 3.375 ns after the clock pin at slow, against
3.1 ns, and the top's window was 0.514 ns, against 0.45 ns. This record follows the cause,
the change to the clock stage and the ECO runs that followed it on the same placement.

Cause
-----

A trace of the routed tree of e38d1d3 from the clock pin to each partition, read at slow
with its extracted parasitics, showed where the time went. The root gate of each branch is
``sg13g2_slgcp_1``, the only strength the kit has, and it drove the partition's clk_dsp pin
directly. The partition's view gives that pin 0.171 pF, and the gate took 0.92 to 1.03 ns
into it. The partitions were therefore the tree's latest sinks, and the tree builder
balanced every other subtree against them with delay chains of ``sg13g2_buf_16``: 8 buffers
(0.89 ns) ahead of the west half of the tree and 14 (1.59 ns) ahead of the tap store's
pending gates. The same trace gave the tree builder's balancing error between gated
subtrees. The solver's ring gate group arrived 0.08 ns before the ungated registers' mean
at placement's estimate and each pending gate group of the tap store 0.2 ns after it.

Fix in the clock stage
----------------------

Commit 178343c changes the top's clock stage in two places.

* Before the tree is built, each partition's clk_dsp pin gets a ``sg13g2_buf_16`` beside its
  root gate (``flow/plumet_tnc/clock_before.tcl``). The gate then drives one buffer input.
* After the tree is built, each clock gate group and each partition whose mean arrival lies
  more than half a delay buffer (0.055 ns) before the ungated registers' mean gets a
  ``sg13g2_buf_16`` ahead of its gate or partition buffer. Where every group below a chain
  of delay buffers lies that much after the mean, the chain loses one buffer. The arrivals
  are measured again after each round, for up to three rounds.

Each step was first run in a scratch session from the head's placement, with the tree's
placement estimate. The tree step took 80 s and the whole clock stage 156 s on 8 threads.

.. list-table:: Top clock stage at slow, placement estimate, from the same placement
   :header-rows: 1

   * - Figure
     - e38d1d3
     - partition buffers
     - and trimming (178343c)
   * - top registers' mean arrival
     - 4.504 ns
     - 3.923 ns
     - 3.959 ns
   * - partition entries
     - 3.009 to 3.178 ns
     - 2.482 to 2.695 ns
     - 2.605 to 2.695 ns
   * - top registers' skew
     - 0.442 ns
     - 0.517 ns
     - 0.359 ns

The trimming step removed one delay buffer ahead of all four pending gates and one more
ahead of branch 2's, and added one ahead of the ring gate, each committed gate and the
partition buffers of branches 1 to 3 (two for branch 2).

Routed result of 178343c
------------------------

The top was built again from its clock stage and signed off by ``make signoff
SIGNOFF_FLAGS=--record``. Global routing had no overflow and +0.010 ns of setup after
repair. The ECO of e38d1d3's hook took 922 s and ended with 0 router markers and no antenna
violation.

.. list-table:: Top after the ECO, slow corner unless named
   :header-rows: 1

   * - Figure
     - e38d1d3
     - 178343c
   * - latest partition entry (share 3.1 ns)
     - 3.375 ns (branch 0)
     - 2.807 ns (branch 1)
   * - top window (share 0.45 ns)
     - 0.514 ns
     - 0.577 ns
   * - flat clk_dsp skew and insertion (0.7 ns, 5.1 ns)
     - 0.564 ns, 4.972 ns
     - 0.599 ns, 4.386 ns
   * - sign-off setup at slow, hold at fast
     - +0.126 ns, +0.032 ns
     - +0.093 ns, -0.014 ns
   * - sign-off capacitance at slow
     - met
     - 329.1 fF on ``u_tap_store/fanout1398/X`` against 300 fF

``tnc_branch`` gave SIGNOFF PASS (28 passed) on its unchanged database. ``plumet_tnc`` gave
SIGNOFF FAIL (27 passed), failing slack and electrical, with mutants open at 25 of 30::

    hold/func/fast_1p32V_m40C: -0.014025 ns (at least 0),
        u_tap_store/gen_branch[2].committed[56]$_DFF_PN0_/Q to u_delay_tracker/delay_next[5]$_DFFE_PN0P_/SCD
    capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tap_store/fanout1398/X 329.1 fF (at most 300)
    FAIL split/slow/top_window at top: 0.577 ns over the share of 0.45 ns

Flat timing failed on that hold endpoint alone, and the restart simulation, scan shift, the
reset simulation, utilization and the hand-off views passed. IR drop of both levels was
0.558% on VDD and 0.582% on VSS.

The entries now meet their share with 0.29 ns to spare and the insertion fell by 0.59 ns,
but the routed tree widened the window again. On the finish stage's extraction the window
was already 0.574 ns: the solver's ring gate group kept its arrival while routing delayed
the ungated registers' mean by 0.07 ns, and the leaves below ``clkbuf_6_6_0_clk_dsp_regs``
(a ``sg13g2_buf_16`` whose net spans 1,019 um from x = 641 to 1,660 um) arrived last, up to
4.386 ns. The ECO's window step, which measures with the new buffers' nets unextracted,
read 0.462 ns and sized only two buffers. Its detailed route rerouted that net as well,
which grew from 0.277 to 0.337 pF (nominal). The one hold miss is a scan input under the
latest leaf (``u_delay_tracker/delay_next[5]/SCD``), which lost 0.044 ns of the ECO's
0.03 ns margin in the reroute, and the capacitance miss is a tap-store net driven by a
``sg13g2_buf_1`` that the reroute took from 0.264 to 0.329 pF.

ECO attempts
------------

Three versions of the top's ECO hook (``flow/plumet_tnc/eco_clock.tcl``) were run on the
finish database of 178343c, none committed. All three share three changes.

* The window step and the loaded-buffer step run before any step that makes a new net, so
  that they measure on extracted wires only.
* A step like the clock stage's trimming gives each early gate group or partition a delay
  buffer. It delayed the ring gate (3.864 ns against the ungated mean of 4.020 ns) and
  branch 3's partition buffer (3.878 ns).
* Each single-strength driver over 85% of its 300 fF limit at slow is sized up.

They differ in how they keep hold through the reroute.

.. list-table:: ECO attempts on the finish database of 178343c
   :header-rows: 1

   * - Hold step
     - Cells added
     - Nets routed again
     - Detailed router
   * - every endpoint repaired to 0.06 ns
     - 157 hold buffers
     - 576
     - first route to 0 markers, then 46 antenna diodes; stalled at 20% of the seventh pass
       of the second route with 79 markers for 15 minutes, stopped
   * - every endpoint repaired to 0.045 ns
     - 76 hold buffers
     - 420
     - stalled at 10% of the fifth pass of its first route with 97 markers for 20 minutes,
       stopped
   * - a delay cell ahead of each scan input under 0.06 ns at fast
     - 32 inputs on the finish database's figures
     - 356
     - 1,330, 1,081, 360, 120, 37 markers, then stalled at 70% of the sixth pass with 29
       markers for 20 minutes, stopped

On the finish database, 114 data inputs and 32 scan inputs had less than 0.06 ns of hold at
fast. The stalls were not reduced to a smaller case, and their markers were not read, since
the router writes its marker report only at the end.

Outcome
-------

The clock stage's change meets the partitions' entry share and lowers the insertion by
0.59 ns, but the routed window stays over its share and its ECO, the only one that routed to
the end, leaves one hold miss and one capacitance miss that the head's build does not have.
Commit 178343c was therefore reverted, and the head keeps the flow of e38d1d3 and its
figures (run record "Rebuild of the head from an empty build folder"). The build folder holds
the layout of 178343c until the top is built again.

What the runs settle for a next attempt:

* The partition clock buffer removes the cause of the late entries and of the long delay
  chains, and it should come back together with an ECO that routes.
* The window on the routed tree is set by a few wide level-6 nets of the register tree,
  ``clknet_6_6_0_clk_dsp_regs`` first, whose leaves stand up to 740 um from their driver,
  and by the solver's ring gate group, which routing leaves early. Splitting those nets by
  the leaves' position before routing, rather than sizing after it, is the fix that follows
  from the figures. It was not tried.
* Hold repair in the ECO must stay within a few tens of cells, or the router stalls.
