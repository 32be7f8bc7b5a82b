Plumet-TNC specification
========================

Plumet-TNC cancels the transmitter noise that the reduced duplexer of a 4T4R FDD radio
leaks into its four receive branches. Each branch aligns the aux receiver's copy of the
transmit signal with the main receive sample, filters it with an adaptive complex FIR of the
leakage path and subtracts the estimate from the main sample with saturation. The top solves
the taps of every branch in turn from covariance blocks that the branches collect, steers
each branch's delay from the solved taps, and stops and restarts branches on request. The
design is built in IHP SG13G2 and runs at 115.2 MHz.

This specification refines the Plumet-TNC architecture plan and meets the Plumet-TNC
requirements. Where the two differ, this specification holds. The ports and registers are
specified in the Plumet-TNC interface. Figures that depend on runs not yet made are marked
as estimates and will be replaced by the measured values.


Levels and units
----------------

Two levels are hardened. The partition ``tnc_branch`` is placed four times, all in R0
(``u_branch0`` to ``u_branch3``), and the top ``plumet_tnc`` holds the shared units.

.. list-table::
   :header-rows: 1
   :widths: 12 16 52 20

   * - Level
     - Unit
     - Function
     - Clock
   * - tnc_branch
     - ``aux_fifo``
     - Asynchronous FIFO of 8 words of 32 bits with Gray pointers
     - clk_aux to clk_dsp
   * -
     - ``align_buffer``
     - 512 x 32 SRAM ring addressed by aux index, integer delay 5 to 500 samples
     - clk_dsp
   * -
     - ``farrow_delay``
     - Cubic Lagrange interpolator over 4 samples, fraction mu
     - clk_dsp
   * -
     - ``fir_mac``
     - Regressor line and its shadow, active and shadow tap sets, one complex MAC
       used one cycle per tap
     - clk_dsp
   * -
     - ``cancel_out``
     - Subtraction with saturation and the output register, fixed latency
     - clk_dsp
   * -
     - ``cov_engine``
     - Covariance R (upper triangle) and cross-correlation p on one sample in sixteen,
       read-modify-write, with its own copy of the regressor. Each complex product is
       formed by two multipliers over the two cycles that its word takes.
     - clk_dsp
   * -
     - ``cov_banks``
     - Two 256 x 64 SRAM banks, active and closed, swapped at each block boundary
     - clk_dsp
   * -
     - ``branch_ctrl``
     - Run, drain and stopped, block counter, reset synchronizers of both domains, ready
     - both
   * - plumet_tnc
     - ``dcd_solver``
     - Dichotomous coordinate descent on each closed block, branches served in order of
       closing
     - clk_dsp
   * -
     - ``tap_store``
     - Committed and pending taps and delay of every branch
     - clk_dsp
   * -
     - ``delay_tracker``
     - Integer delay and mu of each branch from the edge-tap energies, tap shift
     - clk_dsp
   * -
     - ``ring_node``
     - Node of the 8-bit register ring and its handshake into the register file
     - clk_ring to clk_dsp
   * -
     - ``tnc_regs``
     - Control and status registers
     - clk_dsp
   * -
     - ``clk_rst_ctrl``
     - Root gate per branch, stop and restart sequence, restart hold, top reset
       synchronizers
     - clk_dsp

