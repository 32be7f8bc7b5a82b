Top clock shares: leaf moves with every clock buffer loaded
===========================================================

The leaf-buffer moves of 1dc0214 met the top's two clk_dsp shares but left clock buffers
without loads and pins over their capacitance limit after the ECO's route (run record "Top
clock shares: leaf buffers at their branch points"). This record gives the third build of
that clock tree, with the two faults mended at their cause, and its sign-off.

Changes
-------

The clock stage, partition clock buffers, leaf bound, leaf moves and own leaf buffers of
1dc0214 came back unchanged (1f514d0). Two things were added.

* After the moves, the clock stage removes every clock buffer whose output drives nothing,
  and then its parent where that leaves the parent nothing to drive, until every clock
  buffer has a load (``flow/plumet_tnc/clock_after.tcl``). On the head's placement it
  removed six: the three branch points that lost every leaf
  (``clkbuf_6_6_0``, ``clkbuf_6_7_0`` and ``clkbuf_6_17_0`` of ``clk_dsp_regs``) and the
  chain ``clkbuf_5_3_2``, ``clkbuf_5_3_1`` and ``clkbuf_5_3_0`` above them.
* After its route and antenna rounds, the top's ECO extracts a copy of the routed block, sizes
  the driver of each pin over its slew or capacitance limit to the next size of its own cell
  and routes the touched nets again, for up to two rounds (``flow/plumet_tnc/eco_route.tcl``).
  The single-strength drivers over 0.28 pF are still sized before the route, as in dce3c02
  (``flow/plumet_tnc/eco_clock.tcl``).

The check after the route first extracted the ECO's own database, in its session. That
build failed sign-off's routing and DRC checks on thousands of minimum-area shapes, because
``extract_parasitics`` drops the router's patches from the wires of the database it reads,
and the database was written after it::

    fail rule/M2.d: 15298 of 'Min. Metal2 area (µm²) = 0.144' at (2994.72, 1520.40) in plumet_tnc ...
    fail rule/M3.d: 4774 of 'Min. Metal3 area (µm²) = 0.144' ...
    fail rule/M4.d: 2388 of 'Min. Metal4 area (µm²) = 0.144' ...

The check now writes a copy of the database and extracts it in a session of its own
(``flow/plumet_tnc/eco_extract.tcl``, a13e220). The ECO was run again from the same finish
stage.

Build
-----

