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

The full global route of run 5 with the top's adjustments took about 20 minutes and left
one gcell over capacity, which the stage passes to the detailed router (``ROUTE_OVERFLOW_LIMIT``
of 20). Its wires are far longer than the placement estimate::

    plumet_tnc at global route, global-route parasitics
    overflow 1 in 1 congested gcells
    setup at slow -7.731 ns (tns -309.234 ns), hold at fast -0.758 ns

The worst path starts at a port register of a partition's read data whose output carries
0.586 pF. Repair on global-route parasitics buffered 25 long nets, some of whose buffers
landed over a partition, which the legalizer's default range of 100 rows could not leave
(DPL-0036 on 22 cells); the top now legalizes with a range of 600 x 1,400 um. After repair::

    after repair: setup at slow -1.023 ns (tns -1.068 ns), hold at fast -0.758 ns (tns -26.638 ns)
    after antenna repair: setup at slow -1.023 ns (tns -8.050 ns), hold at fast -0.758 ns (tns -26.681 ns)
    slew and capacitance violations: 64, 18

The hold miss is at the rx ports: the input delay counts from the top registers' mean arrival
(1.664 ns at fast on this run's parasitics), and branch 3's clk_dsp pin sees the clock at
2.216 ns with 0.160 ns of hold in its view. The nets are kept from repair, since no buffer fits
between the die's pins and the partition. Balancing the levels at the fast corner as well as
at the slow one is the open item.

Detailed routing
----------------

The first detailed route of run 5 had 21,397 violations after its first pass, 8,423 after
the second and 8,096 after the third, at 5 to 7 minutes a pass on 12 threads. It was stopped
there, and the top's router now ends after 6 passes (``DROUTE_END_ITER``), so that the level
reaches GDS and a full sign-off in bounded time with its remaining violations listed. The
bounded run was not cut short: the router reached 0 after its fifth pass (21,397, 8,423,
8,096, 377, 0), and after antenna repair again after five (2,903, 313, 253, 17, 0). The stage
took 41 minutes on 12 threads, next to other runs. On extracted parasitics::

    plumet_tnc after detailed route and fill, extracted parasitics
    setup at slow -0.678 ns (tns -10.089 ns), hold at fast -0.280 ns (tns -8.543 ns)
    slew and capacitance violations: 202, 164
    router violations: 0, antenna violations: 1

The top's ECO stage was not run, and its GDS is streamed from this database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - TNS (ns)
     - Hold at fast (ns)
     - Overflow
     - Router, antenna
   * - global route, before repair
     - -7.731
     - -309.234
     - -0.758
     - 1
     - not routed
   * - global route, after repair
     - -1.023
     - -8.050
     - -0.758
     - 1
     - not routed
   * - detailed route, extracted
     - -0.678
     - -10.089
     - -0.280
     - 
     - 0, 1

The clock stage's rule that keeps port nets into the partitions from repair also caught VDD
and VSS, whose ports reach the partitions' supply pins, so ``global_connect`` skipped the
39,255 cells that the later stages added and sign-off's grid check found 78,510 supply pins
on no net. The rule now leaves supply nets alone. This run's routed database was reconnected
by ``global_connect`` with the two nets released, and its DEF and GDS written again, before
sign-off; the cells and wires are unchanged.

Sign-off
--------

``signoff run signoff/plumet_tnc.toml --record`` on this database, against the routed branch's
views and GDS: lock, design, size, placement, grid, bench, structure, crossings, macros,
equivalence against the synthesized netlist and the RTL, parasitics, corners, coverage,
exceptions, constrained, sdc, gate simulation, power (167.4 mW), routing, IR drop, LVS and
DRC (2,564 s, with the partitions taken as blocks that passed their own run) pass. Open,
with their rows in the pending list: antenna (one net at ratio 216 against 200), electrical
(408 slew and 229 capacitance pins over at slow), slack (setup -1.403 ns on 133 endpoints,
the scan output path -0.380 ns, hold -0.141 ns at fast on 37 rx endpoints), clocks (3 clock
pins at 379 ps of slew at typical), mutants (25 of 30, as before) and levels (the branch's
run is OPEN). The run's verdict is SIGNOFF FAIL, because the rows for antenna, electrical,
slack and clocks were written after it began; a run of those four checks alone afterwards
reads each as OPEN. DRC density was not checked by the run.

Rebuild against the branch's second ECO
---------------------------------------

The branch's second ECO changed its timing views, so the top was built again from its
floorplan by ``make layout``. The same stages were rerun from committed scripts, and this
rebuild is the one that checks the clock stage's fixed supply rule.

The first attempt held the top's clock nets to Metal4 and Metal5 in global routing. The aim
was branch 3's clock, which the flat check had found entering 0.6 ns late through a 4,016 um
route for a 1,250 um span. The clock tree was the same as in run 5 to the picosecond, and
global routing ended with no overflow::

    plumet_tnc at global route, global-route parasitics
    overflow 0 in 0 congested gcells
    setup at slow -7.704 ns (tns -253.972 ns), hold at fast -0.831 ns

Setup repair left -3.747 ns on two of the top's tap-data port registers. Hold repair then
found 235 endpoints and rerouted incrementally after each buffer it inserted, one maze route
at a time. After 47 minutes it was still on its first pass, and the run was stopped. The
clock nets route on every layer again, as in run 5.

The second attempt routed the clock nets on every layer again. Global routing ended with an
overflow of 2 in 2 gcells, within the top's limit of 20, where run 5 had ended with 1. The
router's own table counts 6::

    plumet_tnc at global route, global-route parasitics
    overflow 2 in 2 congested gcells
    setup at slow -5.424 ns (tns -288.810 ns), hold at fast -1.793 ns

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal3          311083        179007           57.54%             1 /  0 /  1
    Metal4          306530         30902           10.08%             0 /  1 /  2
    Metal5          375983        157262           41.83%             1 /  0 /  3

Slew and capacitance repair then added 47 buffers, and the incremental route that follows it
stopped with GRT-0116 (global routing finished with congestion). That call does not allow congestion, unlike the first
route, and run 5's single overflowing gcell had let it pass. The stage therefore stops, and
`make layout` does not complete at the top against the current branch. The stage took
23 minutes on 12 threads.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Clock layers
     - Overflow
     - Setup at slow after repair (ns)
     - Result
   * - run 5 (branch after its first ECO)
     - Metal2 to Metal5
     - 1
     - -1.023
     - routed, signed off
   * - rebuild 1
     - Metal4 and Metal5
     - 0
     - -3.747
     - hold repair stopped after 47 minutes
   * - rebuild 2
     - Metal2 to Metal5
     - 2
     - not reached
     - GRT-0116 in the incremental route after slew repair

The top's database, GDS and sign-off in the build are still those of run 5, against the
branch's first ECO. The next step is to let the incremental routes after repair allow
congestion, as the first route does, and gate the overflow after them. That changes the route
stage of both levels.

Rebuild 3 ran the route stage with the incremental routes allowing congestion (the committed
change), from the same clock-tree database, in a scratch folder. The first route again ended
with 2 overflowing gcells, and repair then went further than in run 5::

    plumet_tnc at global route, global-route parasitics
    overflow 2 in 2 congested gcells
    setup at slow -5.424 ns (tns -288.810 ns), hold at fast -1.793 ns
    after repair: setup at slow -0.011 ns (tns -0.011 ns), hold at fast -1.063 ns (tns -19.373 ns)

Setup repair came within 0.011 ns of the period, against -1.023 ns in run 5. Hold repair
stopped at -1.063 ns on the dcd solver's registers after 11 buffers. The cause was not looked
into. The stage's antenna repair was still rerouting incrementally 24 minutes after repair
had ended, and the run was stopped there without a database. The top was not routed in detail
this time and has no new sign-off.

Rebuild 4: the strip's capacity
-------------------------------

Rebuild 3's hold miss came from the clock. The capture register ``u_dcd_solver/diagonal[142]``
saw clk_dsp at 3.897 ns at fast, where the clock tree report had given at most 2.708 ns on
placement parasitics. The whole difference sat on one net: the repair buffer ``max_length3696``
drove four leaf buffers of the solver's ring clock 1.0 to 1.3 mm east of it through 0.808 pF,
and the leaf's delay read 2.122 ns::

     4    0.808    0.046    0.080    1.770 ^ max_length3696/X (sg13g2_buf_16)
     8    0.078    0.097    2.122    3.892 ^ clkbuf_leaf_141_u_dcd_solver/ring_clock/X (sg13g2_buf_16)

Its global route left the strip, ran down the channel at x = 2,040 um to the die's bottom
edge, along that edge and up the channel at x = 3,020 um: 4,370 um of wire for a 1,328 um
span. The guides of that run showed 27 nets taking the same way, most of them read data,
tap data and delay ports between the partitions and the solver, and the scan path from branch
3 that misses its output budget in run 5. Branch 3's late clock in run 5 (4,016 um for a
1,250 um span) is the same kind of route. With 0.2 on Metal3 and 0.05 above, the strip's
middle stayed a track or two over capacity after the first pass, and the router's extra
iterations moved whole nets wherever capacity was left, below the partitions included.