SRAMs, clock gates and synchronizers stand behind wrappers. ``sram_512x32`` and
``sram_256x64`` hold ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and
``RM_IHPSG13_1P_256x64_c2_bm_bist`` with the BIST inputs inactive, A_DLY tied to 1 and
A_BM all ones. Read data is valid after the clock edge that follows the access and is
captured by a register placed at the macro with no logic in between, because the
slow-corner access time is 6.4 ns (512 x 32) and 5.2 ns (256 x 64) of the 8.68 ns period.
``clock_gate`` is one sg13g2_slgcp_1 with a test enable. ``sync_2ff`` is a two-flop
synchronizer. ``reset_sync`` asserts asynchronously, releases after as many edges of its
clock as it has stages (two, and eight in the branch's aux domain) and passes its input
straight through when ``test_mode`` is 1.

The sizing parameter is ``TAPS``, set once as ``TNC_TAPS`` in ``rtl/tnc_defines.vh``.
It was planned at 12 and is accepted from 8 to 13. It is set to 8 after the first
synthesis, which counted 4 x 33,753 + 20,677 = 155,689 cells at 12 taps and about 141,000
at 8, against the 83,000 of the Plumet-TNC requirements (run record "First cell count and
the choice of TAPS"). Every figure below is given at 8 taps, and at 13 where 13 binds.
Formulas are written in TAPS.

.. list-table:: Constants
   :header-rows: 1
   :widths: 26 22 52

   * - Name
     - Value
     - Meaning
   * - TAPS
     - 8 (8 to 13)
     - Taps per branch
   * - SLOT
     - 15 clk_dsp cycles
     - One main and one aux sample per branch
   * - L_MAIN
     - 8 cycles
     - rx_valid to cor_valid
   * - D_MIN, D_MAX
     - 5, 500
     - Least and largest integer delay
   * - MU_BITS
     - 8
     - mu = m / 256 with m from 0 to 255
   * - FIFO_DEPTH
     - 8 words
     - ``aux_fifo``
   * - PRODUCT_SHIFT
     - 9
     - Right shift of each covariance product
   * - BLOCK_UPDATES
     - 32, 64, 128, 256
     - Updates per block, U = 32 << code
   * - DCD_NU, DCD_MB
     - 64, 15
     - DCD iterations at most, amplitude levels (a = 14 down to 0)
   * - SOLVER_BUDGET
     - 1,800 cycles
     - One branch's solve, worst case
   * - RESTART_HOLD
     - 31 clk_dsp cycles
     - Branch reset held after the root gate opens
   * - TRACK_MIN
     - 2^20
     - Least edge energy for a tracker step
   * - NODE_ID, RING_LATENCY
     - 1, 8 clk_ring cycles
     - Ring node address, ring_in to ring_out


Data flow
---------

A branch takes one main sample (rx) and one aux sample in each slot of 15 clk_dsp cycles
(115.2 MHz / 7.68 Msps). Main and aux samples are paired by index and never by arrival
time, so the result does not depend on the phase of the aux clock. The main index n counts
rx samples accepted since the branch last started (run rising), from 0. The aux index i
counts aux samples written into the alignment buffer since the same start, from 0.

Aux samples cross from clk_aux to clk_dsp in ``aux_fifo`` and are written into the
alignment buffer at address i mod 512. For main sample n, ``farrow_delay`` reads aux
samples n - D - 2 to n - D + 1 and interpolates x[n] at the delay D + m/256. It does so
in the slot of sample n - 1, and ``fir_mac`` computes the estimate y[n] from x[n] to
x[n - TAPS + 1] in the same slot, one tap per cycle. When rx sample n arrives,
``cancel_out`` subtracts y[n] with saturation and presents cor[n] exactly 8 cycles after
rx_valid. A read of an aux index below 0 returns 0, so a started branch matches the model
from its first sample. A read of an index that has not yet arrived returns 0 and pulses
``sts_late``. The arrival window that keeps reads inside the buffer, and the least integer
delay that follows from it, are derived in the Plumet-TNC interface, section Aux stream.

On every sample with n mod 16 = 0 (an update sample), ``cov_engine`` adds the products of
the regressor and of the main sample into the active bank. A block is 16 x U samples.
When its last sample has been accepted and its last update written, the banks swap, and
the branch pulses ``sol_block`` and offers the closed bank to the solver together with the
delay that the block was collected at. The solver solves the taps, the tracker decides the
delay two blocks ahead, and the solver writes the taps, shifted for any delay step, and the
delay into the branch's shadow set. Taps solved from block k take effect at the first
sample of block k + 2, together with their delay. In the last TAPS - 1 slots of every
block the Farrow also computes the regressor at the next block's delay (the shadow line),
and in the last slot its normal value is already at that delay, so the line, the delay and
the taps change together at the boundary.

.. list-table:: Slot schedule
   :header-rows: 1
   :widths: 24 46 15 15

   * - Resource
     - Work
     - TAPS = 8
     - TAPS = 13
   * - ``fir_mac`` complex MAC
     - One tap per cycle for y[n] in the slot of n - 1
     - 8 of 15
     - 13 of 15
   * - Alignment buffer port
     - 4 reads per interpolation (8 in the shadow slots of a block). Writes take the
       other cycles, so a write waits at most 8 cycles for its turn.
     - 4 or 8 of 15
     - 4 or 8 of 15
   * - ``farrow_delay``
     - x[n] in the slot of n - 1, and the shadow value in the last TAPS - 1 slots
     - 1 or 2
     - 1 or 2
   * - ``cov_engine`` multipliers
     - Products of one update, two cycles per word, before the next update sample
       (16 slots)
     - 88 of 240
     - 208 of 240
   * - Active bank port
     - One read and one write per word of one update (the first update of a block only
       writes)
     - 88 of 240
     - 208 of 240
   * - Closed bank port
     - Solver reads, at most one per cycle
     - 44 per block
     - 104 per block


Number formats
--------------

Every 32-bit sample word (rx_data, aux_data, cor_data and the tap words) holds I in bits
31:16 and Q in bits 15:0, each in two's complement. Samples are Q1.15 and taps are Q2.14
(1.0 is 16384).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Quantity
     - Format
     - Width per part
   * - Samples a, d, x, cor
     - Q1.15
     - 16
   * - Taps h
     - Q2.14
     - 16
   * - Integer delay D, fraction code m
     - Unsigned, D from 5 to 500, m from 0 to 255
     - 9, 8
   * - Farrow terms K, w
     - Signed integer, below 2^19 in magnitude
     - at least 20
   * - FIR accumulator
     - Signed integer, exact
     - 38
   * - Covariance word
     - Signed integer, re in bits 63:32, im in 31:0
     - 32
   * - DCD solution h
     - Signed integer
     - 24
   * - DCD residual r
     - Signed integer
     - 56

The operator ``>>>`` is an arithmetic shift right, which rounds towards minus infinity.
Every rounding in the design adds half of the last kept bit before the shift, so halves
round up. ``sat16(v)`` clamps v to the range -32768 to 32767. Results are saturated at
three places: the interpolated sample x, the corrected sample cor and the solved taps.
Nothing else saturates or wraps. The DCD residual starts at most at 2^44 and changes by at
most 2^44 in each of at most 64 iterations, so it stays below 2^51 and its 56 bits never
wrap.


Fractional delay
----------------

Each part (I and Q) is interpolated separately with a cubic Lagrange Farrow structure. For
sample n at delay (D, m), with any index below 0 reading 0::

    p_(-1) = a[n-D+1]   p0 = a[n-D]   p1 = a[n-D-1]   p2 = a[n-D-2]

The coefficients are integers, and the factor 1/6 of the Lagrange polynomial is applied
once at the end as 10923 / 65536.

.. list-table:: Farrow coefficients
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Term
     - p_(-1)
     - p0
     - p1
     - p2
   * - K1
     - -2
     - -3
     - 6
     - -1
   * - K2
     - 3
     - -6
     - 3
     - 0
   * - K3
     - -1
     - 3
     - -3
     - 1

::

    w2 = K2 + ((K3 * m + 128) >>> 8)
    w1 = K1 + ((w2 * m + 128) >>> 8)
    w0 = (w1 * m + 128) >>> 8
    x  = sat16(p0 + ((w0 * 10923 + 32768) >>> 16))

The code m = 0 gives x = a[n - D] exactly. Over all inputs, the magnitudes of K and w stay
below 2^19, each product with m below 2^27, and the product w0 * 10923 below 2^32, which
needs a 33-bit signed multiplier output.


Estimate and subtraction
------------------------

Every estimate uses TAPS regressor values that are all interpolated at the delay in force
for that sample::

    y[n] = sum over j = 0 .. TAPS-1 of  h_j(n) * x_(D(n),m(n))[n-j]

The product is a complex multiply without conjugate, and x at an index below 0 is 0. Per
part::

    acc.re = sum (h.re * x.re - h.im * x.im)       exact, 38 bits
    acc.im = sum (h.re * x.im + h.im * x.re)
    y      = (acc + 8192) >>> 14
    cor[n] = sat16(d[n] - y)

The regressor value x[n - j] is taken at the delay of sample n, not of sample n - j. At a
delay change the shadow line, computed in the last TAPS - 1 slots of the old block at the
new delay, replaces the line at the boundary.


Covariance and blocks
---------------------

U is the branch's BLOCK_UPDATES, latched from ``cfg_updates`` when run rises. Block b
covers samples 16 U b to 16 U (b + 1) - 1, and block numbering starts again at 0 with
sample 0 after every start. Update samples are those with n mod 16 = 0. For an update
sample n with regressor u_j = x_(D(n),m(n))[n - j]::

    sh(v)   = (v + 256) >>> 9
    R[j][k] += sh(Re(conj(u_j) u_k)), sh(Im(conj(u_j) u_k))      0 <= j <= k < TAPS
    p[j]    += sh(Re(conj(u_j) d[n])), sh(Im(conj(u_j) d[n]))
    Re(conj(a) b) = a.re b.re + a.im b.im
    Im(conj(a) b) = a.re b.im - a.im b.re

The first update of a block writes the shifted product alone, without reading the word,
so no bank word is read before it is written and no sum of an older block leaks into a new
one. This also keeps unknown values out of a netlist simulation after power-up.

The overflow bound follows from the sample range. A product part is at most
2 x 32768 x 32768 = 2^31 in magnitude (reached by the diagonal R[j][j] at full scale), so
after the shift each term is at most 2^22. A block has at most 256 updates, so a sum is at
most 256 x 2^22 = 2^30, which fits a signed 32-bit part with a factor of 2 to spare. A
shift of 8 would allow 2^31, one more than the largest positive value, so 9 is the least
shift that keeps 256 updates exact. The reference model applies the same shift and
rounding.

.. list-table:: Bank layout (256 words of 64 bits)
   :header-rows: 1
   :widths: 40 60

   * - Address
     - Word
   * - j, for 0 <= j < TAPS
     - p[j]
   * - TAPS + idx(j, k), for 0 <= j <= k < TAPS
     - R[j][k], with idx(j, k) = j TAPS - j (j - 1) / 2 + (k - j)
   * - TAPS (TAPS + 3) / 2 and above
     - Unused, never read

A block uses TAPS (TAPS + 1) / 2 + TAPS words, 44 at 8 taps and 104 at 13, so one bank
holds a block at every accepted size. The closed bank stays unchanged until the next
``sol_block`` of the branch.


Solver
------

The solver runs leading dichotomous coordinate descent from a cold start on the closed
block of one branch at a time. It serves branches in the order of their ``sol_block``
pulses, and the lowest branch first when two arrive in the same cycle. R below the
diagonal is the conjugate of the stored upper triangle::

    a = 14;  h_j = 0;  r_j = p_j << 14                 for every j
    R_ij = R[i][j] if i <= j else conj(R[j][i])
    repeat at most 64 times:
        (j, part) = the largest |r_j.part| over j and part
                    (ties to the lowest j, re before im)
        c = |r_j.part|
        while 2 c <= (R[j][j].re << a):
            a = a - 1
            if a < 0: finish
        s = +1 if r_j.part > 0 else -1
        if part is re:  h_j.re += s << a;  r_i -= s (R_ij << a)                for every i
        if part is im:  h_j.im += s << a;  r_i.re += s (R_ij.im << a);
                                           r_i.im -= s (R_ij.re << a)          for every i
    taps = sat16(h) per part

A solve ends when a falls below 0 or after 64 iterations. Because a only falls, a solve
has at most 15 amplitude steps. The solution h needs at most 64 x 2^14 = 2^20 and fits its
24 bits.

The cycle budget follows from the commit deadline. Taps for block k + 2 must reach the
branch before the last 16 samples of block k + 1 begin, so that the shadow line can be
computed in the last TAPS - 1 slots. The shortest block is 32 updates of 16 slots, 7,680
cycles, and the deadline leaves 7,680 - 16 x 15 = 7,440 cycles after the close of block k.
In the worst case all four branches close together, and the last one served finishes after
4 x 1,800 = 7,200 cycles. The remaining 240 cycles cover the close of the block after its
last sample, the registers on both sides of the partition boundary and the write-back. A
branch can never be queued twice, because its next block closes no earlier than 7,680
cycles after the last one. The plan's 1,900 cycles per branch (7,600 in all) would miss
this deadline.

The pipelined solver needs at most 68 TAPS + 939 cycles from the ``sol_block`` pulse at the
branch port to ``tap_commit`` at the branch port. Each of the 64 iterations reads one
column of TAPS words over the branch's bank port, with a round trip of 8 cycles through the
port registers on both sides of the partition edge, one stage that shifts the word by the
amplitude, one that swaps and inverts it, and the maximum search and amplitude test of the
next iteration. The first pass reads the diagonal and p, and the tracker, the tap shift
and the write-back follow the last iteration.

.. list-table:: Worst-case solve against SOLVER_BUDGET
   :header-rows: 1
   :widths: 40 20 20 20

   * - TAPS
     - 8
     - 12
     - 13
   * - Worst case, 68 TAPS + 939 cycles
     - 1,483
     - 1,755
     - 1,823
   * - Against 1,800
     - met
     - met
     - 23 cycles over

A solve of 64 iterations measured 1,461 cycles at 8 taps and 1,737 at 12 in a directed
simulation of the top with a behavioural branch. TAPS is 8, so the budget holds with 317
cycles to spare. A build at 13 taps would first have to recover 23 cycles per solve.


Delay tracking and tap shift
----------------------------

When the solve of block k of branch b completes, during block k + 1, the tracker compares
two delays. (Dc, mc) is the delay at which block k was collected, which the branch reports
on ``sol_delay`` and ``sol_mu``. (Dn, mn) is the delay in force for block k + 1, the last
one loaded into the branch. With t the solved taps::

    E_first = |t_0|^2 + |t_1|^2
    E_last  = |t_(TAPS-2)|^2 + |t_(TAPS-1)|^2
    total   = Dn * 256 + mn
    if track_en and step > 0 and (Dc, mc) == (Dn, mn):
        if   E_last  > 2 E_first and E_last  >= 2^20:  total = total + step
        elif E_first > 2 E_last  and E_first >= 2^20:  total = total - step
        total = clamp(total, 5 * 256, 500 * 256)
    (D2, m2) = (total >> 8, total & 255)                    delay for block k + 2

The edge taps are taps 0 and 1 and taps 6 and 7 at 8 taps. The step is CONFIG.track_step
in units of 1/256 sample, and a step of 0 disables tracking.
The tracker takes no decision from a block collected at another delay than the one in
force, so it never acts twice on one leak position.

The taps that go live with (D2, m2) are the solved taps moved by the change of delay
rounded to whole samples. After a step that is not a whole sample they are therefore off
from the leakage by the rest of the step, up to half a sample. How deeply a leak is
cancelled in that case, or when it lies between two taps, is not specified. A leak at lag
D + j moves to tap j - s when the delay grows by s samples. The shift s is the change of
the total delay between collection and going live, in 1/256 sample, rounded to the nearest
whole sample::

    delta = (D2 * 256 + m2) - (Dc * 256 + mc)
    s     = (delta + 128) >>> 8
    h'_i  = t_(i+s)  if 0 <= i + s < TAPS,  else 0

A step that crosses an integer by a fraction (mu 240 to 16, for example) therefore does not
shift the taps, and a step of nearly one sample within one integer (mu 0 to 255) shifts
them by one tap.

The shift is taken against the delay the block was collected at, not the delay in force
when the taps were solved. Taps solved from a block collected just before a step are
therefore shifted by that step, even when the tracker makes no new decision. The taps h'
and the delay (D2, m2) go live together at the first sample of block k + 2. Blocks 0 and 1
after a start use the restored taps and delay.

``tap_store`` keeps, per branch, a committed set (taps and delay in force, restored on a
wake and read through the ring) and a pending set (written by the solver). The pending set
is written as a whole in the cycle the solver issues ``tap_commit``. It becomes the
committed set at the branch's next block close, which is the boundary at which it goes
live, and ``BLOCKS_b`` then counts one. A close during the drain after a stop request
commits it too. A pending set that has not been committed when the branch reaches STOPPED
is discarded. After a stop request the solver writes nothing more for the branch, neither
to its ports nor to the pending set.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 12 14 10 20

   * - Clock (SDC name = port)
     - Level
     - func
     - shift
     - Insertion
     - Skew
     - Source
   * - clk_dsp
     - both
     - 8.68 ns
     - 40 ns
     - 5.1 ns
     - 0.7 ns
     - Chip clock generator, one root gate per branch
   * - clk_aux0 to clk_aux3
     - top
     - 32.55 ns
     - 40 ns
     - 4.6 ns
     - 0.5 ns
     - Aux receiver b, asynchronous, stops with its receiver
   * - clk_aux
     - tnc_branch
     - 32.55 ns
     - 40 ns
     - 4.6 ns
     - 0.5 ns
     - The branch's own aux clock
   * - clk_ring
     - top
     - 40 ns
     - 40 ns
     -
     -
     - Control processor, asynchronous

Insertion and skew are targets across both levels together, from the top's clock pin to
every leaf, and each level closes the share of them given in section Budgets between the
levels. Uncertainty is 260 ps for setup and 50 ps for hold in every mode.

Two modes are timed. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``
(full scan at 25 MHz), case analysis sets both to 1. Every domain then shifts on its own
clock pin and no chain mixes domains, so no lockup latch is needed. The root gates open on
their test enable, every reset synchronizer passes ``rst_n`` through, and every
asynchronous reset comes from the ``rst_n`` pin alone.

The clock domains meet at four kinds of crossing, all through ``sync_2ff``: the Gray
pointers of ``aux_fifo``, the request and acknowledge of ``ring_node``, the release of each
domain's reset as seen by another domain (``ready``, the ring node's view of the top dsp
domain), and the overflow pulse from the aux side of the FIFO.


Budgets between the levels
--------------------------

The clk_dsp skew and insertion and the functional bound on ``rst_n`` are targets across
both levels together, and the one partition is placed four times. Each level closes its own
share of them, counted at the partition's ports: the partition from its clk_dsp and
``rst_n`` ports to its registers, and the top from its pins to those ports and to its own
registers. The flat timing of both levels (``make clock-skew`` and ``make flat-timing``)
measures every share in func, and the whole in both modes, and fails when either is
exceeded.

.. list-table:: Shares at the slow corner
   :header-rows: 1
   :widths: 18 30 34 18

   * - Figure
     - tnc_branch
     - plumet_tnc
     - Whole
   * - clk_dsp skew
     - 0.25 ns among the partition's registers
     - 0.45 ns, the window that holds the top's own registers and the mean arrival of each
       partition's registers
     - 0.7 ns
   * - clk_dsp insertion
     - 2.0 ns from the clk_dsp port to the partition's latest register
     - 3.1 ns from the clk_dsp pin to each partition's clk_dsp port
     - 5.1 ns
   * - ``rst_n`` in func
     - 2.2 ns from the ``rst_n`` port to the reset pins of the partition's synchronizers
     - 6.0 ns from the ``rst_n`` pin to each partition's ``rst_n`` port, through the AND gate
       with the restart hold
     - 8.68 ns, less the recovery time
   * - ``rst_n`` in shift
     - 10 ns to 26 ns after the shift clocks' edge at the port
     - None. The partition's window leaves 6.0 ns from the pin to each partition's port.
     - 40 ns, timed whole from the pin to every flop (Plumet-TNC reset scheme, section
       Reset in shift mode)

Each partition register arrives within the partition's skew of that partition's mean
arrival, and the top keeps every mean and its own registers inside its window, so the flat
skew is at most 0.25 + 0.45 = 0.7 ns. The window also holds the spread of the clock's
arrival at the four partitions (0.161 ns at slow) and any difference between the copies. The
partition takes the smaller part because its tree spans 974 x 1,338 um and 2,814 registers,
while the top's spans the 4 mm strip and balances its own 5,869 registers against four
partitions. An even split, or 0.45 ns to the partition, would leave the top less than its own
registers' spread. The functional ``rst_n`` shares leave 8.68 - 6.0 - 2.2 = 0.48 ns for the
synchronizers' recovery time. Branch 3's ``rst_n`` port is the farthest from the ``rst_n``
pin, 3,255 um away.

The shares of ``rst_n`` are in the constraints of both levels. In func the partition bounds
its ``rst_n`` port by 8.68 - 6.0 = 2.68 ns, which holds its 2.2 ns and the recovery time, and
the top bounds the path from the pin to the partitions' ``rst_n`` ports by 6.0 ns. In shift
only the partition's window is a constraint. The top's 6.0 ns is neither constrained nor
measured on its own, and the flat timing times the whole path from the pin to every flop.
The skew and insertion shares are targets for each level's clock tree.

The figures below are from the flat timing of the build at a13e220, both levels after their
ECO with each level's extracted parasitics (``make flat-timing clock-skew`` in its make
signoff, run record "Top clock shares: leaf moves with every clock buffer loaded"). Where
the four partitions differ, the worst is given.

