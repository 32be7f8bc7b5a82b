Tap-store selects and the top's ECO
===================================

Release 1.0 left the top with three timing misses of its own: setup -0.451 ns at slow on 11
tap-store reads, hold -0.065 ns at slow on 6 scan stitches, and a clock window of 0.618 ns
against the top's share of 0.45 ns. This record gives the cause of each, the fix taken into
the flow and the build that carries them, at 75f84fb and its parents. Both levels were built
from an empty build folder on this machine, the branch at 8 threads and the top at 11.

Setup: one select for each word
-------------------------------

The tap store read its word through two registered one-hot selects, one of the branch and
one of the position, and ANDed them at each of the 32 words::

    read_word = read_word | (committed_taps[...] & {32{branch_select[b] && position_select[j]}});

Each ``position_select`` bit thus drove the 128 AND gates of its position in all four
branches, and each ``branch_select`` bit the 256 of its branch, spread over the 600 um of
committed registers. All 11 failing endpoints started at one of those selects. The RTL now
keeps one select register for each word, ``word_select[TAPS*b+j]``, loaded with the product
of the same two compares one cycle ahead, so that each select's 32 loads stand beside its
word. The read keeps its latency and its result, and the bench passed unchanged on the new
RTL (``signoff run --only design,bench``, 17 of 17 runs).

.. list-table:: Top setup at slow on the same flow, release RTL against one select per word
   :header-rows: 1

   * - Stage
     - Release RTL (f69e213)
     - One select per word
   * - clock tree, before repair (placement parasitics)
     - -0.424 ns
     - -0.053 ns
   * - global route, before repair
     - -0.279 ns
     - -0.206 ns
   * - global route, after repair
     - +0.060 ns
     - +0.083 ns
   * - finish stage (extracted)
     - -0.451 ns, tns -2.459 ns
     - -0.022 ns, tns -0.022 ns

After the change the worst path before repair at global route is a solver path,
``u_dcd_solver/subtract_imag`` to ``residual_imag[447]``, and no tap-store path is among the
worst. The finish stage also left 2 router markers after its ten passes, 1 net over the
antenna ratio and 3 driver pins over 300 fF at slow.

The change moved the all-modules mutant draw, which takes its sites from the expressions'
text. The new draw holds ``u_branch0.u_cov_engine.term_valid`` stuck at 0 in ``busy``,
which the benches do not catch, so the top catches 24 of 30 where it caught 25. The
survivor's analysis is in the pending list. It is reachable, and no directed test for it
has been written.

Hold and the clock window: the ECO stage
----------------------------------------

The top's final stage was the finish stage, which repairs nothing after detailed routing.
Its hold misses were scan stitches from a committed register into a ``read_data`` scan
input, with the capturing leaf 0.63 ns after the launching one, and the clock window came
from a few subtrees that the routed wires moved away from the tree builder's balance.
In release 1.0's flat timing the clk_dsp registers of both levels spread from 4.021 ns to
4.705 ns at slow. At the release build's global route the 25 latest top registers all hung
below one buffer, ``clkbuf_6_24_0_clk_dsp_regs``, and the two earliest below the solver's
ring gate.

The top now has the ECO stage as its final stage (``ECO_REPAIRS = sizing hold``), and the
GDS, the netlist, sign-off and the hand-off take ``10_eco``. On the extracted wires it
first runs the top's clock-window step (``flow/plumet_tnc/eco_clock.tcl``). For each register
outside a band of 0.4 ns around the median arrival at slow, it sizes the highest clock buffer
whose registers all lie on the same side of the median one step, up for late ones and down
for early ones. It then measures again, and a round that widens the window is taken back.
Setup is then repaired by sizing and pin swaps alone, and hold by the resizer's buffers. Only
the changed nets are routed again.

Buffering in the first setup repair stopped the stage::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout1305/X' and net
    'net1295' at grid (1040400, 1515600): found route to 1 pins, expected 4

so the top's setup repair keeps every net (``sizing``), and the branch keeps its full list.
The first rule of the clock step only resized a buffer when nine in ten of its registers
lay outside the band. On this build that left 0.484 ns, because the single earliest and
latest registers shared their leaves with others.