Closing the channels to the router by region adjustments was tried and dropped. The router
then found the gcells that a partition's edge cuts, and the die's margins, and one of the tap
store's clock nets ran 9,670 um round the whole die; setup at global route fell to
-21.031 ns. Runs of the first route alone from the same clock-tree database then compared the
adjustments, the first on 8 threads and the others on 4:

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, above)
     - Overflow
     - First route
     - Wirelength (um)
     - Clock nets over their span by more than 300 um
     - Nets below the strip
   * - 0.3, 0.2, 0.05 (rebuild 3)
     - 6
     - 11 min 22 s
     - 3,953,822
     - 16
     - 27
   * - 0.3, 0.1, 0.0
     - 0
     - 43 s
     - 3,692,620
     - 1
     - 0
   * - 0.2, 0.1, 0.0
     - 0
     - 44 s
     - 3,691,346
     - 1
     - 0

The top now takes 0.3, 0.1 and 0.0 (cc18c8a), which leaves Metal2 as it was. Metal3 is then
at 53% of its derated capacity and Metal5 at 36%. The route stage returns to its form before
9914c62, since with no overflow the incremental routes after repair have none to allow, and
the branch's routed database was made with that form. The stage ran in 170 s on 8 threads::

    plumet_tnc at global route, global-route parasitics
    overflow 0 in 0 congested gcells
    setup at slow -0.680 ns (tns -7.212 ns), hold at fast -0.317 ns
    after repair: setup at slow -0.034 ns (tns -0.035 ns), hold at fast 0.027 ns (tns 0.000 ns)
    slew and capacitance violations: 18, 0

