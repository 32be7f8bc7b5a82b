Plumet-TNC interface
====================

This document specifies what is seen at the ports of ``plumet_tnc`` and ``tnc_branch`` and
at the registers, fully enough to verify the design from. The function behind the ports,
the number formats and the stop and restart sequence are in the Plumet-TNC specification.
Every clocked port is sampled or launched on the rising edge of its clock, and cycle
numbers count edges of that clock at the named port. A signal in cycle k is the value at
edge k. An input is sampled at edge k, and an output in cycle k is launched at edge k - 1.


Top ports
---------

.. list-table:: plumet_tnc
   :header-rows: 1
   :widths: 27 6 7 12 10 9 29

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - In reset
     - Function
   * - clk_dsp
     - in
     - 1
     -
     - west
     -
     - 115.2 MHz main clock
   * - clk_ring
     - in
     - 1
     -
     - west
     -
     - 25 MHz ring clock
   * - rst_n
     - in
     - 1
     - async
     - west
     -
     - Reset of every domain, active low
   * - ring_in, ring_in_frame
     - in
     - 8, 1
     - clk_ring
     - west
     - ignored
     - Ring bytes and frame start
   * - ring_out, ring_out_frame
     - out
     - 8, 1
     - clk_ring
     - west
     - 0, 0
     - Ring bytes and frame start, 8 cycles behind ring_in
   * - test_mode, scan_en
     - in
     - 1, 1
     -
     - west
     -
     - 0 in func, 1 in shift
   * - scan_in, scan_out
     - in, out
     - 14, 14
     - shift clocks
     - west
     -
     - Scan chains (section Test ports)
   * - clk_aux0 to clk_aux3
     - in
     - 1 each
     -
     - north
     -
     - 30.72 MHz aux clock of branch b
   * - aux<b>_data, aux<b>_valid
     - in
     - 32, 1
     - clk_aux<b>
     - north
     - ignored
     - Aux samples of branch b
   * - rx<b>_data, rx<b>_valid
     - in
     - 32, 1
     - clk_dsp
     - south
     - ignored
     - Main samples of branch b, straight to the branch
   * - cor<b>_data, cor<b>_valid
     - out
     - 32, 1
     - clk_dsp
     - south
     - 0, 0
     - Corrected samples of branch b, straight from the branch

Ports with a branch index b exist for b = 0 to 3, above or under branch b. The top
registers its side of every branch port except rx, cor, the clocks, the reset and the
scan ports, so rx<b> and cor<b> have exactly the timing of the branch's rx and cor ports,
and aux<b> reaches the branch one clk_aux cycle later than the top pin.


Branch ports
------------

Every branch port except the clocks, ``rst_n``, ``test_mode``, ``scan_en`` and the scan
ports is registered inside the branch. "In reset" is the value while the logic behind the
port is in reset.

.. list-table:: tnc_branch
   :header-rows: 1
   :widths: 26 6 7 9 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Function
   * - clk_dsp
     - in
     - 1
     -
     -
     - Gated clk_dsp from the branch's root gate
   * - clk_aux
     - in
     - 1
     -
     -
     - The branch's aux clock
   * - rst_n
     - in
     - 1
     - async
     -
     - rst_n pin AND (restart hold released OR test_mode), from ``clk_rst_ctrl``
   * - aux_data, aux_valid
     - in
     - 32, 1
     - clk_aux
     - ignored
     - Aux samples
   * - rx_data, rx_valid
     - in
     - 32, 1
     - clk_dsp
     - ignored
     - Main samples
   * - cor_data, cor_valid
     - out
     - 32, 1
     - clk_dsp
     - 0, 0
     - Corrected samples. cor_data holds its value between valids.
   * - run
     - in
     - 1
     - clk_dsp
     - ignored
     - Level. High lets the branch accept samples.
   * - stopped
     - out
     - 1
     - clk_dsp
     - 1
     - run is low and the pipelines and the bank access are idle
   * - ready
     - out
     - 1
     - clk_dsp
     - 0
     - Both domains released and held long enough, seen in the dsp domain
   * - cfg_updates
     - in
     - 2
     - clk_dsp
     - ignored
     - BLOCK_UPDATES code, latched when run rises
   * - sol_block
     - out
     - 1
     - clk_dsp
     - 0
     - One-cycle pulse when a block has closed and its bank may be read
   * - sol_delay, sol_mu
     - out
     - 9, 8
     - clk_dsp
     - 0, 0
     - Delay in force while the closed block was collected
   * - sol_rd_en, sol_rd_addr
     - in
     - 1, 8
     - clk_dsp
     - ignored
     - Read of the closed bank, at most one per cycle
   * - sol_rd_data
     - out
     - 64
     - clk_dsp
     - 0
     - Bank word, 4 cycles after sol_rd_en
   * - tap_we, tap_index, tap_data
     - in
     - 1, 4, 32
     - clk_dsp
     - ignored
     - Write of one shadow tap
   * - tap_commit
     - in
     - 1
     - clk_dsp
     - ignored
     - Make the shadow taps and the pending delay active
   * - dly_int, dly_mu, dly_load
     - in
     - 9, 8, 1
     - clk_dsp
     - ignored
     - Load of the pending delay
   * - sts_late, sts_overflow
     - out
     - 1, 1
     - clk_dsp
     - 0, 0
     - One-cycle status pulses
   * - test_mode, scan_en
     - in
     - 1, 1
     -
     -
     - 0 in func, 1 in shift
   * - scan_in, scan_out
     - in, out
     - 2, 2
     - shift clocks
     -
     - Bit 0 the clk_dsp chain, bit 1 the clk_aux chain