.. list-table:: Top, finish stage against the ECO stage of this build (flow's extraction)
   :header-rows: 1

   * - Figure
     - Finish stage
     - ECO stage
   * - setup at slow
     - -0.022 ns
     - +0.234 ns
   * - hold at slow, at fast
     - -0.050 ns, -0.006 ns
     - +0.067 ns, +0.022 ns
   * - clock window at slow
     - 0.493 ns
     - 0.407 ns (4 buffers resized)
   * - router markers, nets over the antenna ratio
     - 2, 1
     - 0, 0
   * - driver pins over 300 fF at slow
     - 3
     - 3
   * - cells changed, nets routed again
     -
     - 4 clock buffers and 1 cell resized, 1 hold buffer, 42 nets

The ECO took 628 s on 11 threads, and its router went 208, 25, 18, 2 and 0 markers.

Two scratch runs of the stage on 4 threads judged it before the build's own run:

* On release 1.0's database, the release RTL, it took setup from -0.451 ns to -0.149 ns
  and hold from -0.065 ns to +0.028 ns, and the window from 0.612 ns to 0.418 ns with the
  first rule. Sizing reached +0.056 ns before routing, and routing 86 nets took 0.2 ns of it
  back.
* On this build's finish database with ``repair_design`` added, the repair put 50 buffers
  on 43 nets and cleared the three pins over 300 fF, but after routing its own buffers
  ``fanout3547`` and ``fanout3573`` and ``u_dcd_solver/load_slew3592`` read 0.350, 0.314 and
  0.306 pF. It routed 144 nets to 0 markers with setup +0.259 ns. It was not taken, since
  it moved the misses without clearing them.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at 75f84fb built both levels from an empty build
folder and ran both sign-offs and every project check. The branch repeated release 1.0:
SIGNOFF PASS, 27 passed, setup +0.406 ns, hold +0.030 ns, 33.207 mW. The top's sign-off
timed the ECO database exactly as the flow did:

.. list-table:: plumet_tnc sign-off slack at 75f84fb, both modes
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow_1p08V_125C
     - +0.234 ns
     - +0.067 ns
   * - typ_1p20V_25C
     - +2.459 ns
     - +0.040 ns
   * - fast_1p32V_m40C
     - +2.967 ns
     - +0.022 ns

Routing, antenna, grid, crossings, equivalence and gate simulation passed.
Slack passed, so its pending row was removed. Electrical failed on the three pins over
300 fF and the ``tool:`` port-buffer item, clocks on four clock pins at 166.34 ps of slew at
typ against 150 ps, and mutants at 24 of 30. Pending rows for the first two were written
after the run, and a run of electrical, clocks and slack alone then read OPEN, OPEN and
PASS::

    fail slew/func/typ_1p20V_25C: 166.34 ps (at most 150), u_tap_store/read_data[23]$_DFFE_PN0P_/CLK; 4 of 6216 pins over
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst block_delay_port[11]$_DFF_PN0_/Q 318.9 fF (at most 300)

The slew miss is the tree builder's, not the ECO's. The leaf net ``clknet_leaf_36_clk_dsp_regs``
clusters ``u_tap_store/read_data[23]`` at x 1,991 um with word-select registers near
x 1,150 um and carries 242 fF of wire, in the finish stage's database as in the ECO's.

The top's run gave SIGNOFF FAIL, 22 passed. Three of its checks read the branch before the
branch's own sign-off had ended, because ``make signoff`` started both sign-offs side by side
once both layouts stood. LVS stopped with an error, since it takes the partition as clean only
from the partition's passed sign-off, and levels failed with no run of the branch judging its
GDS. Both passed when run again after the branch had passed (``signoff run --only lvs`` and
``--only levels``). The power check counted the branch only from its Liberty views and read
27.98 mW for the top, and its IR drop was judged on that power, so this run's record was not
kept, and ``runs/signoff.csv`` still holds
release 1.0's figures. The top's DRC ran for 6,880 s, beside the branch's DRC, the flat timing
and the restart runs, until the kernel killed two of its klayout processes out of memory
(``klayout exited with -9``), and it was not run again. The Makefile now starts the top's
sign-off after the branch's, so that the two DRC runs no longer overlap.

The project's checks on this build pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - 75f84fb
   * - flat timing, worst setup and hold
     - -0.451 ns, -0.065 ns (fail)
     - +0.234 ns, +0.022 ns
   * - flat recovery at slow, removal at fast (func)
     - +2.812 ns, +0.325 ns
     - +3.410 ns, +0.325 ns
   * - clk_dsp skew and insertion at slow
     - 0.685 ns, 4.705 ns
     - 0.459 ns, 4.681 ns
   * - top's window at slow (share 0.45 ns)
     - 0.618 ns (fail)
     - 0.410 ns
   * - latest partition entry at slow (share 3.1 ns)
     - 3.111 ns, branch 1 (fail)
     - 3.088 ns, branch 1
   * - Icarus restart run
     - 8,108 samples, 18 restarts, excess 0, no unknown
     - the same, 1,489 s
   * - scan shift, reset X-propagation, hand-off view checks
     - pass
     - pass (67,345 shifts; 8 of 8)

The flat-timing and clock-skew figures come from the sessions of one ``make -j 4 flat-timing
clock-skew`` on this build's sign-off netlists and parasitics, run beside the top's sign-off
in a folder of its own, with the same report scripts.

What failed or was not checked
------------------------------

* The three driver pins over 300 fF at slow stand in the top's electrical check. They are
  port registers into the partitions, whose routed nets read 0.304 to 0.319 pF, and the one
  try with ``repair_design`` in the ECO moved them to its own buffers.
* Four clock pins miss the slew limit at typ through one leaf cluster of about 800 um.
  Bounding the cluster's diameter at the clock tree was not tried, since it needs the top
  built again from its clock tree.
* The new mutant survivor has no directed test.
* IR drop was not computed again for this build; the figures of release 1.0 stand in the
  README with their run.
* The top's DRC of this build did not finish (out of memory), and its power was not
  measured with the branch's power counted.
* The scratch runs used 4 threads and do not repeat exactly at the flow's 11.
