First cell count and the choice of TAPS
=======================================

The first synthesis of both levels (ORFS Yosys with ``SYNTH_HIERARCHICAL = 1`` and
``ABC_AREA = 1``, slow corner library) was run at TAPS = 12 and again at TAPS = 8 with
``make -C flow count`` (the flow's ``TAPS_PROBE`` variable). ABC's buffers are counted apart
and left out of every figure below.

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - TAPS = 12
     - TAPS = 8
   * - ``fir_mac``
     - 15,404
     - 13,237
   * - ``cov_engine``
     - 7,895
     - 7,002
   * - ``farrow_delay``
     - 6,342
     - 6,342
   * - ``aux_fifo``
     - 1,456
     - 1,456
   * - other branch units and port registers
     - 2,656
     - 2,652
   * - **tnc_branch**
     - **33,753**
     - **30,689**
   * - ``dcd_solver``
     - 8,431
     - 7,720
   * - ``tap_store``
     - 6,376
     - 5,883
   * - ``delay_tracker``
     - 2,073
     - 2,001
   * - other top units and port registers
     - 3,797
     - 3,670
   * - **plumet_tnc**
     - **20,677**
     - **19,274**
   * - **4 x branch + top**
     - **155,689**
     - **142,030** (nearer)

The top's figures at 12 taps come from the RTL after its tap store and solver rings were put
behind clock gates (an earlier version synthesized to about 26,000 cells). The values 9, 10,
11 and 13 lie between and beyond the two runs at about 3,600 cells a tap, so TAPS = 8 comes
nearest to the 83,000 cells of the requirements and is the value set.

After the top's pipelining (RTL 2d59eb4) the count at 8 taps is 4 x 30,689 + 18,612 =
141,368 cells, with 8,236 ABC buffers apart.

At TAPS = 8 the design is still about 1.7 times the requirements' size. Each tap moves only
about 3,600 cells, and most of the branch does not scale with TAPS: the Farrow interpolator,
the covariance engine's multipliers and the FIR's complex multiplier stay. Two properties of
the IHP SG13G2 library add to the count. It has no full-adder cell, so each adder bit costs
four or five cells, and it has no flip-flop with an enable, so each enabled register bit
costs a separate multiplexer (about 2,100 in the branch). No function was padded or cut to
move the count.
