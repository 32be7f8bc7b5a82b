Plumet-TNC integration notes
============================

Plumet-TNC is handed to chip integration as one hardened block, ``plumet_tnc``, which holds
four placements of the hardened partition ``tnc_branch``. These notes give what the chip
team needs to place, power, clock, reset, test and time it. The function, the floorplan and
the derivation of every budget are in the Plumet-TNC specification, and the ports and
registers in the Plumet-TNC interface.

The figures below were measured on release 1.0, the build of both levels at d33bacd (run
record "Release 1.0"), or read from its sign-off runs and hand-off views, unless another run
is named. The build of a13e220 (run record "Top clock shares: leaf moves with every clock buffer
loaded") gives the clock latencies of section Clocks and the figures of section Known
misses. The other figures here were not measured again on it. The
block is not signed off, and the misses that concern integration are listed in section Known
misses.


Views
-----

``make handoff`` writes the views of both levels from their final databases and the
committed constraints into ``build/handoff/<level>/``, with a manifest
(``build/handoff/manifest.txt``) that lists each file, its corner or mode and the stage that
wrote it. ``make signoff`` builds them as its last step.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - plumet_tnc
     - tnc_branch
   * - GDS
     - ``plumet_tnc.gds``, the whole block, with the partition's GDS merged into it
     - ``tnc_branch.gds``, for reference only
   * - LEF
     - ``plumet_tnc.lef``, abstract with pins and obstructions
     - ``tnc_branch.lef``, the abstract that the top was built and signed off on
   * - Liberty
     - ``plumet_tnc_<corner>.lib`` for slow, typ and fast
     - ``tnc_branch_<corner>.lib``, as for the LEF
   * - Verilog
     - ``plumet_tnc.v`` with the partition's netlist, ``plumet_tnc_blackbox.v`` with the
       partition as a black box
     - ``tnc_branch.v``
   * - SPEF
     - ``plumet_tnc_<corner>.spef``
     - ``tnc_branch_<corner>.spef``, once for each of the four instances
   * - SDC
     - ``plumet_tnc.func.sdc``, ``plumet_tnc.shift.sdc``
     - ``tnc_branch.func.sdc``, ``tnc_branch.shift.sdc``
   * - Reports
     - ``plumet_tnc_pins.txt`` (every pin shape), ``plumet_tnc_clock_latency.txt``
     -

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C). The kit
has no SRAM view at -40 C, so the fast views take the SRAMs' -55 C view. Each Liberty view
is written in a session with only its own corner loaded, because with several corners
loaded the fast view would carry the slow corner's delays and hide hold misses. The
partition's Liberty views model it for the top and serve flat timing only.

The SPEF files are sign-off's extraction: the kit's openrcx rules with via resistances of
22 ohm for Cont, 20 ohm for Via1 to Via4, 4 ohm for TopVia1 and 2.2 ohm for TopVia2, and
capacitance scaled by 1.12 at slow, 1 at typ and 0.88 at fast through the header's C_UNIT.
The flat names hold plain slashes, so the files divide paths with ``|``. A reader that
splits names at its own divider must take the file's.

Each SDC is the committed constraint file of its mode with the files it sources written in
place, so it stands alone. The committed files count every port budget from the register
nearest the mean clock arrival, with a helper of the sign-off tool. The hand-off SDC names
those registers instead, for each corner, as measured on the final layout. The reader sets
the Tcl variable ``timing_corner`` to slow, typ or fast before it reads the file, and the
file stops with an error otherwise. The netlists leave out fill cells, and the top's
netlist uses the same flat names as its SPEF and SDC.

Before hand-off, the top's LEF is checked against the database (outline and every pin's
direction, use and shapes), the top's GDS is checked to hold the partition's cell as the
partition's own GDS has it, placed four times, and each SDC is read in OpenSTA at each
corner on the top's netlist with both levels' SPEF. A name that matches nothing, or a
warning from reading the SDC or the SPEF, fails the check.


Outline and pins
----------------

The block is 3,998.40 x 1,598.94 um with its origin at the lower left corner. The four
partitions (983.52 x 1,353.24 um each) stand at x = 4.8, 1,006.56, 2,008.32 and 3,010.08 um
and y = 7.56 um, with channels of 18.24 um between them, which carry no signal of the block. The strip of the top's own cells
lies above them. Signal pins are 0.24 um wide and reach 1.0 um into the block from its edge,
and the east edge has none. ``plumet_tnc_pins.txt`` lists every pin shape with its layer and centre.