.. list-table:: Shares as measured
   :header-rows: 1
   :widths: 40 16 22 22

   * - Share
     - Limit
     - Slow
     - Fast
   * - Partition's clk_dsp skew
     - 0.25 ns
     - 0.218 ns
     - 0.101 ns
   * - Top's window
     - 0.45 ns
     - 0.306 ns
     - 0.228 ns
   * - Partition's clk_dsp insertion
     - 2.0 ns
     - 1.369 ns
     - 0.633 ns
   * - Top's clk_dsp insertion to a partition
     - 3.1 ns
     - 2.780 ns (branch 1)
     - 1.201 ns (branch 1)
   * - Partition's ``rst_n`` path in func
     - 2.2 ns
     - 0.991 ns (branch 3)
     - 0.371 ns (branch 3)
   * - Top's ``rst_n`` path in func
     - 6.0 ns
     - 2.623 ns (branch 3)
     - 1.091 ns (branch 3)
   * - Flat clk_dsp skew and insertion
     - 0.7 ns, 5.1 ns
     - 0.342 ns, 4.179 ns
     - 0.266 ns, 1.831 ns

Every share is met at both corners.


Stop, drain and restart
-----------------------

The radio stops a branch when it mutes it or when its aux receiver powers down, and it does
so by clearing the branch's bit in the RUN register. ``clk_rst_ctrl`` runs the sequence
below for each branch, driven by the level of that bit.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 8 42

   * - State
     - Root gate
     - Branch reset
     - run
     - Leaves when
   * - STOPPED
     - closed
     - held
     - low
     - RUN bit b is 1. The state is entered after reset.
   * - WAKE
     - open
     - held 31 cycles, then released
     - low
     - the restore is done (to RUNNING), or RUN bit b is 0 before ready has risen (to
       STOPPED)
   * - RUNNING
     - open
     - released
     - high
     - RUN bit b is 0
   * - DRAIN
     - open
     - released
     - low
     - the branch reports stopped and the solver has released the branch

