Plumet-TNC design review
========================

Before design work began, the Plumet-TNC architecture plan was reviewed against the
Plumet-TNC requirements by reviewers who had no part in it. They worked concrete cases
through the plan and reported only faults they could show, each with its failing case.
Findings DR-1 to DR-9 come from that review and R-10 to R-12 from a later review of the
plan. R-13 and R-14 were found after the plan was fixed, and R-15 by the partition's global
routing. R-15 changed the plan's floorplan, and R-16 to R-19 come from the review of the
floorplan as built. Every fix is in the Plumet-TNC specification or the Plumet-TNC
interface. Later work that changes the architecture is reviewed in the same way. The runs named below are the runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - With the streams in step and an integer delay of 0 to 3, x[n] needs aux sample
       n - D + 1 one slot before main sample n, while that sample is still in the FIFO or
       not yet sent. The Farrow reads an entry 511 samples old or zero, and every output
       differs from the model. At D = 0 the latency would be 38 cycles against 20.
     - An arrival window of one slot either way is fixed at the ports. The least integer
       delay derived from it is 5, and the largest, from the 512 words, is 500. A read of
       an index that has not arrived returns 0 and sets LATE.
     - Bench runs delay_min and delay_max (D = 5 and D = 500 with the aux lead at both
       ends of the window), and late (outside the window, expecting LATE)
   * - DR-2
     - high
     - With 7,680-cycle blocks, a stop lands 200 cycles after the solver starts reading
       branch 1's closed bank, and the root gate closes. The solver reads a frozen
       register and stores taps solved from it, which the wake restores. A wake before the
       solve ends lets its write-back overwrite the restored taps.
     - On a stop request the solver and the tracker drop the branch and write nothing more
       for it. The gate closes only when the branch is stopped and the solver has released
       it. A restarted branch is solved again from its first full block.
     - Bench run restart (a stop during a solver read and a wake before the solve would
       have ended, checked against the model), and the restart simulation on the netlists,
       with stops at random cycles of a solver read
   * - DR-3
     - high
     - A full-scale diagonal product is 2^31, outside a signed 32-bit part, and 32 updates
       at -12 dBFS reach 2^32. The first update of a block added to the sums of block
       k - 2, and after power-up to unknown values, so taps and cor_data went unknown in a
       netlist simulation.
     - BLOCK_UPDATES is a power of two from 32 to 256. Each product is shifted right by 9
       with rounding, so 256 full-scale updates sum to at most 2^30. The first update of a
       block writes without reading.
     - Bench run fullscale (full-scale aux at BLOCK_UPDATES = 256), and gate-level runs
       from random starts with no unknown output
   * - DR-4
     - high
     - In scan shift with test_mode, scan_en and rst_n at 1, a 0 passing through a
       restart-hold flop pulls the branch's reset low through the AND gate, and the
       bypass clears every flop of that branch in mid-shift.
     - In test mode every asynchronous reset follows the pin alone. The branch's reset is
       rst_n AND (hold released OR test_mode).
     - Scan shift simulation through every chain, loading 0 and 1 into every restart-hold
       flop
   * - DR-5
     - medium
     - A delay step of +1 goes live at block k + 2 with taps solved at the old delay. A
       leak at tap 7 is then estimated one sample late, and the residual stays 3 dB above
       the uncancelled leak for at least one block. The tracker may step again on block
       k + 1.
     - Taps that go live with a step of s samples are shifted by s with zero fill. The
       tracker decides only from blocks collected at the delay in force.
     - Bench run tracking (the leak moves by more than one sample, checked against the
       model, with the residual falling back below the leak after each move)
   * - DR-6
     - medium
     - After an aux power-down the decimator restarts at its own phase, so aux index 0 can
       lie a sample or a fraction away from main index 0. The restored delay is then off by
       that amount until the tracker recovers. The index-based model moves the same way, so
       a comparison with the model alone cannot see it.
     - The radio starts both streams of a restarted branch on the same sample instant.
       The tracker corrects remaining drift from the next full block.
     - Bench run restart (the aux clock phase changed across the stop, checked against the
       model and for the residual to return below the leak), and the restart simulation on
       the netlists, with a new aux clock phase at each wake
   * - DR-7
     - medium
     - A hold of 8 clk_dsp cycles (69.4 ns) is 2.1 clk_aux periods, so the aux domain saw
       two or three edges under reset, and none with clk_aux started late.
     - The hold is 31 clk_dsp cycles, at least 8 clk_aux cycles at any phase. The aux
       domain's reset synchronizer has 8 stages, and ready rises only when both releases
       are seen in the dsp domain.
     - Assertion in the branch that each domain sees at least 8 edges of its own clock
       under its own reset. Bench run restart (clk_aux started late, in which ready waits,
       and 1 to 7 clk_aux edges, which must not make the branch ready), and the same cases
       in the restart simulation on the netlists
   * - DR-8
     - high
     - The partition's cells take 4,000 x 63.5 + 13,000 x 12 = 410,000 um2, not 380,000.
       With 266,000 um2 of SRAM the planned 890 x 1,300 um outline is at 58.4%, above the
       56% starting utilization.
     - The estimate was corrected to 1.21 mm2 and is now replaced by the measured sizes
       (Plumet-TNC specification, section Sizes and margins).
     - Run record "First cell count and the choice of TAPS", the floorplan and global
       placement of both levels at TAPS = 12 (partition placed at 57.6%), and the
       floorplan check in CI
   * - DR-9
     - medium
     - A bank channel of 90 um (70,600 um2) cannot hold ``cov_engine`` with its four
       multipliers, regressor copy and read registers (about 74,500 um2 of cells). Metal1
       to Metal4 are blocked over both banks, so the overflow lands in the west gap.
     - The channel holds only the bank multiplexers and registers. It was first drawn at
       40 um, which overflowed global routing by 2,862 because the channel opens only to
       the west, and is 100 um now, where it still holds only those cells. ``cov_engine`` stands beside ``fir_mac``. It forms each complex product with
       two multipliers over the two cycles that a word takes, not four, and its cells take
       103,474 um2 at TAPS = 12 before scan (first synthesis), which the 90 um channel could
       not have held either.
     - Placed branch, with the congestion map and the utilization of the channel and the
       gap
   * - R-10
     - medium
     - After a delay step, block k + 1 was collected at the old delay, and its taps would
       go live at block k + 3 without a shift, one sample off for a whole block.
     - Each closed block carries the delay it was collected at (sol_delay, sol_mu). Taps
       are shifted by the difference between that delay and the one in force when they
       go live.
     - Bench run tracking
   * - R-11
     - high
     - The south port budgets assume that the chip's registers are clocked with a latency
       matching the block's insertion, which the plan never stated. A chip that clocks its
       cor capture register at the block's clock pin leaves 4.12 - 5.1 ns, less than 0.
     - Budgets count from the mean clock arrival at the port registers (at_mean_arrival in
       both levels' SDC). The integration notes state the latency the chip must give, the
       measured mean insertion, estimated at 5.1 ns until the clock-tree run.
     - Sign-off's port-skew and port-budget checks. The latency stays an estimate until
       the clock tree is built.
   * - R-12
     - medium
     - After a delay step the regressor still held values interpolated at the old delay
       for TAPS - 1 samples (7 at 8 taps), so each of those estimates mixed two delays.
     - Every estimate uses regressor values all interpolated at the delay in force. The
       branch computes a shadow regressor at the next block's delay in the last TAPS - 1
       slots of a block and switches line, delay and taps together.
     - Bench run tracking
   * - R-13
     - medium
     - With the tap shift taken from the integer delays alone (s = D2 - Dc), a tracker step
       of nearly a whole sample within one integer (mu 0 to 255) did not shift the taps,
       and a step crossing an integer by a fraction (mu 240 to 16) shifted them by a whole
       tap. On the reference model the residual after such a step was 3.5 dB above the
       leak, against 28 dB below it with the fix.
     - The shift is the change of the total delay between collection and going live,
       rounded to the nearest sample, s = (delta + 128) >>> 8 with delta in 1/256 sample.
     - Bench run tracking, which goes live with tracker steps where the rounded shift
       differs from the integer rule
   * - R-14
     - medium
     - A wake waiting for ready on a branch whose clk_aux had halted could not be stopped.
       A RUN bit cleared meanwhile waited for the wake to end, and the wake waited for the
       aux clock.
     - A stop request during the restart hold or while the wake waits for ready aborts the
       wake. The root gate closes, the branch reset stays held and the branch returns to
       STOPPED with nothing restored and the committed set unchanged.
     - Bench run restart (a stop during a wake waiting for a halted clk_aux), and the same
       case in the restart simulation on the netlists
   * - R-15
     - high
     - The plan stacks the two banks at the partition's north-east corner with their pin rows
       facing one channel. Nothing crosses a bank from north to south, so every net from the
       channel to the logic must leave it at an end. Global routing overflowed by 2,862 with
       the 40 um channel and by 102 with a 100 um one, in nets that the router led straight
       over the lower bank.
     - The banks stand along the north and south edges with their pins facing the logic
       between them, and the alignment buffer stands midway between them. The dsp reset
       synchronizer is fixed at the partition's centre, and each root gate with its enable
       and restart-hold flops is fixed in the strip above its partition's clk_dsp pin.
     - Run record "tnc_branch clock tree and global route" (overflow 0) and the floorplan
       check in CI

The review also recomputed the port budgets after the 260 ps uncertainty, the SRAM read
margins, the root-gate enable, the solver's share of a block, the bank port at 13 taps,
the IR split and the branch's north-edge pins, and found them sufficient. The solver's
budget was later cut from 1,900 to 1,800 cycles per branch, because taps must reach the
branch before the last 16 samples of a block (Plumet-TNC specification, section Solver).


Review of the floorplan as built
--------------------------------

After the first full pass the partition's banks stood along its north and south edges and
the top had its strip and channels. This floorplan was reviewed against the Plumet-TNC
requirements and the budgets by reading and arithmetic, in the same way as the plan.
Findings R-16 to R-19 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R-16
     - high
     - The south ports left the top no budget and no place for a cell. The partition kept
       the chip's whole 3.9 ns and 4.3 ns on rx and cor, and a top port buffer or repair
       cell could stand only in the strip or a channel, 1.8 to 4.5 mm away: on cor0 about
       4.3 + 4.5 + 1.0 + 0.26 = 10.1 ns against 8.68 ns.
     - No top cell goes on an rx or cor net; the top's port buffers stand at every other
       port. The partition buffers each of its ports from placement on, with the chip's
       load (10 fF) and driver (sg13g2_buf_4) in both levels' constraints, and its ECO keeps
       0.5 ns of extra hold on rx. The die pins stand 23.2 to 63.3 um (rx) and 17.7 to
       126.4 um (cor) from the partition's first cell on the net
       (``checks/handoff/port_distance.py`` on this build's databases). No row band was
       added along the south edge.
     - Sign-off slack and electrical at both levels
   * - R-17
     - medium
     - The clk_dsp skew and insertion and the functional ``rst_n`` bound were given in full
       to both levels. Four copies of one partition give a flat skew of the partition's own
       skew plus the spread of their arrivals (0.11 ns measured then), so a partition closed
       at 0.7 ns gives at least 0.81 ns flat. The top's trunk sits inside the same 5.1 ns of
       insertion, and ``rst_n`` to branch 3 runs about 3.4 mm along the strip, about 3.5 ns,
       inside the 8.68 ns that the partition also takes whole.
     - Each figure is split between the levels at the partition's ports (Plumet-TNC
       specification, section Budgets between the levels): skew 0.25 ns to the partition
       and a 0.45 ns window to the top, insertion 2.0 ns and 3.1 ns, and the functional
       ``rst_n`` bound 2.2 ns and 6.0 ns. The flat checks report every share and fail on one
       exceeded. The functional constraints carry the ``rst_n`` shares, 2.68 ns from the
       partition's port (its share and the recovery time) and 6.0 ns from the pin to each
       partition's port.
     - ``make clock-skew`` and ``make flat-timing`` in the make signoff of a13e220 (run
       record "Top clock shares: leaf moves with every clock buffer loaded"), worst partition
       and top at slow: skew 0.218 ns and a window of 0.306 ns, insertion 1.369 ns and an
       entry of 2.780 ns, ``rst_n`` 0.991 and 2.623 ns, every share met. The top's tree meets
       them with a buffer beside each root gate, leaves bounded to 150 um, far leaf buffers
       moved to their nearest branch point and the buffers this leaves without loads removed.
       The head before it (e38d1d3, again at 4881d49) read a window of 0.514 ns and an entry
       of 3.375 ns.
   * - R-18
     - medium
     - The die was sized below the 56% starting utilization. The first full pass held
       3,421,341 um2 of cells and SRAMs in 6,538,662 um2 (52.3%), with three 40 um channels
       that carry no top signal and a 251 um strip sized for TAPS = 12.
     - The channels are 18.24 um, what the grid's straps and spacing need, and closed to
       the top's signals. Each partition is sized at 56% (983.52 x 1,353.24 um), and the
       strip takes the rest of a 2.5:1 die, 223.0 um for the top's frozen cells at 57.0%,
       since the rows round the die's height down and the goal leaves no row to spare. The
       die is 3,998.40 x 1,598.94 um, 6,393,202 um2 against the goal of 6,400,000 um2.
     - Sign-off's goals (die_area_um2) and ``make utilization``
   * - R-19
     - medium
     - The specification's sizes and margins and the reset scheme still described the
       geometry of TAPS = 12. They gave a west gap of 234 um where the build had about
       154 um (about 320 tracks of a vertical layer, 31% taken by pins), a bank channel that
       no longer exists and a die of 7.20 mm2. The top's dsp reset synchronizer stood
       mid-strip while ``clk_rst_ctrl`` stood at the west end, 3 to 4 mm from branch 3's
       enable and restart-hold flops, which at the plan's rate takes 5.1 to 6.4 ns of a
       6.9 ns recovery budget. The 1.2 mm top hop no longer held, with the solver about
       1.9 mm from branch 0's port registers.
     - The sizes and margins are derived again at TAPS = 8 from the present outline
       (Plumet-TNC specification, section Sizes and margins): a 189.12 um west gap whose
       pins take about 25% of its vertical tracks, a die of 6,393,202 um2 and a strip at
       57.0%. The top's synchronizer is fixed at the strip's centre, which puts branch 0's
       enable and restart-hold flops farthest from the tree's root, at about 2.0 mm
       (Plumet-TNC reset scheme, section Reset trees). The register hops are given as
       measured, up to 3,300 um on branch 0's bank port.
     - ``make flat-timing`` on the closure rebuild (683fb8f): recovery +3.559 ns at slow and
       removal +0.325 ns at fast in func, recovery +7.613 ns and removal +10.188 ns in
       shift, over all 18,576 reset pins
