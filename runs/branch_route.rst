tnc_branch clock tree and global route
======================================

The placed branch of RTL 2d59eb4 (TAPS = 8) was taken through ``flow/scripts/cts.tcl`` and
``flow/scripts/route.tcl``. The clock tree uses leaves of at most 8 sinks and a buffer
distance of 100 um, with the SRAM clock pins taken off the tree during its build and hung on
the nearest register leaf afterwards. The SDC is read again with the tree built, and setup
repair (0.3 ns margin), hold repair (0.03 ns margin) and detailed placement follow. Global
route uses adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.

The plan's floorplan stacks the two 256 x 64 banks at the north-east corner with their pin
rows facing one channel. Metal2 and Metal4 are blocked over the macros and Metal5 runs east
to west, so no net crosses a bank from north to south, and every net between the channel
and the logic must leave the channel at an end::

    tnc_branch at global route, global-route parasitics      (run 2, 100 um channel)
    overflow 102 in 102 congested gcells
    srcs: net:clknet_6_62_0_clk_dsp
    srcs: net:u_cov_engine/term_re\[1\]

With the 40 um channel the overflow was 2,862, and with 100 um it fell to 102 single
crossings of the lower bank. Opening the channel's east end as well (run 4) still left 794
after a short run of 10 congestion iterations, now in many covariance nets, and the full run
was stopped because it kept dropping the clock nets' routing rules one by one without
converging. The cause is the channel itself, so the banks now stand along the north and
south edges with their pins facing the logic between them (run 5), and the alignment buffer
midway between them. Global routing then has no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           94300         57976           61.48%             0 /  0 /  0
    Metal3          163367         74003           45.30%             0 /  0 /  0
    Metal4          233637         82882           35.47%             0 /  0 /  0
    Metal5          277005         32291           11.66%             0 /  0 /  0

Setup read 1.5 to 1.6 ns worse at global route than after the tree, on the Farrow lane
products, whose weak drivers face long wires (a nand2_1 driving 0.156 pF). The global-route
stage now repairs slew, setup and hold on global-route parasitics and routes the moved nets
again (run 6). Run 7 also stands the banks flush with the east edge, which removes a sliver
of cells beside them, and fixes the dsp reset synchronizer at the partition's centre.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Setup after the tree (ns)
     - Hold after the tree (ns)
     - Overflow at global route
     - Setup at global route (ns)
   * - 1
     - stacked banks, 40 um channel
     - +0.328
     - +0.032
     - 2,862
     - -0.631
   * - 2
     - stacked banks, 100 um channel
     - +0.302
     - +0.031
     - 102
     - -0.606
   * - 3
     - run 2, 100 congestion iterations
     - +0.302
     - +0.031
     - 153
     - -0.585
   * - 4
     - run 2 with both channel ends open, channel at 35% density
     - +0.249
     - +0.032
     - 794 after 10 iterations, stopped
     - not read
   * - 5
     - banks along the north and south edges, 30 um from the east edge
     - +0.203
     - +0.031
     - 0
     - -1.610, no repair
   * - 6
     - run 5, repair at global route
     - +0.203
     - +0.031
     - 0
     - -0.184 after repair
   * - 7
     - run 6, banks flush east, reset synchronizer fixed at the centre
     - +0.248
     - +0.031
     - 0
     - -0.202 after repair, hold +0.031

Run 7's clock trees, over all registers with arrivals midway between the early and late
derated values::

    clock    corner registers  earliest      mean insertion      skew
    clk_aux  slow        314     0.806     0.951     1.057     0.251
    clk_aux  fast        314     0.418     0.496     0.596     0.178
    clk_dsp  slow       2814     1.701     1.846     1.902     0.200
    clk_dsp  fast       2814     0.905     0.970     1.031     0.126

Detailed routing and extraction
-------------------------------

Run 7 went on through detailed routing (``flow/scripts/finish.tcl``, 22 minutes on 8
threads). The router's first run ended with no violation after 7 passes (7,713 after the
first), antenna repair added diodes, and the second run again ended with none. On extracted
parasitics::

    tnc_branch after detailed route and fill, extracted parasitics
    setup at slow -0.436 ns (tns -1.105 ns), hold at fast -0.027 ns (tns -0.152 ns)
    slew and capacitance violations: 19, 3
    router violations: 0, antenna violations: 1