A stop runs as follows.

1. ``clk_rst_ctrl`` lowers ``run``. In the same cycle the solver and the tracker drop the
   branch. A queued solve of it is removed and a running one is abandoned, and nothing
   more is written for it to its tap port, its delay port or the pending set. This is why
   a stop request wins over a solver write-back (Plumet-TNC design review, DR-2).
2. The branch completes the samples already accepted (their cor is presented), finishes
   the active bank access and raises ``stopped``, within 256 cycles of run falling at its
   port. A block whose last sample was accepted still closes and pulses ``sol_block``
   during the drain. The top does not solve it, but its pending set becomes committed.
3. When the branch is stopped and the solver has released it, ``clk_rst_ctrl`` asserts the
   branch reset, closes the root gate, discards any pending set and reports STOPPED in
   STATE. The radio may then stop clk_aux of that branch.

A wake runs as follows.

1. ``clk_rst_ctrl`` opens the root gate and holds the branch reset for 31 clk_dsp cycles
   (269 ns). That is at least 8 cycles of clk_dsp and, at any phase, at least 8 cycles of a
   running clk_aux (8 x 32.55 = 260 ns).
2. It releases the reset and waits for ``ready``. The branch raises ready once both
   domains are released and the aux release has been seen in the dsp domain, and each
   domain's logic has seen at least 8 edges of its own clock under its own reset. The aux
   domain's synchronizer has 8 stages, so its release comes no earlier than the eighth
   clk_aux edge after the hold ends. With clk_aux stopped or started late, ready therefore
   waits for the aux clock, and fewer than 8 edges never make the branch ready
   (Plumet-TNC design review, DR-7).