The top was built from its clock stage at 11 threads. The branch's ECO ran again because the
shared ECO script had gained the procedures that the check uses, and gave every figure of
the head again (setup +0.406 ns at slow, hold +0.030 ns at fast, 0 router markers). Its
abstract's LEF and slow and fast views hashed as before, so the top's earlier stages stood.
The branch's clock stage was not run again. Its input hash had been brought to the clock
script of 1dc0214 when that commit was built, and the branch sets no leaf bound, so the
script takes the same path for it as before. The top's clock stage took 145 s, its global
route 87 s, its finish stage 2,688 s and its ECO 2,297 s (2,577 s in the first build, beside
the branch's ECO).

.. list-table:: Top build, slow corner unless named
   :header-rows: 1

   * - Stage
     - Figure
   * - clock stage, placement estimate
     - clk_dsp registers 3.914 to 4.145 ns, partitions' means 3.943 to 3.998 ns, window
       0.231 ns
   * - global route
     - overflow 0, setup +0.098 ns and hold +0.019 ns at fast after repair
   * - finish stage, four router passes
     - 2,659 router markers, setup -0.333 ns, 6 capacitance pins
   * - ECO before its route
     - 12 drivers sized for the 0.28 pF margin, clock window 0.517 to 0.296 ns with 3
       buffers resized, 31 partition inputs delayed, 14 hold buffers, 182 nets routed again
   * - ECO route
     - 5,340 markers to 0 in 14 passes and 24.9 minutes, passes 5 to 11 on one thread (4.7
       to 6.5 minutes for passes 8 to 10), then 7 antenna diodes on 4 nets and 0 markers
   * - check after the route
     - no pin over its slew or capacitance limit, so no round
   * - ECO result, extraction
     - setup +0.346 ns, hold +0.017 ns at fast, 0 router markers, 0 antenna violations

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at a13e220 built the top's GDS from that ECO and
signed off both levels. Every step passed, and the verdicts were::

    SIGNOFF PASS tnc_branch: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN plumet_tnc (not signed off): 28 passed; open: mutants, electrical; not applicable: frozen, rebuilt, faults, record

The top is open only on the port-buffer row (``tool:``, the same 264 rx and cor ports) and
on its mutants, 25 of 30, as at the head. Its routing and DRC checks pass, and every slew
and capacitance limit is met at every corner. ``make clock-skew`` passes with every share met::

    slow   u_branch1  top_entry                  2.780       3.1
    slow   top        top_window                 0.306      0.45
    clk_dsp   slow   registers 17145     3.837     4.179    0.342      4.179      0.7        5.1

.. list-table:: Top at sign-off, slow corner unless named
   :header-rows: 1

   * - Figure
     - Head (4881d49)
     - This build (a13e220)
   * - latest partition entry (share 3.1 ns)
     - 3.375 ns (branch 0)
     - 2.780 ns (branch 1)
   * - top window (share 0.45 ns)
     - 0.514 ns
     - 0.306 ns
   * - flat clk_dsp skew and insertion (0.7 ns, 5.1 ns)
     - 0.564 ns, 4.972 ns
     - 0.342 ns, 4.179 ns
   * - same at fast
     - 0.285 ns, 2.058 ns
     - 0.266 ns, 1.831 ns
   * - sign-off setup at slow, hold at fast
     - +0.126 ns, +0.032 ns
     - +0.346 ns, +0.017 ns
   * - flat setup at slow, hold at fast
     - +0.126 ns, +0.026 ns
     - +0.346 ns, +0.017 ns
   * - flat recovery at slow, removal at fast, func
     - +2.679 ns, +0.325 ns
     - +2.706 ns, +0.325 ns
   * - flat recovery at slow, removal at fast, shift
     - +7.553 ns, +10.183 ns
     - +8.381 ns, +10.176 ns
   * - power at the bench workload
     - 161.25 mW
     - 161.01 mW
   * - IR drop of both levels, VDD and VSS
     - 0.561%, 0.587%
     - 0.559%, 0.556%
   * - wire length
     - 3,176,750 um
     - 3,181,350 um

Hold at fast is the one figure that lost margin. Its worst endpoint,
``u_dcd_solver/current[0]`` at its scan input, keeps +0.017 ns, below the flow's hold margin
of 0.03 ns. The ECO repairs hold on the finish stage's extraction, ahead of its own route. The
hand-off views, the restart simulation on the netlists, scan shift, the reset simulation and
utilization passed. The hand-off latency of clk_dsp at the top's registers fell from 4.587
ns to 3.957 ns at slow (2.835 to 2.452 ns at typ, 1.886 to 1.625 ns at fast), which the
integration notes now give.

The first build of 1f514d0, whose check extracted in the ECO's own session, gave the same
timing, clock and electrical figures and failed only the routing and DRC checks on the
dropped patches, as above.

What failed or was not checked
------------------------------

* The check after the route found no pin over its limit in this build, so its sizing and
  second route have not run on the top. Its extraction in a session of its own, tried on the
  first build's ECO database, wrote the same SPEF, header aside, as the ECO's own.
* A second ECO session on a saved routed database (the ECO database of dce3c02's second
  run) stopped in the detailed router on its first pass with DRT-1010, non-orthogonal wires
  at the die's west pins and the partitions' north pins. The check therefore routes in the
  ECO's own session, as its antenna rounds do, and the cause of DRT-1010 was not found.
* This change's ECO, run at 4 threads on the finish-stage database of 1dc0214's build,
  spent 17 minutes in its fifth pass, a guide-tiles pass, with one thread busy, and then
  ended at 0 markers. A stack of the busy thread showed one worker's maze search
  (``FlexDR::guideTilesFlow``, ``FlexDRWorker::routeNet``, ``FlexGridGraph::search``). The
  second ECO of that build, at 11 threads and with one step more, took 2.7 minutes in the
  same pass. The router's slow passes therefore follow the thread count as well as the
  layout. The run was stopped during its antenna rounds, to free the cores.
* The ECO's antenna rounds routed again after ``repair_antennas`` reported 0 violations,
  twice in this ECO at 2 to 3 minutes each, because the loop takes the command's result for
  a count of diodes and that result was not 0.
* The walk up the clock tree is written twice, in the clock stage and in the ECO hook. It was
  left so, because a change to the clock stage's files rebuilds the top from its clock stage.
