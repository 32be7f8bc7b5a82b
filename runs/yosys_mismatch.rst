Mutant run stopped by a simulation and synthesis mismatch
=========================================================

The first ``signoff run signoff/tnc_branch.toml --only mutants`` (RTL 5f59492) stopped
before drawing any mutant::

    with no mutant on, run test=workload of plumet_tnc_tb does not pass on the RTL as
    Yosys reads it: ... cor0_data sample 1024: expected 00d7ffdb (I 215, Q -37),
    seen fe35f66d (I -459, Q -2451)

Sample 1024 is the first one on solved taps, and the taps read back from the tap store were
almost all zero, so the covariance banks were empty. Comparing the bank pins and
``sol_rd_data`` of the RTL and of the Yosys-read branch, then swapping one module at a time
for its Yosys-read version, isolated ``aux_fifo``. Its write
``storage[32*write_binary[2:0] +: 32] <= write_data`` comes out of Yosys as a mask and a
part-select at a negative base, which Verilator reads as base 0, so FIFO entries 1 to 7
were written with zeros. Each entry now has its own always block with a constant select,
and the one write of the same form in ``clk_rst_ctrl`` was rewritten the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Mutants caught (all)
     - Mutants caught (control)
   * - before
     - 5f59492
     - tnc_branch
     - run stopped
     - run stopped
   * - after
     - f401752
     - tnc_branch
     - 28 of 30
     - 16 of 20
   * - after
     - f401752
     - plumet_tnc
     - 23 of 30
     - 16 of 20

The top's score was short of 26; its survivors are recorded in the README's open items.