3. It writes the committed taps (TAPS writes on the tap port), loads the committed delay,
   sets ``cfg_updates`` from CONFIG and issues ``tap_commit``. With run low the commit
   takes effect at once.
4. It raises ``run`` and reports RUNNING. The first sample of each stream is then index 0,
   and the radio starts both streams of the branch on the same sample instant, so the
   restored delay stays valid (Plumet-TNC design review, DR-6).

A wake is taken only from STOPPED. A stop request (RUN bit b cleared) during the 31-cycle
hold, or while the wake waits for ready, aborts the wake. The root gate closes, the branch
reset stays held and the state returns to STOPPED. Nothing has been restored and
``tap_store`` is unchanged, so a branch whose clk_aux has halted can still be stopped
(Plumet-TNC design review, R-14). A stop request during the restore takes effect when the
wake ends, and a RUN bit set during a stop takes effect in STOPPED. The solver never
writes a tap port of a branch during its restore, because that branch has no closed block
before it runs.

A stop request can land in any cycle of a running stream, in the middle of a slot or a
block, during a solver read of the branch or in the slot that closes a block. The branch
accepts the first samples of the stream up to the cycle at which run falls at its port,
presents the cor of each of them and drops the rest (Plumet-TNC interface, section Stop and
wake at the top ports). The reference model takes the accepted samples as the stream. A
wake presents no cor until the branch runs, and the first samples after it are index 0.