Main stream
-----------

A main sample is one cycle with rx_valid high, and rx_data is sampled in that cycle. The
branch accepts it when run is high at its port in the same cycle. Successive rx_valid
pulses are at least 15 cycles apart. The workload presents one exactly every 15 cycles.
A sample not accepted produces no output and is not counted.

For an accepted sample with rx_valid high in cycle c, cor_valid is high in cycle c + 8 and
cor_data carries cor[n] in that cycle. cor_valid is high for one cycle per accepted sample
and never otherwise. cor_data holds its last value between valids and is 0 after reset.
The latency is the same at the top pins, because the top adds no register on rx or cor.


Aux stream
----------

An aux sample is one clk_aux cycle with aux_valid high at the top pin. The radio sends one
every 4 clk_aux cycles on average (7.68 Msps at 30.72 MHz), and the FIFO accepts at most
one per clk_aux cycle. A sample arriving while the FIFO holds 8 words is dropped and
pulses sts_overflow. While run is low, aux samples that reach the dsp side of the FIFO are
discarded and not counted.

Aux sample i must be presented at its port no earlier than 15 clk_dsp cycles (one slot)
before, and no later than one slot after, rx sample i is presented at its port. This is
the arrival window. The least integer delay follows from its late end.

* Aux sample i reaches the alignment buffer at most 22.3 clk_dsp cycles after it is
  presented. The path is three clk_aux cycles (the top's port register, the branch's input
  register and the FIFO write, 97.7 ns or 11.3 clk_dsp cycles), three clk_dsp cycles for
  the Gray pointer synchronizer and the read, and at most 8 cycles of waiting for a write
  turn at the buffer port.
* 22.3 cycles is less than 1.5 slots, so aux sample i is in the buffer at most 2.5 slots
  after rx sample i is presented.
* x[n] reads aux sample n - D + 1 at the start of the slot of rx sample n - 1, which begins
  at least D - 2 slots after rx sample n - D + 1. The read is safe when D - 2 >= 2.5, so
  the least integer delay is 5.

The largest integer delay follows from the early end. At D = 500 the oldest entry read in
the slot of sample n - 1 is n - 502, and the newest entry written is at most n + 1. These
504 entries fit in the 512 words with 8 to spare.

A read of aux index i returns 0 without a flag when i < 0. It returns 0 and pulses
sts_late when sample i has not yet been written. A sample later than the window sets the
LATE bit of its branch when a read comes before it has been written. A sample earlier than
the window is not detected and the result is then not specified.


Control ports
-------------

``run`` is a level. When it rises, the branch sets both indices and its block counter to
0 and latches ``cfg_updates`` (U = 32 << code). When it falls, the samples already accepted
complete and present their cor, the active bank access finishes and ``stopped`` rises,
within 256 cycles of run falling at the port. A block whose last sample was accepted still
closes and pulses sol_block during this drain. ``stopped`` falls in the cycle after run is
seen high.

``ready`` rises once both domain resets are released, each domain's logic has seen at least
8 edges of its own clock under its own reset, and the aux release has been seen in the dsp
domain. The aux domain releases no earlier than the eighth clk_aux edge after rst_n rises
at the port, so 1 to 7 clk_aux edges never make the branch ready. ready stays high until
the next reset. A branch whose clk_aux is stopped never becomes ready.