.. list-table:: Signal pins by edge and layer
   :header-rows: 1
   :widths: 10 36 24 30

   * - Edge
     - Pins
     - Layers
     - Position
   * - West
     - clk_ring, ring_in[7:0], ring_in_frame, ring_out[7:0], ring_out_frame, rst_n,
       clk_dsp, test_mode, scan_en, scan_in[13:0], scan_out[13:0], 51 pins in this order
       from south to north
     - Metal3 (25) and Metal5 (26), mostly alternating
     - y = 1,546.86 to 1,568.70 um at a 0.42 um pitch
   * - North
     - aux<b>_data[0] to aux<b>_data[31], aux<b>_valid and clk_aux<b> from west to east, 34
       pins for each branch, 136 in all
     - Metal2 (68) and Metal4 (68), alternating
     - above branch b: x = 54.24 to 70.08, 1,072.32 to 1,088.16, 2,090.40 to 2,106.24 and
       3,108.48 to 3,124.32 um for b = 0 to 3, at a 0.48 um pitch
   * - South
     - rx<b>_valid, cor<b>_valid, then rx<b>_data[i] and cor<b>_data[i] in turn for i = 0
       to 31 from west to east, 66 pins for each branch, 264 in all
     - Metal2
     - under branch b: x = 33.12 to 157.92, 1,051.20 to 1,176.00, 2,069.28 to 2,194.08
       and 3,087.36 to 3,212.16 um for b = 0 to 3, at a 1.92 um pitch

The south pins lie a few microns from the partitions' own pins, and the top places no cell
on the rx and cor nets. The chip's drivers and loads therefore meet the partition's port
logic directly (see Known misses).


Power
-----

The block has one supply, VDD, and one ground, VSS, with no power domains. Its supply pins
are its TopMetal2 straps, 10 um wide, running east to west from x = 4.8 um to x = 3,993.6 um.
The 21 VDD straps are centred at y = 58.96 + 75.6 k um (k = 0 to 20) and the 22 VSS straps
at y = 21.16 + 75.6 k um (k = 0 to 21), so the two nets alternate every 37.8 um. TopMetal2
is the kit's top layer, so the chip's grid can join the straps only at their ends, at the
block's west and east edges. Inside the block the straps join, through TopVia2, the
partitions' TopMetal1 supply pins and the strip's TopMetal1 straps, which feed its Metal1
rails.

The static IR-drop limit of 3% per rail is counted from the block's supply pins and shared
as 1.0% for the top's grid and 2.0% for the partition's, because their drops add. The
drop of the chip's own grid up to these pins is outside that limit and is the chip's to
budget. ``make ir-drop`` solves each level's grid at the power of the bench's sustained
workload, with the supply entering at the straps' ends.

.. list-table:: Static IR drop at the workload's power (``make ir-drop``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Power
     - VDD
     - VSS
     - Share
   * - tnc_branch
     - 33.1 mW
     - 0.083%
     - 0.085%
     - 2.0%
   * - plumet_tnc, own grid
     - 160.3 mW in all
     - 0.411%
     - 0.430%
     - 1.0%
   * - Both levels
     -
     - 0.494%
     - 0.514%
     - 3.0%

Sign-off's power check reports 160.84 mW for the whole block at the typical corner on that
workload, about 134 mA from the 1.2 V supply.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Clock pin
     - Period
     - Shift period
     - Source and relation
   * - clk_dsp
     - 8.68 ns
     - 40 ns
     - Chip clock generator, 115.2 MHz. Runs whenever the block is in use.
   * - clk_aux0 to clk_aux3
     - 32.55 ns
     - 40 ns
     - Decimator of aux receiver b, 30.72 MHz, asynchronous to every other clock. May stop
       while branch b is stopped.
   * - clk_ring
     - 40 ns
     - 40 ns
     - Control processor, 25 MHz, asynchronous to every other clock. Runs whenever the
       ring is used.

The block has no divided or generated clock at its pins. Inside it, clk_dsp passes one root
gate per branch, which the block closes while the branch is stopped and which is open in
shift mode. Every crossing between the clocks is synchronized inside the block, so the chip
gives the clocks no phase relation. A clk_aux<b> may stop only after the STATE register shows
branch b stopped, and must run from the wake of branch b until STATE shows it running, as
the Plumet-TNC interface gives in section Obligations of the radio. clk_ring may be held
through an rst_n pulse and started after the release, and ring_out and ring_out_frame stay
0 until it runs, as the bench checks. clk_ring may stop once the last byte of a frame has
left ring_out, and start again before the next frame. A stop of clk_dsp while the block is
out of reset has not been verified. The SDC's uncertainty is 260 ps for setup and 50 ps
for hold in every mode, with 5% derates.