The restored state is the taps and delay that the branch would have used for the sample
after its last accepted one. The pending set becomes committed only at a close, including
a close during the drain, and is discarded otherwise, so the committed set equals that
state. At power-up the committed taps are 0 and the committed delay is the reset value of
DELAY_b (5, mu 0). A restarted branch is solved again from its first full block, and it
matches the model from its first sample because reads before index 0 return 0. The
requirement of exactness within the integer delay plus 32 samples is therefore met with
the whole margin.


Resets by domain
----------------

``rst_n`` asserts every domain asynchronously, and each domain releases through its own
``reset_sync``. The mechanism and its timing targets are in the Plumet-TNC reset scheme.
At the ports the rule is that no port accepts a transfer while the logic behind it is in
reset. Every port accepts a transfer from the first clock cycle after that logic's reset
has been released. The table gives what happens when one domain is in reset while the
others run. The values that outputs hold in reset are listed in the Plumet-TNC interface.

.. list-table::
   :header-rows: 1
   :widths: 17 28 55

   * - Domain in reset
     - When it is in reset alone
     - Effect
   * - Top clk_dsp
     - Its release follows the ring domain's, for example while clk_dsp has not yet started
     - Ring frames for the node pass unchanged with done clear. Every root gate is closed
       and every branch is held in reset, because the gate enables and restart holds are
       in this domain. rx samples are ignored and no cor_valid is presented.
   * - Top clk_ring
     - clk_ring is stopped when rst_n releases, or starts late
     - ring_out and ring_out_frame are 0 and ring_in is ignored. No register access takes
       place, and the dsp domain and the branches run on with the registers as they stand.
   * - Branch clk_dsp
     - The restart hold while the top and the other branches run (the branch's aux domain
       is then in reset too, because it always releases later)
     - rx samples and every input from the top are ignored, no cor_valid is presented and
       the branch outputs hold their reset values. The top keeps the branch in STOPPED or
       WAKE, STATE shows ready low, and the other branches are not affected.
   * - Branch clk_aux
     - From the release of the branch's dsp domain to the release of the aux domain,
       which lasts while clk_aux is stopped
     - aux_valid is ignored and the FIFO reads as empty on the dsp side. ready stays low,
       so the top writes nothing and run stays low.

The top's four clk_aux port registers hold no state beyond one sample and have no reset.
The branch's aux domain takes their output only after its own release, by which time at
least two clk_aux edges have refreshed them.


Floorplan
---------

The die is a 2.5:1 rectangle with the north edge up. A top strip runs along the north edge
and the four partitions stand below it in a row, all in R0, branch 0 at the west, with
plain channels of 18.24 um between them. The channels and the side margins are closed to
the top's signals, so the top routes only in the strip. Each branch's root gate, with its
enable flop and restart-hold flop beside it, is fixed in the strip straight above that
partition's clk_dsp pin, and the top's dsp reset synchronizer is fixed at the strip's
centre. The placer places the rest of the strip. ``ring_node`` and ``tnc_regs`` stand at the
west end near clk_dsp and the ring pins, the tap store over branches 0 and 1, the tracker
over branch 2 and the solver over branches 2 and 3 (section Sizes and margins). The aux
buses and clocks drop straight through the strip into each branch's north edge. The main
sample ports leave each partition's south edge straight to the die's south pins, because
the main path has the tightest budgets.

Inside the partition, the two 256 x 64 banks (784 x 119 um each) stand along the north
and south edges, the upper bank in R0 and the lower one in MX, so that each bank's pin row
faces the logic between them. The plan stacked them with both pin rows facing one channel
between the banks. Metal5 runs horizontally and Metal1 to Metal4 are blocked over the SRAMs,
so nothing crosses a bank from north to south, and every net from that channel to the logic
had to leave it at one end. At 40 um the channel overflowed global routing by 2,862 and at
100 um by 102, and with both ends open a short global route of 10 congestion iterations
still left 794 (run record "tnc_branch clock tree and global route"). With the banks at the
edges the overflow is 0. The banks and the 512 x 32 alignment buffer (417 x 191 um, R0,
pins facing south) stand flush with the east edge, so that no sliver of cells lies beside
them, and the buffer stands midway between the banks. The west gap beside the banks is
189.12 um wide and carries the aux, solver, tap and control wires from the north edge down to
the logic. The main sample pins stand on the south edge west of the lower bank. The dsp
reset synchronizer stands at the centre of the partition.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 18 20 62

   * - Level
     - Edge
     - Pins
   * - plumet_tnc
     - West
     - clk_dsp, clk_ring, rst_n, ring_in, ring_in_frame, ring_out, ring_out_frame,
       test_mode, scan_en, scan_in[13:0], scan_out[13:0] (51 pins)
   * -
     - North, above branch b
     - clk_aux<b>, aux<b>_data, aux<b>_valid (34 pins per branch)
   * -
     - South, under branch b
     - rx<b>_data, rx<b>_valid, cor<b>_data, cor<b>_valid (66 pins per branch)
   * - tnc_branch
     - North, within the west gap
     - Every port except the main sample ports (196 pins)
   * -
     - South, west of the lower bank
     - rx_data, rx_valid, cor_data, cor_valid (66 pins)

