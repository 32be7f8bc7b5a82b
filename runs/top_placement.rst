plumet_tnc through global placement
===================================

The top is placed by ``make -C flow plumet_tnc-timing`` against the abstract of the placed
branch (its LEF, and one Liberty view per corner, each written in an OpenROAD session of its
own). The report is taken at the slow corner with 5% derates, 260 ps of setup uncertainty,
ideal clocks and placement parasitics. Timing-driven global placement stops the placer with
a segmentation fault in its timing loop at this level, so the top is placed without it
(``GPL_TIMING_DRIVEN = 0``). The long paths were fixed in the RTL first, and the placement
stage then gained a setup repair for the wires that the placer leaves long.

The first placement missed the period by 11 ns in three groups::

    -11.043  u_ring_node/access -> u_tap_store/read_data[15]      (41 cells)
     -8.2    u_dcd_solver/amplitude[3] -> residual_real[671]       (54 cells)
     -4.1    u_dcd_solver -> u_delay_tracker

``access`` is a clk_dsp flop behind the ring's request synchronizer, so the first group is
not a crossing but a register read that decoded the address, selected a branch and a
position in the rotating tap ring and multiplexed 48 words in one cycle. The read now works
out the ring position a cycle ahead, registers one-hot branch and position selects and
answers two cycles after the request. The residual update shifted each column word by the
amplitude and added it in the same cycle; each bank word is now shifted, swapped and
inverted as it arrives and the loop is one add, with the maximum search and the amplitude
test in a stage of their own. The tracker registers its absolute values, shift and
alignment. That left -1.06 ns, all in the solver's state decode driving the iteration
counter and residual ring. The state became one-hot, the operand shifter got its own
register stage, and the shifter, the shrink select and the tracker's branch select got
local copies of their controls. Each pipeline stage added one cycle to a solve, which now
takes at most 68 TAPS + 939 cycles, 1,483 at 8 taps against the budget of 1,800.

Without timing-driven placement the solver's remaining paths are short in logic but long in
wire, and they moved by more than a nanosecond from one placement to the next: -0.917 ns
with 8 threads on the floorplan of run 3, -1.648 ns once the strip was resized for the
8-tap top (the same RTL gave -0.300 ns with 4 threads). A second try at timing-driven
placement stopped in the same place::

    gpl::NesterovPlace::doNesterovPlace(int) in /usr/local/bin/openroad.bin

The placement stage therefore ends with ``repair_timing -setup`` on placement parasitics,
which sizes and buffers those nets as the timing-driven placer does for the branch::

    plumet_tnc at global placement, corner slow_1p08V_125C, setup
    wns -0.159 ns, tns -0.159 ns
    -0.159  u_branch3/scan_out[0] -> scan_out[6]
     0.085  u_dcd_solver/best_threshold[1] -> descent[1]

Every path inside the top now meets the period. The one left is branch 3's scan output on
its way to the west pins, about 3.5 mm of wire timed in functional mode against half the
period; timing repair after the clock tree is expected to take it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - TAPS
     - WNS (ns)
     - TNS (ns)
     - Hold at fast (ns)
   * - 1
     - f401752
     - 12
     - -11.043
     - -2,218
     - not read
   * - 2
     - a29950e
     - 8
     - -1.062
     - -9.166
     - 0.048
   * - 3
     - dcc6b1d
     - 8
     - -0.917
     - -3.034
     - 0.048
   * - 4
     - dcc6b1d, strip for 8 taps
     - 8
     - -1.648
     - -4.542
     - 0.047
   * - 5
     - 2d59eb4, setup repair at placement
     - 8
     - -0.159
     - -0.159
     - 0.047
   * - 6
     - 8863a9f, branch with the 100 um bank channel
     - 8
     - -0.178
     - -0.178
     - 0.047

The strip of run 5 holds the top's cells at 56.3% against the 56% starting target, and the
floorplan check finds one clk_dsp chain of 5,869 flops, one clk_ring chain of 195 and one
chain of 33 flops for each clk_aux.

Not run: clock tree, timing repair after it, hold repair and routing. The branch appears
through its early abstract, so paths inside it are not part of these figures.
