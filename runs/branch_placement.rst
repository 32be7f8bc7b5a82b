tnc_branch through global placement
===================================

The branch is placed by ``make -C flow tnc_branch-timing``: ORFS synthesis, then the
project's floorplan, pin, scan, power-grid and placement stages, and ``timing.tcl``, which
reports the slow corner (slow_1p08V_125C) with scan flops, 5% derates and 260 ps of setup
uncertainty, ideal clocks and placement parasitics. Hold is read at the fast corner before
any clock tree or hold repair and is not judged here.

The first placement was not timing driven and missed the period by 4.3 ns. Its worst paths
were the covariance engine's operand multiplexer and 16 x 16 multiply in one cycle
(``u_cov_engine/operand_second`` to ``product_b[28]``, 47 cells deep), the bank
read-modify-write add (``u_branch_ctrl/active_bank`` to ``u_cov_engine/write_re[30]``,
48 cells) and the phase decode that loads the 384 regressor flops of ``fir_mac``
(``u_branch_ctrl/phase[0]`` to ``u_fir_mac/regressor[344]``, 25 cells of mostly buffering).
With timing-driven global placement the same netlist placed the decode's loads and the
multiplier cones together and all three groups closed except one multiplier bit. At 8 taps
the same paths lead with positive slack::

    tnc_branch at global placement, corner slow_1p08V_125C, setup
    wns 0.049 ns, tns 0.000 ns
    0.049  41  u_cov_engine  u_cov_engine  operand_second -> product_a[31]
    0.360  38  u_branch_ctrl u_cov_engine  active_bank -> write_re[28]

The placement stage later gained a setup repair on placement parasitics for the top's sake
(see the record of plumet_tnc), which here only resizes: run 4 closes with +0.143 ns. The
floorplan check reports 57.8% utilization of a 1,302,834 um2 core against the 56% starting
target, one clk_dsp chain of 2,814 flops and one clk_aux chain of 314, and
``checks.tcl`` finds no unconstrained endpoint, unmatched constraint, illegal placement or
unconnected supply.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - TAPS
     - Setting
     - WNS (ns)
     - TNS (ns)
     - Hold at fast (ns)
   * - 1
     - 5f59492
     - 12
     - global placement without timing
     - -4.315
     - -1,498.9
     - -0.146
   * - 2
     - f401752
     - 12
     - timing-driven global placement
     - -0.043
     - -0.043
     - -0.143
   * - 3
     - 25fa5f8
     - 8
     - timing-driven global placement
     - +0.049
     - 0.000
     - -0.151
   * - 4
     - 2d59eb4
     - 8
     - run 3 and setup repair
     - +0.143
     - 0.000
     - -0.200
   * - 5
     - 8863a9f
     - 8
     - run 4 with the bank channel at 100 um
     - +0.032
     - 0.000
     - -0.222

Not run: clock tree, timing repair, hold repair and routing. The figures rest on ideal
clocks and the SRAMs' slow Liberty views.
