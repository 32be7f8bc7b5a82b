Tap-store routing of the top
============================

The closure rebuild at 683fb8f left the top's detailed route with 932 markers after its
antenna rounds, 81 of them read by sign-off with 33 shorts, and the DRC and LVS misses that
follow from them. This record gives the cause, the three changes tried on the closure
rebuild's databases and the one taken into the flow at 713e4a2. The scratch runs here used 2
to 5 threads where the flow pins 11 for the top. The release build repeated the scratch run
of the settings taken into the flow exactly up to global routing, and its first detailed
route repeated that run's seven passes before going on.

Cause
-----

Every one of the 932 markers lies between x 1,360 and 1,760 um of the strip (74, 215, 360,
159 and 124 in its 80 um columns), on Metal2 to Metal4, between tap-store nets such as
``u_tap_store/committed_taps[237]`` and ``[290]``. The tap store's 1,024 committed
registers stand in x 1,200 to 1,800 um together with their 32-to-1 read mux (467
``a22oi_1`` and 133 ``nand4_1`` there), so every read bit gathers its 32 sources from the
whole 600 um. Nets whose pins span a vertical line of the strip, counted on the routed
database:

.. list-table::
   :header-rows: 1

   * - Line (x, um)
     - Nets across
     - committed_taps among them
   * - 1,000
     - 720
     - 0
   * - 1,400
     - 944
     - 262
   * - 1,600
     - 931
     - 300
   * - 1,800
     - 797
     - 158
   * - 2,600
     - 488
     - 0

The strip has 1,062 horizontal tracks (Metal3 and Metal5 at 0.42 um over 223 um), so about
88% of them are needed across that area before any pin access. Global routing gives Metal3
and the layers above their full capacity (the channels are closed to signals, "Closure
rebuild of both levels") and so reported no overflow, and the placer's own congestion
estimate, at the same capacities, inflated only 0.9% of the cell area. Cell density alone is
not the cause: at the clock tree the marked columns stood at 0.72 to 0.77, and the west end
of the tap store at 0.77 to 0.82 without a marker.

A second finding: the tree builder, left to its own choice, put ``sg13g2_buf_16`` at every
node of every tree, leaves included (CTS-0050, CTS-0051). The top had 1,326 of them, 120 in
the marked area, and the branch 626.

Changes tried
-------------

Each run started from the closure rebuild's synthesis and ran through the first detailed
route (six passes), on the flow of 713e4a2 with the settings named.

.. list-table:: Markers after each pass of the first detailed route
   :header-rows: 1

   * - Run
     - Passes 0 to 6
     - Tap-store columns at the clock tree
   * - closure rebuild (11 threads)
     - 30,262, 13,532, 13,609, 2,183, 1,232, 550, 454
     - 0.72 to 0.77
   * - clock tree of buf_4 and buf_8 under a buf_16 root
     - 30,163, 13,818, 13,768, 2,678, stopped
     - 0.69 to 0.73
   * - same, and placer congestion at 0.5, 0.3 and 0.1, density up to 0.70
     - 30,464, 13,353, 12,659, 1,405, 439, 233, 90
     - 0.47 to 0.61
   * - same, and placer congestion at 0.65, 0.5 and 0.15, density up to 0.75
     - 30,507, 13,126, 12,627, 1,148, 308, 88, 3
     - 0.40 to 0.54

With the detailed router's room in its estimate (PLACE_ROUTE_ADJUSTMENTS for Metal2, Metal3
and the layers above, applied to the routability-driven global placement alone) the placer
inflated 11.2% of the cell area in its first congestion round and spread the committed
registers and their mux, while the strip's west end and the solver took up the room (columns
up to 0.88). Setup after the global route's repair was +0.060 ns, against +0.071 ns before,
with 0 overflow at the route stage's own capacities.

Padding the tap store's 4,204 cells by one site on each side (set_placement_padding before
global placement) gave a placement identical to the unpadded one, since the global placer
does not read the detailed placer's padding, and was dropped.

The smaller clock buffers alone took 24,312 um2 of cell area out of the top and lowered the
marked columns by two to four points, but did not help the router. They stay in the flow for
their area and power, together with the placer's congestion setting at 0.65, 0.5 and 0.15.
The router of the finish stage may now run ten passes (it had six), since the late passes of
the spread placement fall to a few markers each.

Timing-driven global placement
------------------------------

The top is placed without timing because the global placer stopped with a segmentation fault.
On the spread placement it still does::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 259, overflow: 0.634, keep resizer changes at: 1, HPWL: 1878712102
    [INFO GPL-0106] Timing-driven: worst slack 1.2103087e-09
    Signal 11 received
     2# gpl::NesterovBaseCommon::getWireLengthGradientWA(gpl::GCell const*, float, float) const
     5# gpl::NesterovPlace::runTimingDriven(...)

The fault follows the first timing-driven round whose repairs are kept in the netlist, which
by default is every round below an overflow of 1 (``-keep_resize_below_overflow``). With
``-keep_resize_below_overflow 0`` the repairs stay virtual, both rounds ran, and the
placement stage's setup went from -3.475 ns before repair and -0.381 ns after it to -0.437
ns and +0.103 ns (scratch run on 2 threads). The release build was started before this was
found and places the top without timing.

Via stacks over the partitions' north pins
------------------------------------------

In the scratch finish of the spread placement (5 threads, six passes), the antenna rounds
brought the router back to 37 markers, which stayed through the last round: 22 at x 1,060
to 1,080 um over branch 1, between ``aux1_data_port`` nets and their neighbours, and 13 in
the tap store at x 1,560 to 1,600 um. Each partition brings its 196 north pins into the strip
in a band of 94 um at the 0.48 um pitch (x 1,058.76 to 1,152.60 um for branch 1), so every
upright Metal2 and Metal4 track there carries one of its nets, and the strip's TopMetal1
straps (75.6 um apart) cross every band once or twice, with a stack of vias and pads down
to each Metal1 rail. Over branch 1 a strap stands at x 1,072.0 um.

A scratch run removed those stacks within 4 um of each band after the grid was built
(2,196 via and pad shapes, the grid still connected in check_power_grid) and placed the top
with timing as above. Global routing read -0.152 ns before repair and +0.161 ns after it,
against -0.279 ns and +0.060 ns, with 0 overflow. Its first detailed route went 29,984,
13,488, 13,435, 1,659, 456, 263, 167, 63 and 33 markers over nine passes, where the release
build's reached 0 in eight, and it was stopped there to free the machine for the release's
sign-off. Which of the two changes slowed the router was not separated, and the markers'
places in that run were not read. Neither change is in the flow.