Every port budget counts from the mean clock arrival at the block's own registers, which
the SDC gives as the register nearest that mean. The chip's registers that launch an input
or capture an output must therefore be clocked at that instant, that is with a latency from
the block's clock pin equal to the mean below. A chip register clocked D earlier loses D of
the output's setup budget and of the input's hold margin, and one clocked D later loses D
of the input's setup budget and of the output's hold margin. The south ports have about
4 ns left on each side, so for them this balancing is a requirement (Plumet-TNC design
review, R-11). A chip tree that balances to the block's clk_dsp pin as a sink with this
much insertion of its own meets it.

.. list-table:: Clock latency the chip gives its port registers, in ns from the block's clock pin
   :header-rows: 1
   :widths: 16 42 14 14 14

   * - Clock
     - Chip registers
     - slow
     - typ
     - fast
   * - clk_dsp
     - Launching rx<b>_data and rx<b>_valid, capturing cor<b>_data and cor<b>_valid
     - 3.957
     - 2.452
     - 1.625
   * - clk_aux<b>
     - Launching aux<b>_data and aux<b>_valid (b = 0 to 3)
     - 1.099 to 1.208
     - 0.696 to 0.766
     - 0.474 to 0.523
   * - clk_ring
     - Launching ring_in and ring_in_frame, capturing ring_out and ring_out_frame
     - 1.513
     - 0.932
     - 0.613

The partitions' own rx and cor registers see clk_dsp later than that mean. Measured flat
through both levels, their mean arrival is 3.991 to 4.080 ns at slow, 2.533 to 2.622 ns at
typ and 1.717 to 1.795 ns at fast across the four branches, with branch 1 the latest, and
the 66 registers of one branch lie within 0.14 ns of each other. Sign-off timed the port
budgets with these arrivals against the means in the table, so the chip keeps to the table.
The aux and ring budgets left 19.29 ns and 25.74 ns inside the block on rebuild 5 (run record
"Hand-off views of rebuild 5 built again"), so for them an unbalanced chip clock costs only
hold margin, which a minimum external delay of the difference restores.
``plumet_tnc_clock_latency.txt`` from ``make handoff`` holds every other figure of this
section.


Port budgets
------------

The chip meets these external delays at the slow corner with OCV. Inputs are timed with a
``sg13g2_buf_4`` driving them and every output with a load of 10 fF. Minimum external
delays are 0 unless the latency rule above asks for more.

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 20 18

   * - Ports
     - Edge
     - Clock
     - func, max
     - shift, max
   * - rx<b>_data[31:0], rx<b>_valid
     - south
     - clk_dsp
     - input 3.9 ns
     - input 3.9 ns
   * - cor<b>_data[31:0], cor<b>_valid
     - south
     - clk_dsp
     - output 4.3 ns
     - output 4.3 ns
   * - aux<b>_data[31:0], aux<b>_valid
     - north
     - clk_aux<b>
     - input 13 ns
     - input 13 ns
   * - ring_in[7:0], ring_in_frame
     - west
     - clk_ring
     - input 14 ns
     - input 14 ns
   * - ring_out[7:0], ring_out_frame
     - west
     - clk_ring
     - output 14 ns
     - output 14 ns
   * - scan_in[k], scan_out[k] on clk_dsp (k = 0, 2, 4, 6, 8)
     - west
     - clk_dsp
     - 4.34 ns each way
     - 20 ns each way
   * - scan_in[k], scan_out[k] on clk_aux (k = 1, 3, 5, 7, 10 to 13)
     - west
     - clk_aux<b> of the chain
     - 16.275 ns each way
     - 20 ns each way
   * - scan_in[9], scan_out[9]
     - west
     - clk_ring
     - 20 ns each way
     - 20 ns each way
   * - rst_n
     - west
     - asynchronous in func, every shift clock in shift
     - 8.68 ns from the pin to every synchronizer
     - input 10 to 20 ns (see Resets)
   * - test_mode, scan_en
     - west
     - static
     - held at 0
     - held at 1

Scan ports are budgeted at half their chain clock's period in either mode. rst_n has no hold
check, and its bounds ignore clock latency (Plumet-TNC reset scheme, section Timing
targets).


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

In shift mode the tester changes rst_n only between 10 ns and 20 ns after the shift clocks'
rising edge, counted from the mean clock arrival at the registers, so that its release meets
recovery and removal at every flop. In shift mode an rst_n low pulse lasts at least 8
cycles of every shift clock. The bounds that the block's SDC sets on rst_n in each mode
are given in the Plumet-TNC reset scheme, sections Timing targets and Reset in shift mode.