Partitions route signals on Metal1 to Metal5. Their core grid joins the Metal1 rails to
TopMetal1 straps, which carry the supply pins. Metal5 straps run only over the SRAMs,
where they cross the macros' Metal4 supply pins, because Metal5 straps over the core
block the via stacks from the Metal1 rails (PDN-0179). The top routes signals
up to Metal5 and adds TopMetal2 straps for its grid, joined to the partitions' TopMetal1
pins.


Sizes and margins
-----------------

The sizes below are those of the present build at TAPS = 8, from the floorplan and
placement stages of both levels. Utilization is cell area after scan insertion plus SRAM
area over the core area. The floorplan counts the scan area before the chains are
inserted, as the difference between each flop and its scan twin, so the cell areas at the
floorplan already hold it.

.. list-table:: Partition size
   :header-rows: 1
   :widths: 36 44 20

   * - Item
     - Source or derivation
     - Value
   * - SRAM
     - Two 256 x 64 and one 512 x 32 macro, LEF outlines
     - 266,081 um2
   * - Cells after scan
     - Synthesized netlist, of which 45,404 um2 of scan on 3,128 flops
     - 463,387 um2
   * - Core at 56%
     - (463,387 + 266,081) / 0.56 = 1,302,621 um2, rounded to sites and rows
     - 973.92 x 1,338.12 um
   * - Outline
     - Core and margins of 4.80 um (east and west) and 7.56 um (two rows, north and south)
     - 983.52 x 1,353.24 um
   * - West gap
     - Core edge to the banks' west edge at 193.92 um, of which 10 um is the banks' halo
     - 189.12 um
   * - Utilization at placement
     - Place stage's design area, 758,056 um2 over the core
     - 58.2%

The width of the partition is the one at which four partitions, three channels and the
margins make a die of 2.5:1 with the strip above them. The partition's floorplan takes the
strip, its halo and the die's margins as STRIP_HEIGHT = 242 um, so it needs the top's cell
area before it can be sized.

.. list-table:: Die size
   :header-rows: 1
   :widths: 36 44 20

   * - Item
     - Source or derivation
     - Value
   * - Top cells after scan
     - Synthesized netlist, of which 89,936 um2 of scan on 6,196 flops
     - 507,419 um2
   * - Die width
     - 4 x 983.52 + 3 x 18.24 + 2 x 4.80 um
     - 3,998.40 um
   * - Die height
     - 3,998.40 / 2.5, rounded down to whole rows of the core
     - 1,598.94 um
   * - Strip
     - Core height 1,583.82 um less the partitions and their 6 um halo rounded up to rows
       (1,360.80 um)
     - 223.02 um
   * - Strip utilization at the floorplan
     - 507,419 um2 over 3,988.80 x 223.02 um (889,582 um2)
     - 57.0%
   * - Strip utilization at placement
     - 540,209 um2 of placed cells over the same area
     - 60.7%
   * - Die area
     - 3,998.40 x 1,598.94 um, against the goal of at most 6,400,000 um2
     - 6,393,202 um2
   * - Whole die
     - 4 x (463,387 + 266,081) + 507,419 um2 over the die
     - 53.6%

The strip is allowed up to 58% at the floorplan, above the 56% starting utilization,
because the die's height is rounded down to whole rows and the die-area goal leaves no row
to spare. The rest of the die is channels, halos and margins.

The branch's 196 north pins lie in the west gap between 52.32 and 145.92 um from the
partition's west edge, one track apart, 98 on Metal2 and 98 on Metal4. The gap holds 394
tracks of each vertical layer at the 0.48 um pitch, so the pins take 196 of the 788 tracks
of Metal2 and Metal4, about 25%. The 66 south pins stand between 31.20 and 156.00 um, west
of the lower bank.

.. list-table:: Placement of the strip's units (top, placement stage)
   :header-rows: 1
   :widths: 30 20 50

   * - Unit
     - Cells
     - Centroid east of the die's west edge, and the span of 90% of its cells
   * - ``ring_node``
     - 626
     - 214 um, 26 to 665 um
   * - ``tnc_regs``
     - 582
     - 817 um, 231 to 1,192 um
   * - ``tap_store``
     - 4,500
     - 1,173 um, 394 to 1,823 um
   * - ``clk_rst_ctrl``
     - 693
     - 1,087 um, 165 to 2,146 um
   * - ``delay_tracker``
     - 2,115
     - 2,429 um, 1,875 to 2,853 um
   * - ``dcd_solver``
     - 7,672
     - 3,053 um, 2,169 to 3,907 um

Port budgets at the top follow from the requirements' external delays and the 260 ps
setup uncertainty. They count from the mean clock arrival at the port registers, which
both levels' SDC set with ``at_mean_arrival``.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 30 18 22 30

   * - Ports
     - Clock, period
     - External delay
     - Left inside the block
   * - rx<b>_data, rx<b>_valid
     - clk_dsp, 8.68 ns
     - input 3.9 ns
     - 8.68 - 3.9 - 0.26 = 4.52 ns
   * - cor<b>_data, cor<b>_valid
     - clk_dsp, 8.68 ns
     - output 4.3 ns
     - 8.68 - 4.3 - 0.26 = 4.12 ns
   * - aux<b>_data, aux<b>_valid
     - clk_aux<b>, 32.55 ns
     - input 13 ns
     - 19.29 ns
   * - ring_in, ring_in_frame, ring_out, ring_out_frame
     - clk_ring, 40 ns
     - input and output 14 ns
     - 25.74 ns

