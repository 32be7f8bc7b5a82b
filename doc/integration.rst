Plumet-TNC integration notes
============================

Plumet-TNC is handed to chip integration as one hardened block, ``plumet_tnc``, which holds
four placements of the hardened partition ``tnc_branch``. These notes give what the chip
team needs to place, clock, reset, test and power it. The function, floorplan and the
derivation of every budget are in the Plumet-TNC specification, and the ports and
registers in the Plumet-TNC interface.


Views
-----

The repository's Makefile builds every view of both levels from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - tnc_branch
     - plumet_tnc
   * - GDS
     - Partition layout, merged into the top's
     - Whole block, partitions included
   * - LEF
     - Abstract used by the top
     - Abstract for the chip
   * - Liberty
     - Slow (1.08 V, 125 C), fast and typical, used by the top
     - Slow, fast and typical, for the chip
   * - Netlist
     - Final routed netlist
     - Final routed netlist, partitions as instances
   * - SPEF
     - One extraction per corner
     - One extraction per corner
   * - SDC
     - func and shift
     - func and shift

Each Liberty view is written in a session with one corner loaded. With several corners
loaded the fast view would carry the slow corner's clock-to-output and hide hold misses.
The partition's views are consumed by the top's flow and are handed over for flat timing
only.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Clock pin
     - Period
     - Shift period
     - Source and relation
   * - clk_dsp
     - 8.68 ns
     - 40 ns
     - Chip clock generator, 115.2 MHz
   * - clk_aux0 to clk_aux3
     - 32.55 ns
     - 40 ns
     - Decimator of aux receiver b, asynchronous to every other clock, may stop while its
       branch is stopped
   * - clk_ring
     - 40 ns
     - 40 ns
     - Control processor, asynchronous

The block has no divided or generated clock at its pins. Inside it, clk_dsp passes one
root gate per branch, which is open in shift mode. The insertion targets are 5.1 ns with
0.7 ns skew for clk_dsp and 4.6 ns with 0.5 ns skew for clk_aux, across both levels.

Every port budget counts from the mean clock arrival at the block's own port registers.
The chip's registers that launch an input or capture an output must therefore be clocked
at that instant, with a latency from the block's clock pin equal to the block's mean
insertion to its port registers. A chip register clocked Δ earlier loses Δ of the output's
setup budget and of the input's hold margin. One clocked Δ later loses Δ of the input's
setup budget and of the output's hold margin. The south ports have about 4 ns left each
side, so for them this balancing is a requirement.

.. list-table:: Clock latency the chip gives its port registers
   :header-rows: 1
   :widths: 16 34 28 22

   * - Clock
     - Chip registers
     - Latency from the block's clock pin
     - Status
   * - clk_dsp
     - Launching rx<b>_data and rx<b>_valid, capturing cor<b>_data and cor<b>_valid
     - The mean arrival at the partitions' registers, 4.11 to 4.22 ns at the slow corner and
       2.19 to 2.35 ns at the fast one
     - Measured on the top's placement parasitics after its clock tree (run record
       "plumet_tnc clock tree and routing", run 5)
   * - clk_aux<b>
     - Launching aux<b>_data and aux<b>_valid
     - About 1.18 ns at slow and 0.53 ns at fast, or a minimum external delay that covers
       the difference
     - Measured flat over the routed netlists (``make clock-skew``)
   * - clk_ring
     - Launching ring_in, capturing ring_out
     - About 1.38 ns at slow and 0.59 ns at fast, or a minimum external delay that covers it
     - Measured as above

The aux and ring budgets leave 19.29 ns and 25.74 ns inside the block, so an unbalanced
chip clock costs them only hold margin, which a minimum external delay restores.


Port budgets
------------

The chip meets these external delays, measured as above, at the slow corner with OCV.
Minimum external delays are 0 unless the latency rule above asks for more.

.. list-table::
   :header-rows: 1
   :widths: 40 12 20 28

   * - Ports
     - Edge
     - Clock
     - External delay, max
   * - rx<b>_data, rx<b>_valid
     - south
     - clk_dsp
     - input 3.9 ns
   * - cor<b>_data, cor<b>_valid
     - south
     - clk_dsp
     - output 4.3 ns
   * - aux<b>_data, aux<b>_valid
     - north
     - clk_aux<b>
     - input 13 ns
   * - ring_in, ring_in_frame
     - west
     - clk_ring
     - input 14 ns
   * - ring_out, ring_out_frame
     - west
     - clk_ring
     - output 14 ns
   * - scan_in, scan_out
     - west
     - the chain's shift clock
     - input and output 14 ns in shift
   * - rst_n
     - west
     - asynchronous
     - none (see Resets)
   * - test_mode, scan_en
     - west
     - static in each mode
     - none

