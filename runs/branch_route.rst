tnc_branch clock tree and global route
======================================

The placed branch of RTL 2d59eb4 (TAPS = 8) was taken through ``flow/scripts/cts.tcl`` and
``flow/scripts/route.tcl`` with 6 threads. The clock tree uses leaves of at most 8 sinks and
a buffer distance of 100 um, with the SRAM clock pins taken off the tree during its build and
hung on the nearest register leaf afterwards. The SDC is read again with the tree built, and
setup repair (0.3 ns margin), hold repair (0.03 ns margin) and detailed placement follow.
Arrivals are taken midway between the early and late derated values, over all registers::

    clock    corner registers  earliest   mean  insertion   skew
    clk_aux  slow        314     0.786   0.827     0.868    0.082
    clk_dsp  slow       2814     1.706   1.861     2.301    0.595
    clk_dsp  fast       2814     0.904   0.985     1.382    0.478
    before repair: setup at slow -0.029 ns, hold at fast -0.289 ns
    after repair:  setup at slow 0.328 ns (tns 0.000 ns), hold at fast 0.032 ns (tns 0.000 ns)

Both trees meet their targets (clk_dsp 5.1 ns insertion and 0.7 ns skew, clk_aux 4.6 ns and
0.5 ns). The placement left ``scan_en`` driving about 3,100 scan-enable pins unbuffered,
because the case analysis of the functional SDC hides the net from ``repair_design``, so the
clock-tree stage lifts the case analysis for one ``repair_design`` (555 buffers). Hold
buffers on the banks' data pins broke the SRAMs' 0.595 ns slew limit, so that repair runs
with a slew margin of 20%.

Global route with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above overflowed::

    tnc_branch at global route, global-route parasitics
    overflow 2862 in 2197 congested gcells
    setup at slow -0.631 ns (tns -11.437 ns), hold at fast -0.274 ns

Of the overflow, 2,544 lies over the two 256 x 64 banks and 56 in their channel. The stack
stands flush with the core's north-east corner, so the 43.8 um channel between the banks'
pin rows is open only at its west end. Both banks face into it with 140 signal pins each and
206 tied pins each, and the channel offers about 130 horizontal tracks in all. Metal2 and
Metal4 are blocked over the macros and Metal5 runs east to west, so the nets that do not fit
through the west mouth are pushed across the banks. No layer adjustment supplies the
missing tracks, so the channel grew to 100 um (``BANK_CHANNEL``), which placement still
closes at the slow corner (+0.032 ns).

With the wider channel the overflow fell to 102 gcells, each carrying one net across the
lower bank, where the vertical capacity is zero::

    tnc_branch at global route, global-route parasitics
    overflow 102 in 102 congested gcells
    setup at slow -0.606 ns (tns -12.548 ns), hold at fast -0.232 ns
    srcs: net:clknet_6_62_0_clk_dsp
    srcs: net:u_cov_engine/term_re\[1\]

They are two columns of crossings, at x = 418 to 446 um and 936 to 950 um. One is the
clock leaf on which the clock-tree stage hung a bank's clock pin: the leaf lies south of
the lower bank and the pin faces the channel north of it. The other joins a covariance
register placed in the channel to logic south of the bank. A third run with 100 congestion
iterations ended at 153, so the router does not take the detour round the west end of the
stack by itself. The next runs should hang each bank's clock pin on a leaf inside the
channel and keep the channel for the registers at the banks, or turn the lower bank to R0
so that its pins face the logic. Detailed routing was not started.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Setup after the tree (ns)
     - Hold after the tree (ns)
     - Overflow at global route
     - Setup at global route (ns)
   * - 1
     - bank channel 40 um
     - +0.328
     - +0.032
     - 2,862
     - -0.631
   * - 2
     - bank channel 100 um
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

Not run: detailed routing, antenna repair, fill, GDS and sign-off.