The setup misses are four Farrow lane products (``lane[1].product[28]`` and its neighbours),
whose multiplier takes most of the cycle. The fanout count stops the tool (signal 11 in
OpenSTA's CheckFanouts) once fill and diodes are placed, so the flow's reports leave it to
sign-off.

ECO on the routed database
--------------------------

``flow/scripts/eco.tcl`` reads the routed database with its extracted parasitics, takes the
fill out, repairs slew, capacitance, setup (0.05 ns margin) and hold (0.03 ns margin), and
legalizes with every unchanged cell locked. The nets whose pins changed or moved lose their
wires, and global and detailed routing run again for them alone, followed by antenna repair,
fill and extraction. At the top the partitions' registers clock 0.13 to 0.29 ns after the
top's at the fast corner (placement parasitics, views of the partition after its clock tree),
and the top's rx nets run a few microns from the die's pins to the partition with no room
for a buffer, so the ECO keeps 0.35 ns more hold on the rx inputs than their budget::

    tnc_branch after the ECO, extracted parasitics
    before: setup at slow -0.436 ns, hold at fast -0.210 ns
    after:  setup at slow -0.284 ns (tns -0.557 ns), hold at fast 0.037 ns (tns 0.000 ns)
    slew and capacitance violations: 17, 1
    nets routed again: 400, router violations: 0, antenna violations: 0

The hold figure before the ECO includes the 0.35 ns margin on the rx inputs. Repair reached
-0.002 ns of setup on the repair's own parasitics, but the routes of the 400 touched nets took
back 0.28 ns. A second round was not run. The ECO took 11 minutes on 10 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - TNS (ns)
     - Hold at fast (ns)
     - Slew, capacitance
     - Router, antenna
   * - detailed route (run 7)
     - -0.436
     - -1.105
     - -0.027
     - 19, 3
     - 0, 1
   * - ECO
     - -0.284
     - -0.557
     - +0.037
     - 17, 1
     - 0, 0

Not checked here: timing at the typical corner, and the fanout count, which sign-off reads.

Second ECO: buffers at the drivers of detoured wires
----------------------------------------------------

Sign-off of the first ECO's database read -0.582 ns of setup on five products of Farrow
lane 1. Each path ended in an ``sg13g2_xnor2_1`` that drove 142 to 163 fF of wire with a slew
of 2.08 ns and a delay of 1.62 ns::

     1  162.9904    2.0788    1.6190    9.8485 ^ u_farrow_delay/_10228_/Y (sg13g2_xnor2_1)
     1   30.2128    0.1162    0.5724   10.4209 ^ u_farrow_delay/place9238/X (sg13g2_buf_8)

The multiplier's last gates had been placed just north of the alignment buffer (y = 801 um),
and the product registers south of it (y = 427 um). The router took the net west round the
SRAM on Metal4 and Metal5, about 600 um of wire for a span of 230 um. The first ECO could
only resize here: with extracted parasitics, every attempt to rebuffer stopped with RSZ-0075
(makeBufferedNet failed).

The ECO now puts an ``sg13g2_buf_8`` beside each driver that lies on a path within 0.2 ns of
failing and drives more than 60 fF of extracted wire, before its repair. On the branch that
was nine drivers, six of them in the lane-1 multiplier. Three further faults were found on
the way, and each is fixed in ``flow/scripts/eco.tcl``.

- The new buffers were locked with the unchanged cells and so left off the site grid
  (DPL-0033). Cell masters are now noted before any insertion.
- Inserted before ``global_route -start_incremental``, two of the nine driver nets were never
  routed. Sign-off's routing and LVS checks found them as opens. The buffers now go in after
  incremental routing starts, and the ECO stops on any net of two pins or more that has no
  wire. That check named both nets on the faulty database.
- One round of antenna repair left the rebuffered ``net10485`` at a ratio of 237. Repair now
  runs up to three times, and the third round left none.

Port buffers (``buffer_ports``, 15 inputs and 121 outputs) were tried in the same ECO. The
incremental global route then stopped with GRT-0232, congestion too high, next to the pin
rows, so the ports remain unbuffered. The rx inputs' extra hold margin went from 0.35 ns to
0.5 ns for the top's sake (see "ECO on the routed database" above). On the flow's own
extraction::

    tnc_branch after the ECO, extracted parasitics
    before: setup at slow -0.436 ns, hold at fast -0.360 ns
    after:  setup at slow 0.458 ns (tns 0.000 ns), hold at fast 0.037 ns (tns 0.000 ns)
    slew and capacitance violations: 15, 1
    wire buffers: 9, nets routed again: 524, router violations: 0, antenna violations: 0

The hold figure before the ECO includes the larger rx margin.

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup at slow (ns)
     - TNS (ns)
     - Hold at fast (ns)
     - Slew, capacitance
     - Router, antenna
   * - first (resizing only)
     - -0.284
     - -0.557
     - +0.037
     - 17, 1
     - 0, 0
   * - second (wire buffers)
     - +0.458
     - 0.000
     - +0.037
     - 15, 1
     - 0, 0

The ECO took 32 minutes on 8 threads, with three rounds of antenna repair, while a CI run
shared the machine.