The 18 pins over their slew limit were the clock gates' SCE pins and the partition diodes on
``test_mode`` and ``scan_en``. The functional constraints hold both by case analysis, and the
clock stage keeps port nets into the partitions from repair, so nothing had buffered them
(8.42 ns of slew at branch 3's root gate). The top's route hook now repairs the two nets
before global routing with their case analysis lifted, and keeps them from later repair
again (2b55dbf). That stage took 168 s on 8 threads, and its figures were the same on 3::

    plumet_tnc at global route, global-route parasitics
    overflow 0 in 0 congested gcells
    setup at slow -0.719 ns (tns -8.126 ns), hold at fast -0.161 ns
    after repair: setup at slow -0.054 ns (tns -0.077 ns), hold at fast 0.016 ns (tns 0.000 ns)
    after antenna repair: setup at slow -0.054 ns (tns -0.077 ns), hold at fast 0.016 ns (tns 0.000 ns)
    slew and capacitance violations: 0, 0

Repair before global routing added 61 buffers on 54 nets, and setup repair after it 19
buffers and 17 larger cells. Hold repair found 161 endpoints within its 0.03 ns margin and
added nothing. Antenna repair added 17 diodes in two rounds and ended with no violation.

The detailed route of rebuild 4 took 50 minutes on 12 threads and did not converge within its
six passes. Its first route left 25,059 violations, against 21,397 in run 5, and the passes
went 10,539, 10,564, 848, 367, 311 and 238. Antenna repair then added 75 diodes, and the
second route went 4,141, 935, 832, 543, 538, 514 and 514::

    plumet_tnc after detailed route and fill, extracted parasitics
    setup at slow -0.483 ns (tns -1.962 ns), hold at fast -0.050 ns (tns -0.050 ns)
    slew and capacitance violations: 35, 90
    router violations: 514, antenna violations: 3

Of the 514 markers, 416 are shorts and 98 spacing, on Metal2 (256), Metal3 (132), Metal4 (107)
and Metal5 (19). 493 of them lie in one patch of about 40 x 50 um at x = 1,060 to 1,100 um
and y = 1,370 to 1,420 um, over branch 1's pin row, on the nets of its ports. The strip's
cells cover 79% of an 80 um wide band above that pin row, against 51% above branch 0's, 58%
above branch 2's and 74% above branch 3's. Holding back less of Metal3 and Metal5 in global
routing probably let more wires through that patch than the router could place, since run 5,
with 0.2 and 0.05, routed clean. Keeping logic off the pin rows from placement on is the next
step, and has not been tried.

Setup, hold and the electrical counts all came out better than in run 5 (-0.678 ns, -0.280 ns,
202 and 164).

The top's ECO stage (``flow/scripts/eco.tcl`` with the top's port hook) was then run on this
database, on 12 threads. It put 49 buffers beside drivers of long wires, 145 on 178 nets in
slew and capacitance repair and 11 for hold, resized 36 cells, and gave 534 nets to the
router again. The branch's ECO router had started from its kept wires, with 1,258 markers
after its first pass. The top's reported 34,100 after its first pass, more than the first
detailed route's 25,059, so it appears to have routed every net again. It went on with 8,262,
6,853, 2,485 and 1,823, at 8 to 12 minutes a pass while other runs shared the machine. Its
router has no bound on its passes, and up to three antenna rounds follow it. The stage was
stopped after 57 minutes, during its sixth pass, without a database. The top's GDS and
sign-off take the detailed route above, as ``FINAL_STAGE`` says, and its 514 router markers
stand as misses.