Pins lie on the edges given in the Plumet-TNC specification, section Floorplan. Ports
with branch index b lie above or under branch b, and branch 0 is at the west.


Resets
------

``rst_n`` is active low and asynchronous. The chip drives it without synchronizing it,
because the block releases each clock domain through its own synchronizer. A low pulse
of 20 clk_dsp cycles is the length tested. After the release every branch is stopped
with its root gate closed, and a branch runs only after its RUN bit is set through the
ring. Ring frames addressed to the block pass unchanged with done clear until the block's
clk_dsp domain is out of reset, and the ring master repeats them. clk_ring must run for
the ring to pass frames at all. The reset scheme is described in the Plumet-TNC reset
scheme.

The bounds that the block's SDC sets on rst_n in each mode are given in the Plumet-TNC
reset scheme, section Timing targets.


Scan
----

The block has 14 scan chains at its west edge, each on one clock domain. Shift runs at
25 MHz with ``test_mode`` and ``scan_en`` at 1 and every clock pin toggling. No chain mixes
domains, so the tester may shift the domains on their own clock pins without lockup
latches. In test mode every asynchronous reset follows the ``rst_n`` pin alone, and the
tester holds rst_n high while it shifts.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - scan_in, scan_out bit
     - Shift clock
     - Flops
   * - 2b
     - clk_dsp
     - Branch b, clk_dsp domain, 3,454 flops
   * - 2b + 1
     - clk_aux<b>
     - Branch b, clk_aux domain, 314 flops
   * - 8
     - clk_dsp
     - Top, clk_dsp domain, 7,472 flops
   * - 9
     - clk_ring
     - Top, clk_ring domain, 195 flops
   * - 10 to 13
     - clk_aux0 to clk_aux3
     - Top, aux port registers of branch 0 to 3, 33 flops each

The chain lengths were measured by scan insertion at TAPS = 12 and will be measured again
at 8.


Power
-----

The block has one supply, VDD, and one ground, VSS, with no power domains. Its supply
pins are its TopMetal2 straps, which the chip's grid joins. Inside, the top's TopMetal2
straps join the partitions' TopMetal1 pins. Each partition's core grid is on TopMetal1, and
its Metal5 straps run only over its SRAMs, where they cross the macros' Metal4 supply pins
(the array supply is joined to VDD).

The static IR-drop limit of 3% per rail is counted from the block's supply pins. It is
shared as 1.0% for the top and 2.0% for the partition, because their drops add. The
chip's own drop up to the block's pins is outside this limit and is the chip's to budget.
TopMetal2 is the kit's top layer, so the chip can join the straps only at their ends, at the
block's west and east edges. The top's drop is computed with the supply entering there, and
its 10 um straps at a 75.6 um pitch keep it within the top's share.


What the integrator must do
---------------------------

1. Clock the chip registers on the south ports with the clk_dsp latency given above, and
   replace the estimate of 5.1 ns by the measured mean insertion once the block's clock
   tree is built. Give the aux and ring registers the stated latency or the equivalent
   minimum external delay.
2. Meet the external delays of section Port budgets, with minimum delays of at least 0.
3. Drive clk_aux<b> from aux receiver b only, and keep it running from a wake of branch b
   until the branch reports running, and until it reports stopped after a stop.
4. Drive rst_n low at power-up, for 20 clk_dsp cycles or longer as tested.
5. Keep to the obligations of the radio in the Plumet-TNC interface, section Obligations
   of the radio, in particular the muting of both streams after a stop request, the aux
   stream no earlier than the rx stream and both before the next wake, idle streams until
   a woken branch runs, and the start of both streams of a restarted branch on the same
   sample instant.
6. Connect the 14 scan chains and hold test_mode and scan_en at 0 in functional use.
7. Join VDD and VSS on TopMetal2 and keep the chip's drop to the block's pins within the
   chip's own budget.
8. Time the block with one corner loaded per session, using the Liberty view of that
   corner.
