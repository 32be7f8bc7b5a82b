Restart simulation on the final netlists
========================================

The exit criterion asks for a 40,000-cycle netlist simulation that stops and restarts each
branch's clocks at random under full traffic, with the other branches exact against the
reference model, the restarted one exact within its integer delay plus 32 samples, and no
output unknown. The earlier ``make restart-sim`` ran the project's testbench in Verilator,
which is two-state, so an unknown output could only show as a difference from the model. It
also stopped a branch only between two streams, because neither the interface nor the
model said which samples a branch still accepts when a stop lands in a running stream.

Cause and fix
-------------

The stop at the ports is now specified from the RTL (Plumet-TNC interface, section Stop and
wake at the top ports). The RUN write crosses the ring node's two-stage synchronizer,
reaches the RUN register three clk_dsp edges later, and passes the run flop of
``clk_rst_ctrl`` and the port registers on both sides of the partition edge, so the rx
samples sampled up to the fifth clk_dsp edge after the synchronizer's first edge are
accepted and those from the seventh on are dropped. The accepted samples are always the
first ones of the stream, so the model needs no change of its rules: it takes the accepted
samples as the stream, and the state restored after the stop is the state of the sample
after the last accepted one, also when that sample closes a block in the drain. The radio's
share is stated among its obligations: it mutes the aux stream no earlier than the rx stream
and both before the next wake.

``checks/restart/gen_restart.py`` now plans every ring frame at an exact clk_ring edge and
every rx sample at an exact clk_dsp edge, so the number of samples that each stream has
accepted is known before the run, and the model writes the expected words. Stops land at
random cycles of streams running at one sample per 15 cycles: in mid-block, during the
solver's read of the block that has just closed (DR-2), at the slot that closes a block,
during a restore, while a wake waits for a halted clk_aux (R-14), and with clk_aux halted
at a random cycle after the branch reports stopped and started again at a random phase
(DR-6), late or with 1 to 7 edges during the wake (DR-7). Samples presented after the cut
must be dropped. The project's testbench uses unpacked structs and assignment patterns,
which Icarus Verilog 13 does not read, so the run has a bench of its own,
``checks/restart/restart_tb.v``, in Verilog that both simulators read. It checks every
output of the top and of the four partitions for unknown bits on every clk_dsp cycle after
reset, checks at each stop that ``run`` falls at the partition port between the fifth and
sixth clk_dsp edge of the rule, and classes each stop by what the partition ports show.

The cell models come from Liberty as before, now with unused logic removed and equal flops
merged (``checks/cells/cells.tcl compact``), which leaves one process per flop. In the
first 150 s of the same case Icarus got 3,705 clk_dsp cycles past the first wake with them
and 2,595 with the models as read, 1.4 times as far. Their flops and the SRAM models
assign with nonblocking assignments, so no output delay was needed. A register that saw its
neighbour's new value would have shown as a difference from the model, and none did.

Results
-------

``make restart-sim`` with the top's ``9_final.v`` and the branch's ``10_eco.v`` of the
present builds (``PLUMET_TNC_NETLIST`` and ``TNC_BRANCH_NETLIST``), seed 2, at 03ea217. A
run at f41bbb9 had given the same figures in 1,486 s::

    restart-sim netlist Icarus run: 1473.30 s, 754604 kB
    FIGURE unknown_outputs_top 0
    FIGURE unknown_scan_out_cycles 7138
    FIGURE restart_excess_samples 0
    FIGURE clk_dsp_cycles 40891
    BENCH PASS
    restart-sim netlist: PASS

.. list-table:: Icarus, four-state, 40,891 clk_dsp cycles, traffic to cycle 40,024
   :header-rows: 1

   * - Branch
     - Integer delay
     - Samples compared
     - Restarts
     - Excess samples
     - Unknown outputs
     - Stops: running, solver read, block close, restore, wake aborted
   * - 0
     - 39
     - 2,228
     - 4
     - 0
     - 0
     - 4, 0, 1, 1, 0
   * - 1
     - 75
     - 1,870
     - 5
     - 0
     - 0
     - 4, 1, 0, 0, 0
   * - 2
     - 170
     - 2,150
     - 3
     - 0
     - 0
     - 3, 0, 0, 0, 1
   * - 3
     - 5
     - 1,860
     - 6
     - 0
     - 0
     - 5, 1, 0, 0, 1

The same target runs seeds 3 to 42 in Verilator on the same netlists, each 40,000 cycles
from random initial values, in 139 s of simulation together after a build of 131 s, so the
whole target took 30 minutes. They compared
332,419 samples over 595 restarts with an excess of 0 and no difference in any restart
window. Their stops landed 493 times in a running stream, 110 times during a solver read,
19 times at a block close, 41 times during a restore and 77 times while a wake waited for
ready. ``make restart-sim-rtl`` runs the same cases on the RTL, in Icarus for seed 2 (13 s)
and in Verilator for the 40 seeds, and passes.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Simulator
     - Stops
     - Samples compared
     - Restarts
     - Unknown outputs checked
   * - before (tb/plumet_tnc_tb.sv, test random)
     - Verilator
     - between streams
     - 9,183
     - 12
     - no
   * - after, seed 2
     - Icarus
     - at random cycles of running streams
     - 8,108
     - 18
     - every output, every clk_dsp cycle
   * - after, seeds 3 to 42
     - Verilator
     - at random cycles of running streams
     - 332,419
     - 595
     - no (two-state)

The target was seen to fail on bad input three times. With one expected word of branch 1
changed in the generated case, the RTL run ended ``branch 1 sample 299: cor ff830371,
model ff83037f`` and ``BENCH FAIL: 1 errors``, and make stopped. With ``assign
sts_overflow = 1'bx;`` added to a copy of the branch netlist, a netlist run of a short case
(``RESTART_CYCLES=4000``, 10,066 cycles) reported ``unknown output of u_branch3 ...
sts_overflow x`` from the first cycle after reset, then an unknown ``ring_out`` once the
top's STICKY register had taken the value, and failed with 38 errors in 242 s. The same
short case on the RTL passed the bench but failed the target with ``no restart of branch
0`` for each branch.

What failed or went unchecked
-----------------------------

The scan outputs were unknown in 7,138 of the 40,891 cycles. In func mode each shows the
last register of its chain, which can be a register without reset. A traced run of the
short case showed bit 0 of every partition's scan_out (its clk_dsp chain) going unknown
when the branch is first clocked, at cycle 1,223, and known again at cycles 2,139 to 8,361,
and the top's scan outputs unknown only where they carry those bits. The bench counts these cycles apart and does not fail on
them; the interface now says that scan_out is not specified in func mode. Every other
output was known on every cycle.

No stop landed in the 31-cycle restart hold. A ring frame takes 8 clk_ring cycles, 37 clk_dsp
cycles, so a stop written after a wake reaches the sequence after its hold has ended; only
the wait for ready can be aborted from the ring. The bench leaves 14 clk_ring edges between
frames, so that it reads each reply before the next frame. Icarus ran one seed; the other
seeds ran two-state. Both simulations are zero-delay, so they say nothing of timing, and
they ran on the netlists of the present builds, not yet on the netlists that close the top's
setup.