A continuation of the router on the routed database, in a scratch folder on 4 threads with no
other change, started from the kept wires and went 277, 277, 277, 231, 230, 199 and 199
markers over its first seven passes in 23 minutes, and was stopped there. The patch over
branch 1's pin row is too full for more passes to clear soon.

Sign-off of rebuild 4
---------------------

``signoff run signoff/plumet_tnc.toml --record -j 8`` at 2b55dbf, on the detailed-routed
database against the views and GDS of the branch after its second ECO, took 52 minutes, 51 of
them in DRC. Lock, design, size, bench, structure, crossings, placement, equivalence, grid,
parasitics, corners, coverage, macros, exceptions, constrained, sdc, gate simulation, power
(167.4 mW), IR drop, rtl and goals pass. Routing, DRC and LVS fail on the patch over branch 1's
pin row (137 shorts and 43 spacing markers, 35 spacing errors, 5 shorts). Open, with their rows
in the pending list: antenna (3 nets), electrical (128 slew and 164 capacitance pins at slow,
296 ports without a buffer), slack, clocks (2 pins at typical), mutants (25 of 30) and levels
(the branch's run is OPEN). The worst setup path runs from the register file's tap write
through two fanout buffers of drive 1 and 2 carrying 273 and 261 fF of strip wire::

     7  273.2211    1.7175    1.2846    5.9336 ^ fanout2145/X (sg13g2_buf_1)
     6  260.8512    0.8336    1.1353    7.0689 ^ u_tap_store/fanout2144/X (sg13g2_buf_2)
                                      -1.1248   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Item
     - Run 5 (branch's first ECO)
     - Rebuild 4 (branch's second ECO)
   * - setup at slow (ns), failing endpoints
     - -1.403, 133
     - -1.125, 74
   * - hold at fast (ns), failing endpoints
     - -0.141, 37
     - -0.058, 1
   * - slew and capacitance pins over at slow
     - 408, 229
     - 128, 164
   * - nets over the antenna ratio
     - 1
     - 3
   * - routing, DRC, LVS
     - pass
     - fail (one patch)
   * - clk_dsp skew and insertion at slow, flat (ns)
     - 1.177, 5.162
     - 0.582, 4.517

The flat check of both netlists (``make flat-timing clock-skew``) on these sign-off runs reads
the same setup and hold misses as the top alone, meets every other check in both modes at
both corners, and puts clk_dsp's skew and insertion within their targets. Branch 3's clock
no longer enters late: its net from the top's tree no longer leaves the strip. The rows for
routing, DRC and LVS were written after the run began, so its verdict is SIGNOFF FAIL. A run of
antenna, electrical, slack, clocks, routing and LVS alone afterwards, with the new rows, reads
each of those six as OPEN. DRC, at 51 minutes, was not run again.

Rebuild 5: keep-outs over the pin rows
--------------------------------------

A partition's 196 north pins stand in a row 94 um long, one track apart, alternately on Metal2
and Metal4. Their nets take every other vertical track of both layers above the row until they
turn, and the strip's cells need the same Metal2 tracks to reach their pins. In rebuild 4 the
cells covered 42 to 62% of the first 40 um above the halo over the four rows, and the router
left its patch over branch 1's. The top's floorplan now puts a hard keep-out 40 um high over
each row, from 12 um west of its first pin to 12 um east of its last, above the 10 um halo.
The root gates and their flops move to the first row clear of it, 43 um above the halo, and
the diodes of the partitions' inputs to just above it. The strip loses 18,854 um2 of rows.

Placement (2 min), the clock tree (2 min) and global routing (4 min) ran from the floorplan
on 8 threads, against the same branch views. Cell cover of the bands, from the placed
databases:

.. list-table::
   :header-rows: 1

   * - Band over each pin row
     - Rebuild 4 (branches 0 to 3)
     - Rebuild 5 (branches 0 to 3)
   * - 0 to 40 um above the halo
     - 42, 62, 43, 58%
     - 1, 7, 4, 5% (the band is 12 um wider than the keep-out)
   * - 40 to 90 um above
     - 47, 59, 50, 63%
     - 19, 65, 62, 65%
   * - 90 to 140 um above
     - 49, 54, 59, 61%
     - 36, 57, 67, 59%

Global routing ended without overflow after 11 extra iterations, with setup at +0.020 ns and
hold at +0.032 ns after repair (-0.054 ns and +0.016 ns in rebuild 4), and one slew pin::

    plumet_tnc at global route, global-route parasitics
    overflow 0 in 0 congested gcells
    setup at slow -0.752 ns (tns -12.940 ns), hold at fast -0.071 ns
    after repair: setup at slow 0.020 ns (tns 0.000 ns), hold at fast 0.032 ns (tns 0.000 ns)
    slew and capacitance violations: 1, 0

The finish stage took 96 minutes on 12 threads. Its first detailed route went 24,510, 10,601,
10,455, 1,038, 192, 78 and 66 markers (rebuild 4: 25,059 down to 238). Antenna repair then
added 129 diodes on 61 nets, and the second route went 4,346, 505, 425, 80, 70 and 70, of
which its report lists 66::

    plumet_tnc after detailed route and fill, extracted parasitics
    setup at slow -0.517 ns (tns -4.566 ns), hold at fast 0.027 ns (tns 0.000 ns)
    slew and capacitance violations: 27, 77
    router violations: 66, antenna violations: 7

No marker is left over a pin row. All 66 lie in one patch of about 40 x 30 um at x = 2,098 to
2,135 um and y = 1,557 to 1,583 um, where branch 2's aux bus runs down from the die's north
edge through the tap store: its 34 port nets stand one track apart, like the pin rows, and
cross the whole strip straight down to the partition. The other three aux buses routed clean.
A keep-out over each aux bus's column is the next step, and has not been tried.

Sign-off of rebuild 5
---------------------

``signoff run signoff/plumet_tnc.toml -j 4 --out build/signoff/plumet_tnc.rebuild5`` at
1c7dbfe, on the detailed-routed database against the views and GDS of the branch after its
second ECO, took 63 minutes while the ECO stage shared the machine. Routing, DRC and LVS now
pass: the router's 66 markers over branch 2's aux bus are not read as shorts or spacing errors
by sign-off's own checks, and the run says to remove their pending rows. Lock, design, size,
structure, crossings, equivalence, bench, grid, placement, coverage, parasitics, corners,
macros, exceptions, constrained, sdc, rtl, power, IR drop, gate simulation and goals pass as
well. The run was made without ``--record``, and its record check fails on the figures that
rebuild 5 changed (cell area 609,127 um2 against 626,505, wire length 3,054,900 um against
3,146,600 and 18,556 excepted endpoints against 18,568), so its verdict is SIGNOFF FAIL.

Open, with their rows in the pending list: setup at slow -1.125 ns on 76 endpoints (30.84 ns
in all), hold met everywhere; 133 slew and 148 capacitance pins at slow and 297 ports without
a buffer; 7 nets over the antenna ratio, worst 622; one register clock pin at 169 ps of slew
at typical; mutants (25 of 30); and levels. The worst setup path starts at a scan flop of
drive 1 in the solver that carries 350 fF of routed strip wire::

     3  349.5910    2.2004    1.7626    6.0666 ^ u_dcd_solver/older[13]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     4  122.4030    1.5643    1.3477    9.8468 ^ u_dcd_solver/_06617_/Y (sg13g2_nor2_1)
     8  257.7888    1.3225    1.1238   12.3461 v u_dcd_solver/fanout190/X (sg13g2_buf_1)
                                       -1.1253   slack (VIOLATED)

Global routing with repair had read +0.020 ns on the same netlist, so the miss comes from the
difference between the global router's wires and the detailed router's, which only repair on
extracted parasitics sees. The top's ECO stage does that repair.

The project's checks on this pair (``make flat-timing clock-skew`` with the sign-off run's
netlist and parasitics named on the command line, then ``make scan-shift reset-xprop
utilization restart-sim ir-drop``):

.. list-table::
   :header-rows: 1

   * - Check
     - Rebuild 4 (2b55dbf)
     - Rebuild 5 (1c7dbfe)
   * - flat setup at slow (ns), endpoints
     - -1.125, 74
     - -1.125, 76
   * - flat hold at fast (ns)
     - -0.058
     - +0.010
   * - clk_dsp skew and insertion at slow, flat (ns)
     - 0.582, 4.517
     - 0.495, 4.560
   * - clk_dsp skew and insertion at fast, flat (ns)
     - 0.318, 2.063
     - 0.225, 1.942
   * - scan shift, the top with its branches
     - 67,145 shifts, 0 errors
     - 67,145 shifts, 0 errors
   * - restart simulation on the netlists
     - 9,183 samples, 12 restarts, excess 0
     - 9,183 samples, 12 restarts, excess 0
   * - strip utilization
     - 67.0%
     - 66.5%
   * - IR drop of the top
     - 0.879% VDD, 0.773% VSS
     - not rerun

The ECO stage, run on rebuild 5's detailed-routed database on 11 threads while sign-off
shared the machine, added 35 wire buffers, 131 repair buffers on 162 nets and 2 hold buffers,
and routed 455 nets again. Its router went 32,487, 7,993, 6,726, 3,332 and 2,249 markers over
its first five passes and was stopped unfinished with the session, without a database, so
rebuild 5 takes its final netlist and GDS from the finish stage. The router's markers grow
with the nets that the repair touches: a detailed route of the unchanged database, with or
without its fill, keeps every wire and starts from the router's own count. An ECO that
rebuffers fewer nets, or one net group at a time, has not been tried.

The ECO stage's router now takes the same bound on its passes as the finish stage when one is
set, so the stage's input hash changed at both levels. At the branch, where no bound is set,
the ECO's commands are unchanged, so its stage was marked up to date rather than run again,
and its figures stand from the run at 5e15a88.

Rebuild 6: repair limits on the strip's long wires
--------------------------------------------------

Both levels were built again from the committed files on a new machine, the branch at the
thread counts of its records. Its finish stage, ECO and sign-off gave the same figures as at
5e15a88 (setup +0.458 ns and hold +0.037 ns after the ECO on the flow's extraction, sign-off
setup +0.306 ns and hold +0.010 ns, 32.98 mW), and its sign-off record was written again
unchanged. The top's global route with the committed scripts read the same slack as
rebuild 5.

A keep-out column over each aux bus was tried first, 6 um wider than the bus on either side,
from the pin row's keep-out to the core's north edge. Placement kept the columns clear, but
the clock stage then stopped in the legalizer: the tree builder had put four long-wire
buffers and two tree buffers of the solver's ring clock over partitions 1 and 2, down to
y = 462 um, beyond the legalizer's range. With the columns taken away for the tree builder
and put back ahead of the legalizer the stage passed, but the tree builder no longer split
the ring-clock gate's 1,536 registers, as it had in rebuild 5 (384 and 1,152), and that tree
came out 16 buffers deep:

.. list-table::
   :header-rows: 1

   * - Clock stage, placed on 4 threads
     - Without columns
     - With columns
   * - ring clock, registers per tree
     - 384 and 1,152
     - 1,536
   * - ring clock, tree depth
     - 4, and 8 to 9
     - 16
   * - top clk_dsp skew at slow and fast (ns)
     - 0.507, 0.333
     - 0.775, 0.742

A skew of 0.775 ns at the top alone cannot meet the flat target of 0.7 ns, so the columns
were dropped. The router's markers over branch 2's aux bus were not read as errors by
sign-off's routing, DRC and LVS in rebuild 5, so they cost less than the clock tree.

The change tried next was in the route stage. Global-route parasitics read the strip's long
wires light: rebuild 5's repair left one slew pin and no capacitance pin over the Liberty
limits, and sign-off's extraction of the routed strip found 133 and 148, the worst 1.31 and
1.45 times the limits. The top's route stage repaired to 1.9 ns and 0.2 pF, the limits
divided by those factors, while later stages read the constraints afresh and judged against
the Liberty limits. Repair added 49 and then 56 buffers, and global routing read::

    plumet_tnc at global route, global-route parasitics
    overflow 0 in 0 congested gcells
    setup at slow -0.752 ns (tns -12.940 ns), hold at fast -0.071 ns
    after repair: setup at slow 0.020 ns (tns 0.000 ns), hold at fast 0.032 ns (tns 0.000 ns)
    slew and capacitance violations: 6, 61

Of the 61 pins over 0.2 pF, 51 are on nets that repair leaves alone: scan ports, partition
outputs such as ``sol_rd_data`` and ``scan_out``, and the tree nets of the tap store's gated
clocks. Seven are over 0.3 pF, five of them scan nets of branches 2 and 3, with the register
behind ``aux2_valid`` and one repair buffer. The six slew pins are on the same scan nets.

The finish stage took 33 minutes on 12 threads. Its first detailed route went 24,666 to 72
markers in seven passes, antenna repair added 102 diodes, and the second route went 5,551 to
127::

    plumet_tnc after detailed route and fill, extracted parasitics
    setup at slow -0.540 ns (tns -4.184 ns), hold at fast 0.022 ns (tns 0.000 ns)
    slew and capacitance violations: 20, 70
    router violations: 127, antenna violations: 6

The markers stand in two patches of the tap store, about 70 over branch 2's aux bus at
x = 2,080 to 2,140 um and y = 1,540 to 1,590 um, as in rebuild 5, and about 50 at x = 2,320
to 2,340 um and y = 1,480 to 1,520 um. This time sign-off read them as errors.
``signoff run signoff/plumet_tnc.toml -j 8 --record`` at 54443bb (29 minutes) failed on
routing (21 shorts between nets, among them ``aux2_data[11]`` with the aux clock's leaf net),
DRC (M2.b 6, M3.b 1) and LVS (5 shorts), all in the first patch. The rest moved little:

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Rebuild 5 (1c7dbfe)
     - Rebuild 6 (54443bb)
   * - setup at slow (ns), endpoints, total (ns)
     - -1.125, 76, 30.84
     - -1.144, 64, 28.27
   * - slew and capacitance pins over at slow
     - 133, 148
     - 115, 126
   * - nets over the antenna ratio, worst
     - 7, 622
     - 6, 257
   * - routing, DRC, LVS
     - pass
     - fail, one patch
   * - power (mW)
     - 
     - 165.76

The worst setup path is the same, from ``u_dcd_solver/older[13]``, so the tighter limits did
not reach it. Global routing's own parasitics of rebuild 6, written beside the database, show
why. Over the 10,938 nets above 10 fF the extracted capacitance is a median 1.03 times the
global-route estimate, but over the 281 nets that extract above 250 fF it is 2.43 times, and
``older[13]``'s net reads 112 fF at global route against 305 fF extracted. A limit of 0.2 pF
at global route therefore lets these long nets through, and a fixed limit tight enough to
catch them (0.12 pF) would buffer nearly every net of the strip. Where the extra capacitance
comes from, detours in the detailed route or coupling on crowded Metal2 and Metal3, has not
been measured.

A second trial from the same placement, built on 3 threads as far as global routing only,
let repair buffer the scan ports' nets, which the clock stage keeps from repair with the
other port nets into the partitions. ``scan_in[7]`` crosses 3 mm of strip to branch 3 and
read 0.645 pF and 2.9 ns of slew at global route. With them repaired, global routing read no
slew pin over 1.9 ns and 57 capacitance pins over 0.2 pF, with setup +0.030 ns and hold
+0.024 ns after antenna repair. It was not taken further.

The repair limits were taken out again, since they bought 18 slew and 22 capacitance pins
for a route that sign-off fails, and the top was rebuilt at 1c7dbfe's scripts.

Rebuild 5 built again
---------------------

With the route stage back at 1c7dbfe's scripts, the top's route (8 threads) and finish stage
(12 threads, 54 minutes while other runs shared the machine) were run again from rebuild 6's
clock-tree database at 14c64bd. Every figure came back as in rebuild 5: global routing at
+0.020 ns and +0.032 ns with one slew pin, the same router passes down to 66 markers, 129
diodes, and the same extracted report (setup -0.517 ns, tns -4.566 ns, hold +0.027 ns, 27
slew and 77 capacitance pins, 7 antenna nets). The placement picture is byte for byte the
committed one.

``signoff run signoff/plumet_tnc.toml -j 8 --record`` (28 minutes) gave SIGNOFF OPEN, the
first verdict of the top in which every failure is a listed item: routing, DRC and LVS pass,
and mutants, antenna, slack, clocks, electrical and levels are open with the figures of their
rows (setup -1.1253 ns on 76 endpoints, 30.84 ns in all, hold +0.016 ns, 7 antenna nets,
one clock pin at 168.91 ps). Power at the bench workload is 165.74 mW, and the record in
``runs/signoff.csv`` now holds rebuild 5's cell area of 609,127 um2 and wire length of
3,054,930 um.

The project's checks on these builds (``make flat-timing clock-skew scan-shift reset-xprop
utilization ir-drop restart-sim``) read the figures of rebuild 5's table above: flat setup
-1.125 ns on 76 endpoints at slow and every other check met, clk_dsp skew 0.495 ns and
insertion 4.560 ns at slow, 67,145 scan shifts without error, 9,183 samples exact over 12
restarts, and a strip at 66.5%. Static IR drop, not run on rebuild 5 before, is 0.893% on VDD
and 0.776% on VSS for the top's own share of 1.0%, and 0.945% and 0.872% for both levels
against 3.0%.

The ECO stage, now bounded like the finish stage, was run once more on this database in a
separate build folder on 8 threads. Its repair matched the earlier attempt (35 wire buffers,
131 buffers on 162 nets, 8 cells resized, 2 hold buffers) and read setup +0.045 ns and hold
+0.030 ns at its end, on the extracted parasitics of the unchanged nets. The nets that its
buffers create have none, and the tool times them with wire-load models (EST-0027), so that
figure is optimistic. The router, with 455 nets to route again, went 32,487, 7,993, 6,726,
3,332, 2,249, 1,405 and 1,116 markers over its seven passes, and antenna repair added 135
diodes. The run was stopped in the route after antenna repair, after 43 minutes, for want of
time, so the ECO's database was neither written nor signed off. With about 1,100 markers after
its bounded passes it could not replace the finish stage's database.