Stop and wake at the top ports
------------------------------

A stop request is a ring write to RUN that clears bit b. Let r be the clk_ring edge that
samples byte 5 of that frame, and c the first clk_dsp edge after clk_ring edge r + 1. The
request reaches RUN at clk_dsp edge c + 3, and ``run`` falls at the port of branch b after
edge c + 5. Which rx<b> samples the branch still accepts follows from the edge at which
rx<b>_valid is sampled.

.. list-table:: rx<b> samples around a stop request
   :header-rows: 1
   :widths: 30 70

   * - rx<b>_valid sampled at
     - Outcome
   * - c + 5 or earlier
     - Accepted. Its cor<b> follows 8 cycles later, during the drain if need be.
   * - c + 6
     - Accepted when the ring synchronizer takes one clk_dsp cycle longer, else dropped
   * - c + 7 or later
     - Dropped. No cor<b>_valid follows.

Because rx samples are at least 15 cycles apart, at most one sample of a stream is
undecided. The accepted samples are always the first ones of the stream, so the branch
stops in the state of the sample after its last accepted one, whatever the cycle of the
request within the slot, the block or a solver read.

Aux samples that reach the dsp side of the FIFO while run is high are written into the
alignment buffer, and later ones are discarded. An accepted rx sample n reads aux samples
up to n - D + 1, which the arrival window delivers before the read, so the result does not
depend on when the aux stream stops, as long as it does not stop before the rx stream.

During the drain cor<b>_valid is high once for each accepted sample and never otherwise.
cor<b>_data holds the last corrected sample until the branch is held in reset, which
STATE shows as STOPPED, and is 0 from then on.

From the RUN write that sets bit b until STATE shows the branch running, cor<b>_valid stays
low and cor<b>_data stays 0. rx samples presented in this time are dropped while run is
low. An aux sample presented during the wake can still be in the FIFO when run rises and
would then become aux index 0, so the radio keeps both streams idle until STATE shows the
branch running.


Solver port
-----------

``sol_block`` pulses for one cycle when a block has closed, that is when its last sample
has been accepted and its last update written. In the same cycle ``sol_delay`` and
``sol_mu`` show the delay in force while that block was collected. They hold until the
next sol_block. The closed bank stays unchanged until then.

With sol_rd_en high at the port in cycle c, sol_rd_data carries the word at sol_rd_addr of
the closed bank in cycle c + 4 (input register, SRAM, register at the macro, output
register). Reads may be issued in consecutive cycles. The word layout is given in the
Plumet-TNC specification, section Covariance and blocks. A read of an unused address
returns an unspecified word.


Tap and delay ports
-------------------

With tap_we high in a cycle, tap_data is written to shadow tap tap_index. An index of TAPS
or above is ignored. With dly_load high, dly_int and dly_mu become the pending delay.

``tap_commit`` makes the shadow taps and the pending delay active together. Writes and
loads in the cycle of the commit are included in it. While run is low the commit takes
effect in the next cycle. While run is high it takes effect at the first sample of the next
block, and the shadow set is copied at that boundary, so it includes any write made before
the boundary. Every write, load and commit for a boundary must reach the port before the
last 16 samples of the block begin, because the shadow line is computed at the pending
delay in the last TAPS - 1 slots. An assertion in the branch checks this.


Status ports
------------

``sts_late`` pulses for one cycle for each read of an aux sample that has not arrived.
``sts_overflow`` pulses for one cycle for each aux sample dropped by a full FIFO. The top
sets the branch's bits in STICKY from them.


Test ports
----------

In shift mode ``test_mode`` and ``scan_en`` are 1. Each chain shifts on its own domain's
clock and no chain mixes domains. The RTL ties the scan outputs low, and the scan flow
connects the chains.

