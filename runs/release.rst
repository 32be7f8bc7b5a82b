Release 1.0
===========

Release 1.0 is the build of both levels made from a clean checkout of d33bacd with an empty
build folder. This record gives how it was run, its verdicts and its figures. The README's
results table takes its figures from it.

How it was run
--------------

``make signoff SIGNOFF_FLAGS="--release --record"`` was started on the clean checkout. The
branch's sign-off stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``, since a release run compares its figures with
``runs/signoff.csv`` and may not write it. The make was stopped while the top's global route
ran, and the build went on in the same folder with ``make layout``, which kept the branch and
the top's stages through the clock tree, since their inputs had not changed. On that build:

#. ``signoff run signoff/tnc_branch.toml -j 4 --release``. The branch's flow and inputs are
   those of the closure rebuild and its stages repeat exactly at 8 threads, so its figures
   equal the record, as the run's record check confirmed.
#. ``signoff run signoff/plumet_tnc.toml -j 10 --record``, beside ``make utilization
   scan-shift reset-xprop restart-sim handoff``. The record and the pending list that follow
   from it were committed at 8e783eb, which changes no flow, RTL or constraint file.
#. On a checkout of 8e783eb with the same build folder, ``signoff run
   signoff/plumet_tnc.toml -j 10 --release``, beside ``make flat-timing clock-skew ir-drop``
   on the record run's extraction and netlists.

The lock check found no lock to compare beside the checkout and was not applicable in these
runs. ``signoff lock`` passed on the same limits files in the project's own working copy.

Layout
------