Every branch port that crosses to the top is registered on both sides. The hop has
8.68 - 0.26 = 8.42 ns, which the partition's budget splits as 5.2 ns outside and 3.22 ns
inside. The plan bounded the hop at about 1.5 mm (Plumet-TNC architecture plan, section
Ports), and the placed design does not keep to it. A hop is measured as the distance from
the top's port register to the partition's pin plus the distance from the pin to the
partition's register, both in Manhattan distance between cell centres, with the partition
at its origin in the top. The table gives the longest hop of each partition on clk_dsp. The
top's registers of branch 0's bank port stand near the solver, about 2.7 mm east of branch
0's pins, and the partition's own registers stand up to 0.81 mm from their pins
(``sol_rd_data``, at the banks). Whether the hops close is judged by the setup checks of
the top and of the flat timing of this build. The south ports keep the chip's budgets,
because rx and cor pass the top without a register.

.. list-table:: Longest register hop across the partition edge (clk_dsp)
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Branch
     - Port
     - Top register to pin
     - Pin to partition register
     - Hop
   * - 0
     - ``sol_rd_addr[3]``
     - 2,707 um
     - 593 um
     - 3,300 um
   * - 1
     - ``sol_rd_addr[3]``
     - 1,706 um
     - 593 um
     - 2,299 um
   * - 2
     - ``sts_overflow``
     - 1,065 um
     - 739 um
     - 1,804 um
   * - 3
     - ``sts_overflow``
     - 2,168 um
     - 739 um
     - 2,907 um

The top's port registers of each partition are fed by the solver, the tap store and the
tracker, or feed them. The longest distance from a register of ``dcd_solver`` to a port
register of branch 0 that it reaches through logic alone is 2,920 um (``read_data_port[9]``
to ``shifted_imag[19]`` on the bank's read data), 2,005 um for branch 1, 1,331 um for branch 2
and 1,847 um for branch 3. The aux hops on clk_aux are at most 1,052 um.

.. list-table:: Partition port budgets (tnc_branch SDC)
   :header-rows: 1
   :widths: 42 16 20 22

   * - Ports
     - Clock
     - External delay
     - Left inside
   * - rx_data, rx_valid
     - clk_dsp
     - input 3.9 ns
     - 4.52 ns
   * - cor_data, cor_valid
     - clk_dsp
     - output 4.3 ns
     - 4.12 ns
   * - run, cfg_updates, sol_rd_en, sol_rd_addr, tap_we, tap_index, tap_data,
       tap_commit, dly_int, dly_mu, dly_load
     - clk_dsp
     - input 5.2 ns
     - 3.22 ns
   * - stopped, ready, sol_block, sol_delay, sol_mu, sol_rd_data, sts_late,
       sts_overflow
     - clk_dsp
     - output 5.2 ns
     - 3.22 ns
   * - aux_data, aux_valid
     - clk_aux
     - input 5.2 ns
     - 27.09 ns
   * - scan_in[0], scan_out[0]
     - clk_dsp
     - input and output, half the period
     - 4.08 ns in func, 19.74 ns in shift
   * - scan_in[1], scan_out[1]
     - clk_aux
     - input and output, half the period
     - 16.0 ns in func, 19.74 ns in shift

Minimum external delays are 0 at both levels. Each scan port is given half the period of
its chain's clock outside the partition, because it is not registered at the top. In shift
that is 20 ns of the 40 ns period. The top's scan ports also take 20 ns outside the block,
so the partition's 20 ns is no budget that the top keeps. The whole path from the west pins
is timed at the top through the partition's model and again in the flat timing. ``rst_n``
is asynchronous at both levels and is bounded as the Plumet-TNC reset scheme states.
``test_mode`` and ``scan_en`` are held by case analysis in each mode.

The SRAM reads are registered at the macro, so each read path is the macro's access time
with the 5% derate, the 260 ps uncertainty and about 0.45 ns for the register's setup and
the clock offset between the macro and the register (an estimate). This leaves
8.42 - 1.05 x 6.4 - 0.45 = 1.25 ns for the 512 x 32 buffer and
8.42 - 1.05 x 5.2 - 0.45 = 2.51 ns for the 256 x 64 banks. Both figures are estimates until
sign-off times the macros' own views.

The root gate's enable is launched by a flop on a leaf of the top's tree and captured at
the gate, near the root. Against the 5.1 ns insertion the enable has 8.68 - 5.1 = 3.58 ns.
After the 260 ps uncertainty, the 5% derate on the leaf's 5.1 ns (0.26 ns), about 0.4 ns
of clock-to-output and about 0.2 ns of gating setup, about 2.4 ns remain (estimate). The
enable flop drives the gate directly and is placed beside it.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops
add. The top takes 1.0% from its supply pins to the partitions' TopMetal1 pins and its own
cells, and each partition takes 2.0% from its TopMetal1 pins to its cells and SRAM pins.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Target
     - Limit
     - Specified value
   * - Clock cycles per corrected sample of each branch
     - 15 at most
     - 15 (one slot)
   * - Latency, rx_valid to cor_valid
     - 20 cycles at most
     - 8 cycles
   * - Samples after a restart, beyond D, until the branch stays exact
     - 32 at most
     - 0
   * - clk_dsp insertion and skew
     - 5.1 ns, 0.7 ns
     - measured after the clock tree
   * - clk_aux insertion and skew
     - 4.6 ns, 0.5 ns
     - measured after the clock tree
   * - Static IR drop per rail
     - 3%
     - 1.0% top, 2.0% partition
   * - Utilization at placement
     - 56% starting
     - 58.2% partition, 60.7% of the top's strip (placement at TAPS = 8)