.. list-table:: Top scan chains
   :header-rows: 1
   :widths: 30 70

   * - Bits of scan_in, scan_out
     - Chain
   * - 2b
     - Branch b, clk_dsp domain (the branch's bit 0)
   * - 2b + 1
     - Branch b, clk_aux domain (the branch's bit 1)
   * - 8
     - Top, clk_dsp domain
   * - 9
     - Top, clk_ring domain
   * - 10 to 13
     - Top, clk_aux0 to clk_aux3 port registers

With test_mode at 1 the root gates are open, every reset synchronizer passes rst_n through,
and a branch's rst_n equals the pin, so a restart-hold flop on a chain cannot reset a
branch during shift.

test_mode and scan_en stay at 0 for as long as the block is in functional use. After a
scan test, functional use begins with an rst_n pulse applied with both at 0, as at
power-up, because the chains leave every flop holding shifted data and only a reset in
functional mode releases each domain through its synchronizer.

In func mode each scan output shows the last register of its chain and is not specified.
That register can be one without reset, so in a four-state simulation scan_out can be
unknown until the register is first loaded.


Ring
----

The ring carries frames of 6 bytes on consecutive clk_ring cycles. ring_in_frame is high
with byte 0 only, and at least 2 idle cycles separate frames, so frames start at least 8
cycles apart.

.. list-table:: Frame
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - Command. Bit 7 is write (1) or read (0), bit 6 is done, bits 5:0 are the node
       address.
   * - 1
     - Register address
   * - 2 to 5
     - Data, most significant byte first

ring_out and ring_out_frame repeat ring_in and ring_in_frame exactly 8 clk_ring cycles
later, with two exceptions. A frame with node address 1 and done clear is performed when
the top dsp domain is out of reset as seen by the ring domain at byte 0. It then leaves
with done set, and for a read its data bytes carry the register value. A write leaves with
its data unchanged. Otherwise the frame passes unchanged. Outside the six bytes of a
frame, ring_out is 0 whatever ring_in carries. While the ring domain is in reset, ring_out
and ring_out_frame are 0 and ring_in is ignored.

A read returns the register as it stood in one clk_dsp cycle between the arrival of byte 1
and the departure of byte 2. A write takes effect in the dsp domain before the node can
take the next frame, so a read in the next frame returns the written value. A write that
the register ignores still leaves with done set.


Registers
---------

Unused bits read 0 and ignore writes. Addresses not listed read 0 and ignore writes, with
done still set. Writes to read-only registers and fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 13 9 38 28

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ID
     - RO
     - [31:0] 0x544E4301
     - 0x544E4301
   * - 0x01
     - RUN
     - RW
     - [3:0] run request, bit b for branch b
     - 0x00000000
   * - 0x02
     - STATE
     - RO
     - [3:0] running, [7:4] stopped, [11:8] ready
     - 0x000000F0
   * - 0x03
     - STICKY
     - W1C
     - [3:0] late, [7:4] overflow, bit b or 4 + b for branch b
     - 0x00000000
   * - 0x04
     - CONFIG
     - RW
     - [1:0] updates code, [8] track_en, [23:16] track_step
     - 0x00200000 (code 0, off, step 32)
   * - 0x10 + b
     - DELAY_b
     - RW
     - [8:0] integer delay, [23:16] mu code
     - 0x00000005
   * - 0x14 + b
     - BLOCKS_b
     - RO
     - [15:0] committed solves, wraps
     - 0x00000000
   * - 0x40 + 16 b + j
     - TAP_b_j
     - RW
     - [31:16] re, [15:0] im of committed tap j
     - 0x00000000

**RUN.** Bit b requests branch b to run. Setting it starts a wake from STOPPED and clearing
it starts a stop from RUNNING. Clearing it during the restart hold or while the wake waits
for ready aborts the wake, and the branch returns to STOPPED with nothing restored.
Clearing it during the restore, or setting it during a stop, takes effect when that
sequence ends.

**STATE.** Running bit b is 1 in RUNNING, stopped bit b is 1 in STOPPED (root gate closed,
branch in reset), and both are 0 during a wake or a stop. Ready bit b is the branch's ready
port, and reads 0 in STOPPED.

A wake opens the root gate at edge c + 4 and releases the branch reset at edge c + 35,
where c + 3 is the edge at which the RUN write reaches RUN. ready rises at the branch port
at the fourth clk_dsp edge after the ninth clk_aux edge that follows, or one edge of its
clock later for each of the two synchronizers on that path that takes a cycle longer. STATE
shows RUNNING TAPS + 8 cycles after ready rises at the branch port. Branches that wait
together are restored one at a time, lowest branch first, each in TAPS + 6 cycles, and a
ring read of a TAP register while a restore reads the taps delays it by one cycle.

STATE shows STOPPED 2 cycles after stopped rises at the branch port. If the solver is
solving the branch in the cycle after edge c + 3, or starts it in that cycle, it abandons
the solve, and STATE shows STOPPED at edge c + 15 (c + 14 if the solve was issuing its
commit, c + 16 if it started in that cycle), or 2 cycles after stopped rises at the branch
port if that is later.

**STICKY.** A pulse of sts_late or sts_overflow of branch b sets its bit. Writing 1 clears
a bit. A set in the same cycle as a clear wins, so no event is lost.

**CONFIG.** The updates code is taken by each branch when it starts (U = 32 << code, 32 to
256). track_en and track_step apply to every tracker decision made after the write. A
step of 0 disables tracking, the clamp included.

**DELAY_b.** The committed delay of branch b. It changes while the branch runs, whenever a
pending set with a new delay becomes committed. A write is taken only while branch b is in
STOPPED. The integer field is clamped to 5 to 500, and the mu field is stored as written.

**BLOCKS_b.** Counts the pending sets of branch b that became committed. A pending set
becomes committed, and BLOCKS_b and DELAY_b change, at the third clk_dsp edge after the edge
that samples rx<b>_valid of the block's last sample. TAP_b_j changes j + 1 edges later.

**TAP_b_j.** Committed tap j of branch b in the sample format. A write is taken only while
branch b is in STOPPED. For j of TAPS or above the register reads 0 and ignores writes.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - A ring write clearing a STICKY bit and a status pulse setting it, in one cycle
     - Set wins. The bit stays 1.
   * - A stop request and rx samples of the branch in the following cycles
     - The samples sampled up to clk_dsp edge c + 5 are accepted, those from c + 7 on are
       dropped (section Stop and wake at the top ports).
   * - A stop request (RUN bit cleared) and the solver's write-back for that branch
     - Stop wins. Nothing is written to the branch's tap or delay port or to the pending
       set after the request, and a commit due in the same cycle is not issued.
   * - A stop request and a wake in its restart hold or waiting for ready
     - Stop wins. The root gate closes, the branch reset stays held and the branch is
       STOPPED. Nothing was restored and the committed set is unchanged.
   * - A stop request and a wake in its restore
     - The restore completes, the branch reaches RUNNING and the stop then runs.
   * - A restore and a ring write to TAP_b_j or DELAY_b
     - They never meet. Ring tap and delay writes are taken only in STOPPED, and the
       restore runs only in a wake.
   * - A ring write to DELAY_b or TAP_b_j while branch b is not in STOPPED
     - Ignored, with done set.
   * - A ring read of TAP_b_j, DELAY_b or BLOCKS_b in the cycle a pending set becomes
       committed
     - The read returns the value before the change. The taps of a running branch, read
       in TAPS frames, can therefore come from two sets. BLOCKS_b read before and after
       shows whether they do.
   * - A frame for the node and the release of the top dsp domain
     - The frame is either performed (done set) or passed unchanged (done clear), decided
       at byte 0. It is never performed in part. The ring master repeats a frame that
       returns with done clear.
   * - Two ring accesses
     - They never meet. Frames are serial and each is performed before the next arrives.
   * - sol_block of two branches in one cycle
     - The lower branch is solved first.
   * - sol_block while the solver is busy
     - The branch is queued in order of arrival. A branch is never queued twice.
   * - The solver's bank reads and the branch's covariance updates
     - They never meet. The solver reads the closed bank, which stays unchanged until the
       next sol_block, and every solve ends before it.
   * - A stop request and a block closing during the drain
     - sol_block still pulses. The top does not solve the block, and a pending set of the
       branch becomes committed.
   * - tap_we or dly_load in the cycle of tap_commit
     - Included in the commit.
   * - A second tap_commit before the boundary of the first
     - One set goes live at the boundary, holding every write made before it.
   * - Status pulses of several branches in one cycle
     - Each sets its own bit.


Obligations of the radio
------------------------

The design meets this interface only when the radio and the ring master keep to the
following rules.

* After a stop request the radio may go on presenting both streams of the branch until it
  mutes them. It mutes the aux stream no earlier than the rx stream, and both before it
  writes the next wake of the branch. The samples accepted are those of section Stop and
  wake at the top ports, and cor_valid shows them.
* Both sample streams of a branch are idle from the wake request until STATE shows the
  branch running.
* After a wake, both streams of the branch start on the same sample instant at index 0,
  so that the restored delay stays valid.
* Aux sample i arrives within one slot of rx sample i, and the relative latency of the
  receivers keeps the leakage delay at the ports within 5 to 500 samples.
* Successive rx samples are at least 15 clk_dsp cycles apart, and aux samples come at the
  main sample rate on average.
* clk_aux of a branch runs from the wake until STATE shows it running, and stops only
  after STATE shows it stopped. A wake waits for the aux clock, and a stop requested while
  it waits aborts it.
* Frames on the ring follow the frame format, with at least 2 idle cycles between them.