Stopping and restarting a branch
--------------------------------

The chip stops and restarts a branch only through the RUN register, written over the ring.
Clearing RUN bit b stops branch b: the block drains it, closes its root gate, holds it in
reset and sets its stopped bit in STATE. Setting the bit restarts it: the block opens the
root gate, holds the branch in reset for 31 clk_dsp cycles, waits for its ready, restores
its taps and delay and sets its running bit in STATE. The radio keeps both sample streams
of the branch idle while it is stopped or waking, and starts both on the same sample instant
after the restart. The chip polls STATE for each transition. The sequence, its
bounds and the rules that the radio and the ring master keep are given in the Plumet-TNC
interface, sections Control ports, Registers and Obligations of the radio, and the states
in the Plumet-TNC specification, section Stop, drain and restart.


Scan
----

The block has 14 scan chains at its west edge, each on one clock domain, and 18,708 scan
flops in all. Shift runs at 25 MHz with ``test_mode`` and ``scan_en`` at 1 and every clock
pin toggling. No chain mixes domains, so the tester may shift the domains on their own
clock pins without lockup latches. In test mode every asynchronous reset follows the
``rst_n`` pin alone and every root gate is open, and the tester holds rst_n high while it
shifts and changes it only in the window given under Resets. In functional use test_mode
and scan_en are held at 0.

.. list-table:: Scan chains (``make scan-shift`` on the same databases)
   :header-rows: 1
   :widths: 22 22 40 16

   * - scan_in, scan_out bit
     - Shift clock
     - Flops
     - Length
   * - 2b (b = 0 to 3)
     - clk_dsp
     - Branch b, clk_dsp domain
     - 2,814
   * - 2b + 1 (b = 0 to 3)
     - clk_aux<b>
     - Branch b, clk_aux domain
     - 314
   * - 8
     - clk_dsp
     - Top, clk_dsp domain, with the four restart-hold flops
     - 5,869
   * - 9
     - clk_ring
     - Top, clk_ring domain
     - 195
   * - 10 to 13
     - clk_aux0 to clk_aux3
     - Top, aux port registers of branch 0 to 3
     - 33

The longest chain takes 5,869 shift cycles, 234.8 us at 25 MHz. The scan shift simulation
passed through every chain with patterns that load 0 and 1 into every restart-hold flop.


Known misses
------------

The block is not signed off. The misses below stand in the project's pending list with
their figures, and those that reach the chip are these.

* Setup and hold were missed in release 1.0, on reads and scan stitches of the tap store
  inside the top's strip. The build of a13e220 meets them at every corner in both modes
  (setup +0.346 ns at slow, hold +0.017 ns at fast), and no port budget was ever among the
  misses.
* The same build meets every slew and capacitance limit, the clock-pin slew of 150 ps at
  typ and every share of the clock and ``rst_n`` budgets between the levels.
* Sign-off sees no port buffer on the 264 rx and cor ports, because their first and last
  cells are the partitions' own port buffers, 17.7 to 126.4 um inside the die pins.
* The LEF carries no antenna figures for the pins, so the chip's router cannot check the
  block's side of an antenna.
* The top catches 25 of 30 mutants against 26 (RTL at 9096f91).
* The LEF obstructs every layer over the block's whole outline, which covers the TopMetal2
  supply pins too.


What the integrator must do
---------------------------

1. Place the block with its origin at the lower left and keep the chip's routing off the
   block, except to its pins and to the ends of its TopMetal2 straps.
2. Clock the chip registers on the south ports with the clk_dsp latency of the table in
   section Clocks at each corner, and give the aux and ring registers their latency or the
   equivalent minimum external delay.
3. Meet the external delays of section Port budgets, with minimum delays of at least 0.
4. Drive clk_aux<b> from aux receiver b only, and keep it running from a wake of branch b
   until the branch reports running, and until it reports stopped after a stop.
5. Drive rst_n low at power-up, for 20 clk_dsp cycles or longer as tested.
6. Keep to the obligations of the radio in the Plumet-TNC interface, section Obligations
   of the radio, in particular the muting of both streams after a stop request, the aux
   stream no earlier than the rx stream and both before the next wake, idle streams until
   a woken branch runs, and the start of both streams of a restarted branch on the same
   sample instant.
7. Connect the 14 scan chains and hold test_mode and scan_en at 0 in functional use.
8. Join VDD and VSS at the ends of the TopMetal2 straps and keep the chip's drop to the block's pins within the
   chip's own budget.
9. Time the block with one corner loaded per session, using the Liberty view, SPEF and
   ``timing_corner`` of that corner.
