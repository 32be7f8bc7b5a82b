Reset timing in shift mode
==========================

In shift mode every asynchronous reset follows ``rst_n`` through the synchronizers' bypass.
The shift constraints bounded ``rst_n`` by ``set_max_delay`` from the pin with clock latency
ignored, 40 ns at the top and the functional 8.68 ns at the partition, and took out its hold
side. Recovery was therefore checked against a bound from the pin and not against the
capturing clock, and no removal check existed in shift mode at either level. The flat check
listed shift removal as a known miss::

    shift  fast   removal               0          -           -        0  -
      known miss shift/fast/removal: In shift mode every asynchronous reset comes from rst_n alone, ...

The shift constraints of both levels now time ``rst_n`` as an input against every shift
clock, as the tester drives it (Plumet-TNC reset scheme, section Reset in shift mode). The
tester changes it 10 ns to 20 ns after the clocks' edge at the registers, and the partition's
port sees it 10 ns to 26 ns after. The functional bound from the port constraints is lifted
in shift with ``unset_path_exceptions``. The functional constraints, which the flow reads, did
not change. The known miss is gone, and the flat check now finds recovery and removal at all
18,576 reset pins in shift mode.

Three attempts decided the form. With a minimum input delay of 0 ns, flat removal at the fast
corner failed at four of the top's synchronizer flops beside the ``rst_n`` pin::

    shift  fast   removal           18576    -0.0280     -0.0815        4  u_clk_rst_ctrl/u_dsp_reset/meta$_DFF_PN0_/RESET_B

so the window starts 10 ns after the edge. The same change counted from another shift clock
reaches every other clock's flops. A false path through ``rst_n`` between the clocks failed
sign-off's constrained check::

    fail crossings/shift: clk_dsp to clk_aux: no bound on the paths to aux_data_port[0]$_DFF_PN0_/RESET_B, ...

and a bound of 40 ns through ``rst_n`` (``-through`` the port, then its loads) failed the
exceptions check, although OpenSTA found 314 and 2,814 paths through the two exceptions::

    fail paths: 4 of 14 exceptions match no path in any mode: set_max_delay at constraints/tnc_branch.shift.sdc:46, ...

The bound now goes from each shift clock to the reset pins of the other clocks' registers
(and at the top also to the partitions' ``rst_n`` pins, which the partitions' models time with
setup arcs alone). Sign-off's sdc, constrained and exceptions checks pass at both levels.

.. list-table:: Shift mode, worst slack in ns (base6 databases: tnc_branch 5e15a88, plumet_tnc rebuild 5)
   :header-rows: 1

   * - Check
     - Level
     - Before
     - After
   * - recovery at slow
     - tnc_branch
     - +1.325 (8.68 ns bound from the port)
     - +5.728
   * - removal at fast
     - tnc_branch
     - not timed
     - +10.203
   * - recovery at slow
     - plumet_tnc
     - +34.148 (40 ns bound from the pin)
     - +11.397
   * - removal at fast
     - plumet_tnc
     - not timed
     - +9.965
   * - recovery at slow
     - both, flat
     - +28.751
     - +7.501
   * - recovery at fast
     - both, flat
     - +35.830
     - +15.176
   * - removal at slow
     - both, flat
     - not timed
     - +10.123
   * - removal at fast
     - both, flat
     - not timed
     - +9.972

The level figures come from ``signoff run signoff/NAME.toml --only timing`` on the routed
databases of base6. The branch's verdict is PARTIAL with electrical open as before, and the
top's PARTIAL with slack, clocks and electrical open as before (setup at slow -1.125 ns in
func). The flat figures come from ``make flat-timing clock-skew`` with the netlists and
parasitics of those sign-off runs. Functional mode is unchanged: flat recovery +1.772 ns at
slow and removal +0.314 ns at fast, setup -1.125 ns at slow on the top's known paths. The same
run measures each level's share of clk_dsp and of the functional ``rst_n`` bound (Plumet-TNC
specification, section Budgets between the levels), and ``make clock-skew`` passes with every
share met. The share check failed as it should on two bad inputs: with the partition's skew
share set to 0.2 ns it failed on all four partitions at slow (``split/slow/partition_skew at
u_branch0: 0.248 ns over the share of 0.2 ns``), and on a result without the level lines it
failed for the missing sections. ``signoff run --early`` passes sdc, constrained and exceptions
at both levels, as CI runs it, on the base6 placement and synthesis, and ``--only crossings``
passes at both levels (sign-off does not search shift mode for crossings).

Not run: a full sign-off of either level, so the check ``record`` has not compared the new
exception figures (excepted endpoints 18,964 at the branch and 85,316 at the top, the longest
bound 48.68 ns at both) with ``runs/signoff.csv``, which still holds 6,452 and 18,556. Flat shift
setup counts 38,332 endpoints against 38,344 before. The twelve that left are the inputs of
antenna diodes on the ``rst_n`` nets (``partition_diode_57/A`` and three more at the top,
``ANTENNA_9/A`` and ``ANTENNA_10/A`` in each partition), which only the bound from the pin made
endpoints. No simulation pulses ``rst_n`` during shift, so the tester's window is a stated
condition and not a tested one.