The branch's stages repeated the closure rebuild's exactly. The top's stages are those of
the flow at d33bacd: the placer spreads the tap store by its congestion estimate and the clock
trees are built from buf_4 and buf_8 under a buf_16 root (run record "Tap-store routing of the
top"). Its finish stage's router, with ten passes a call, ended each call with no marker:

.. list-table:: Top, router markers after each pass of the finish stage
   :header-rows: 1

   * - Call
     - Markers
   * - first route
     - 30,507, 13,126, 12,627, 1,148, 308, 88, 3, 0
   * - after 208 diodes on 86 nets
     - 9,128, 1,445, 1,215, 159, 94, 37, 5, 0
   * - after 23 diodes on 10 nets
     - 1,399, 161, 110, 10, 0
   * - after a check that found no net over the ratio
     - 0

The finish stage took 78 minutes on 11 threads, and its own extraction read setup -0.451 ns
(tns -2.459 ns) at slow and hold -0.012 ns at fast, with no slew, capacitance, router or
antenna violation.

.. list-table:: Top, closure rebuild and release 1.0
   :header-rows: 1

   * - Figure
     - Closure rebuild (683fb8f)
     - Release 1.0 (d33bacd)
   * - router markers, shorts (sign-off)
     - 81, 33
     - 0, 0
   * - DRC, LVS
     - 15 spacing markers, 14 shorts
     - pass, pass
   * - nets over the antenna ratio
     - 1 (319.56)
     - 0
   * - pins over 300 fF at slow
     - 4 (310.3 fF)
     - 0
   * - setup at slow
     - -0.446 ns on 1 endpoint
     - -0.451 ns on 11 endpoints
   * - hold, worst over the corners
     - +0.007 ns
     - -0.065 ns at slow on 6 endpoints
   * - clock slew at typical, worst pin
     - 113.9 ps
     - 144.1 ps
   * - cell area
     - 619,229 um2
     - 597,633 um2
   * - strip utilization routed
     - 70.6%
     - 68.1%
   * - power at the workload
     - 166.39 mW, clock 18.24 mW
     - 160.84 mW, clock 12.77 mW

The hold misses are scan stitches from a committed register of the tap store straight to a
``read_data`` register's scan input::

    u_tap_store/gen_branch[1].committed[213]$_DFF_PN0_/CLK   4.0729   (committed clock's leaf)
    u_tap_store/read_data[25]$_DFFE_PN0P_/SCD                4.4751   data arrival
    u_tap_store/read_data[25]$_DFFE_PN0P_/CLK                4.7056   (register tree's leaf)
                                                            -0.0653   slack (VIOLATED)

The register tree's leaf at ``read_data`` comes 0.63 ns after the committed clock's leaf, and
the finish stage repairs no hold after routing. The flow's hold repair ran after the clock
tree with a margin of 0.03 ns on placement's estimates.

Verdicts
--------

.. list-table:: Sign-off runs of release 1.0
   :header-rows: 1

   * - Run
     - Verdict
     - Failed checks
   * - ``tnc_branch``, ``--release``, at d33bacd
     - SIGNOFF PASS, 28 passed
     - none
   * - ``plumet_tnc``, ``--record``, at d33bacd
     - recorded
     - slack, mutants, and the port-buffer item of electrical
   * - ``plumet_tnc``, ``--release``, at 8e783eb
     - SIGNOFF FAIL, 27 passed
     - slack, mutants, and the port-buffer item of electrical

A release run lets no item stand open, so the top's pending rows do not turn its verdict to
OPEN there. In both top runs the record check passed on all 36 figures.

.. list-table:: Sign-off figures of release 1.0
   :header-rows: 1

   * - Figure
     - tnc_branch
     - plumet_tnc
   * - setup at slow
     - +0.406 ns
     - -0.451 ns on 11 of 12,956 endpoints
   * - hold, worst corner
     - +0.030 ns
     - -0.065 ns at slow on 6 of 12,943 endpoints
   * - recovery at slow, removal at fast, func
     - met
     - +2.812 ns, +0.515 ns
   * - recovery at slow, removal at fast, shift
     - met
     - +11.942 ns, +10.177 ns
   * - clock skew, sign-off's reading
     - met
     - 0.612 ns
   * - power at the workload
     - 33.207 mW
     - 160.84 mW, clock 12.77 mW

Project checks
--------------

``make utilization scan-shift reset-xprop handoff ir-drop`` passed on the release build.
Scan shift moved 19,703 shifts through the branch's chains and 67,145 through the top's
with the branches, with no error, over chains of 2,814 and 314 flops in the branch and 5,869
(clk_dsp), 195 (clk_ring) and 4 x 33 (clk_aux) at the top. Static IR drop read 0.083% and
0.085% on the branch's VDD and VSS, 0.411% and 0.430% at the top, and 0.494% and 0.514% for
both. The hand-off passed all 8 checks of the top's views.

``make flat-timing`` failed on the top's tap-store paths alone, at the sign-off figures
above. Recovery at slow read +2.812 ns and removal at fast +0.325 ns in func, and recovery
+7.789 ns and removal +10.178 ns in shift.

``make restart-sim`` passed its 40 Verilator seeds. Its Icarus run on the release netlists
and ``make clock-skew`` were running when the build machine was shut down, and neither
result was kept. Both come from the repeat below.

What failed or went unchecked
-----------------------------

- The top's setup and hold misses above, and its 25 of 30 mutants.
- The port-buffer item of the top's electrical check, a ``tool:`` row.
- The ECO stage was not run on the top. The finish stage is the top's final stage, and it
  repairs no hold after routing.
- The top's clock window and branch 1's clock entry miss their shares (section One make
  signoff).
- ``make signoff``'s level runs are not release runs, since ``signoff`` takes ``--release``
  and ``--record`` only in separate runs.

One make signoff
----------------

The build machine was replaced after the release runs, and its build folder was lost. One
``make signoff`` then built both levels again from an empty build folder, on a working copy of
5c44b43, whose flow, RTL and constraint files equal those of d33bacd. It ran for 128 minutes
and exited with an error because two project checks failed, as listed in its failures file::

    flat-timing failed
    clock-skew failed

Every stage repeated the release at its pinned thread count. The branch's sign-off gave
SIGNOFF PASS (28 passed) with the recorded figures, setup +0.406 ns, hold +0.030 ns and
33.207 mW. The top's finish stage read setup -0.451 ns (tns -2.459 ns) and hold -0.012 ns
again, with no router marker or antenna violation, in 63 minutes on 11 threads. The top's
sign-off gave SIGNOFF OPEN, 27 passed, with slack, mutants and the port-buffer item open on
their pending rows, and its record check passed on all 36 figures. The port-buffer item was
judged again by ``signoff`` 1.6d and still finds no buffer on the 264 rx and cor ports.

The partition's timing views were written one corner a session. The smallest clock-to-output
entry of its 121 output pins reads 0.641 ns in the fast view, 0.933 ns at typ and 1.458 ns
at slow (``scan_out[1]``), so the fast view carries its own corner's delays.

.. list-table:: Project checks of the repeat
   :header-rows: 1

   * - Check
     - Result
   * - utilization, scan-shift, reset-xprop, handoff, ir-drop
     - pass, with the figures of the release
   * - restart-sim, Icarus on the netlists
     - pass, 40,891 cycles, 8,108 samples over 18 restarts, excess 0, no unknown output, 1,392 s
   * - restart-sim, Verilator, seeds 3 to 42
     - pass, 332,419 samples over 595 restarts, excess 0
   * - flat-timing
     - fail on the top's tap-store paths alone, at the sign-off figures
   * - clock-skew
     - fail on two shares of the top

.. list-table:: Restart simulation on the release netlists, Icarus, per branch
   :header-rows: 1

   * - Branch
     - Samples compared
     - Restarts
     - Excess samples
     - Unknown outputs
   * - 0
     - 2,228
     - 4
     - 0
     - 0
   * - 1
     - 1,870
     - 5
     - 0
     - 0
   * - 2
     - 2,150
     - 3
     - 0
     - 0
   * - 3
     - 1,860
     - 6
     - 0
     - 0

The clock-skew check meets the whole clk_dsp skew and insertion and every partition's skew
and insertion, and misses two of the top's shares at slow::

    clk_dsp   slow   registers 17125     4.021     4.705    0.685      4.705      0.7        5.1
    slow   u_branch1  top_entry                  3.111       3.1
    slow   top        top_window                 0.618      0.45

The top's window was 0.482 ns on the closure rebuild, whose clock tree had sg13g2_buf_16 at
every node. The tree of buf_4 and buf_8 under a buf_16 root, which cleared the tap store's
routing, spreads the top's own registers further, from u_dcd_solver/diagonal[92] at 4.021 ns.
No change to the tree was tried on this build.
