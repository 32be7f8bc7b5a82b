Plumet-TNC reset scheme
=======================

Plumet-TNC has one reset pin, ``rst_n``, active low. It asserts every clock domain
asynchronously, and each domain releases through its own ``reset_sync``, as many edges of
its own clock after the reset at its input rises as the synchronizer has stages. A branch's
reset input is the pin ANDed with that branch's restart hold, so the top can hold one
branch in reset while the rest of the design runs. Every flop that needs a reset has an
asynchronous active-low reset from its domain's synchronizer. The scheme meets the
Plumet-TNC requirements, section 5 (Reset and clock stop) and section 6 (Known risks).


Domains
-------

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Domain
     - Synchronizer
     - Placement and clock
     - Release
   * - Top clk_dsp
     - ``reset_sync`` in ``clk_rst_ctrl``
     - Fixed at the centre of the top strip, clocked as a normal leaf of the top's tree
     - 2 clk_dsp edges after rst_n rises
   * - Top clk_ring
     - ``reset_sync`` in the ring domain of ``ring_node``
     - West end of the strip, leaf of clk_ring
     - 2 clk_ring edges after rst_n rises
   * - Branch clk_dsp
     - ``reset_sync`` in ``branch_ctrl``
     - Centre of the partition, clocked as a normal leaf of the branch's tree
     - 2 clk_dsp edges after the branch's rst_n rises
   * - Branch clk_aux
     - ``reset_sync`` of 8 stages in ``branch_ctrl``
     - Beside ``aux_fifo``, leaf of clk_aux
     - 8 clk_aux edges after the branch's rst_n rises

The top's four clk_aux port registers (one sample of aux<b>_data and aux<b>_valid each)
have no reset. They hold nothing beyond one sample, and the branch's aux domain takes
their output only after its own release, by which time at least two clk_aux edges have
refreshed them.

The branch's domains share one reset input, and the dsp domain always releases first,
because two clk_dsp edges (17.4 ns) come sooner than eight clk_aux edges. Every crossing
between the domains starts from its reset value on both sides, so no transfer is seen
across a crossing until both sides are released.


Reset trees
-----------

Each level's dsp reset reaches thousands of flops, so its tree is built at placement by
location. The loads are split in halves along the longer side until each group has at most
8, the kit's fanout limit, each group gets a buffer at its centre, and the buffers are
grouped the same way level by level until the root drives at most 8. The figures below are
from the place stage's log of each level and from its database.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Synchronizer
     - Tree built at placement
     - Farthest load from the tree's root
   * - tnc_branch
     - Fixed at the partition's centre (491.52 and 510.72 um east, 676.62 um north)
     - 2,812 loads under 352, 44 and 6 buffers, three levels below the root
     - 1,130 um
   * - plumet_tnc
     - Fixed at the strip's centre (1,999.20 and 2,018.40 um east, 1,500.66 um north)
     - 5,867 loads under 734, 92, 12 and 2 buffers, four levels below the root
     - 2,047 um

The synchronizer stands at the centre of its tree and is clocked as a normal leaf of its
level's clock tree. Its release is therefore launched by a clock edge that reaches it at the
same time as it reaches the flops it releases, within the clock skew. Were it clocked near
the root, the release would be launched up to the 5.1 ns insertion before the capturing
edge, and removal at the fast corner would need a reset tree slower than that difference.

The top's tree reaches every flop of the strip, the root-gate enable flops and the
restart-hold flops. The synchronizer stands at the strip's centre and not in the west end
of ``clk_rst_ctrl``, so the tree spans half the strip either way. Each branch's enable and
restart-hold flops are fixed above that branch's clk_dsp pin, 75 to 120 um east of the
partition's west edge, so branch 0's are the farthest from the tree's root, 2,018 um (enable)
and 1,994 um (restart hold), and branch 3's are 1,139 um and 1,163 um away. The placement's
repair then adds one buffer in front of about half the top's loads, so they lie four to
seven buffers below the synchronizer.

The partition's tree does not survive its placement. The partition is placed timing-driven,
and the placer keeps the repair of its timing-driven passes, which removed 2,942 and 5,651
buffers in its two passes, the tree's 402 among them, and buffered the nets again. In the partition's
databases the reset net is therefore driven through 461 buffers of the repair, with the
loads one to nine buffers below the synchronizer. Recovery and removal on that tree are
judged by sign-off as for any other.

The restart hold is a flop in ``clk_rst_ctrl`` beside the branch's root gate, in the top's
clk_dsp domain. Its output and the pin meet in one AND gate, the only logic on the
branch's reset path. The hold flop changes only at the start and the end of a hold, so
the gate passes no glitch.


Timing targets
--------------

Recovery at the slow corner and removal at the fast corner close with slack of at least 0
in both modes, at the 56% starting utilization, for every flop released by a synchronizer
and, in shift mode, for every flop that ``rst_n`` resets.

The recovery path is the synchronizer's clock-to-output and the reset tree. It has
8.68 - 0.26 - 0.7 = 7.72 ns after the setup uncertainty and the clk_dsp skew. With about
0.5 ns of clock-to-output and 0.3 ns of recovery time (estimates), the tree has about
6.9 ns for 1.13 mm in the partition and 2.05 mm in the strip. The slack on this build comes
from its sign-off.

Removal holds when the synchronizer's clock-to-output plus the shortest path through the
tree exceeds the leaf-to-leaf skew at the fast corner, the removal time and the 50 ps hold
uncertainty. Because the synchronizer is a leaf of the same tree, that skew is bounded by
the 0.7 ns target and not by the insertion. The flow's hold repair treats the reset nets
like any other, and sign-off measures both checks after extraction.

In functional mode ``rst_n`` is an asynchronous input at both levels. Its paths keep a
bound of one clk_dsp period, 8.68 ns from the pin or port to every synchronizer's reset
pins, set by ``set_max_delay`` with clock latency ignored and with the hold check removed.
In shift mode it is timed as a clocked input (section Reset in shift mode).


Restart hold and ready
----------------------

A wake opens the branch's root gate and holds the branch's rst_n low for 31 clk_dsp
cycles, 269 ns. That is at least 8 cycles of clk_dsp and, at any phase, at least 8 cycles
of a running clk_aux (8 x 32.55 = 260 ns). The hold then releases.

``ready`` rises when the dsp domain is released, the aux domain is released, and the aux
release has been seen in the dsp domain through ``sync_2ff``. Each domain's logic must have
seen at least 8 edges of its own clock while its own reset was asserted, which an assertion
in the branch counts in each domain. The 31-cycle hold and the synchronizer give the dsp
domain at least 31 + 2 edges. The aux domain's synchronizer has 8 stages, so at least 8
clk_aux edges pass under the aux reset after the hold ends, whatever the aux clock did
during the hold. This covers an aux clock that is stopped or starts late. 1 to 7 edges
leave the aux domain in reset and ready low, so a wake waits for the aux clock. The top
writes nothing to the branch before ready.

A stop asserts the hold and closes the root gate once the branch has drained, so the
branch rests in reset with its clock stopped. Its aux clock may then stop too. A stop
requested during the hold, or while the wake waits for ready, closes the root gate and
keeps the hold asserted at once, so a branch whose aux clock has halted returns to STOPPED
without running.


Test mode
---------

With ``test_mode`` at 1, every ``reset_sync``, the aux domain's eight-stage one included,
passes its input straight through, so every asynchronous reset comes from the ``rst_n`` pin
alone.
The root gates open on their test enable. A branch's reset input is::

    rst_n_branch = rst_n AND (hold_released OR test_mode)

Without the OR term, a 0 shifted through a restart-hold flop on a scan chain would pull a
branch's reset low in the middle of a shift, and the bypass would clear every flop of that
branch (Plumet-TNC design review, DR-4). With it, the branch's reset in test mode follows
the pin whatever the chains hold. No scan chain ends on the first stage of a synchronizer.


Reset in shift mode
-------------------

With ``test_mode`` at 1 every synchronizer passes ``rst_n`` through, so a release of the pin
reaches the reset pin of every flop of both levels directly, 18,576 flops in the flat design.
Recovery and removal are then timed at every flop against its own shift clock, with the
reset trees of both levels in the path.

The tester drives ``rst_n`` in step with the shift clocks, as it drives the scan inputs. It
changes the pin only between 10 ns and 20 ns after the shift clocks' rising edge, counted as
every port budget is, from the mean clock arrival at the registers. The lower limit keeps each
change 10 ns clear of the edge that it is removed against, so removal does not rest on the
shortest path through the reset tree. The upper limit is the scan inputs' half period. The
partition's port sees the pin through the top's strip and the AND gate in ``clk_rst_ctrl``,
which are given 6 ns, so the partition's window ends at 26 ns. The shift constraints of both
levels set these windows as input delays of ``rst_n`` against every shift clock. In shift
mode an ``rst_n`` low pulse lasts at least 8 cycles of every shift clock.

.. list-table:: rst_n in shift mode (40 ns period)
   :header-rows: 1
   :widths: 14 30 18 38

   * - Level
     - Clocks
     - Input delay, min and max
     - Left for the reset tree at recovery
   * - plumet_tnc
     - clk_dsp, clk_ring, clk_aux0 to clk_aux3
     - 10 ns, 20 ns
     - 40 - 20 - 0.26 = 19.74 ns from the pin to every flop of both levels
   * - tnc_branch
     - clk_dsp, clk_aux
     - 10 ns, 26 ns
     - 40 - 26 - 0.26 = 13.74 ns from the port to every flop of the partition

The figures left for the tree also hold the flop's recovery time and its clock's offset from
the mean arrival. Each flop is timed against the input delay of its own clock. The same change
counted from another shift clock is a crossing between the clocks, which keeps a bound of one
shift period (``set_max_delay`` of 40 ns with clock latency ignored) and no hold check. The
functional bound, which the port constraints set for both modes, is lifted in shift before the
input delays are set. At the top's own sign-off the partitions are timed by their models, whose
``rst_n`` ports have setup arcs alone, so removal at the partitions' flops is checked by the
flat timing of both levels.

With the change allowed at the clock edge itself (a minimum of 0 ns), removal at the fast
corner failed by 0.028 ns at four of the top's synchronizer flops near the ``rst_n`` pin in
flat timing (run record "Reset timing in shift mode").

.. list-table:: Recovery at slow and removal at fast, worst slack over every flop
   :header-rows: 1
   :widths: 22 10 17 17 34

   * - Level
     - Mode
     - Recovery (ns)
     - Removal (ns)
     - Run
   * - tnc_branch
     - func
     - +1.436
     - +0.325
     - ``signoff run signoff/tnc_branch.toml``
   * - tnc_branch
     - shift
     - +7.693
     - +10.085
     - same
   * - plumet_tnc
     - func
     - +2.812
     - +0.515
     - ``signoff run signoff/plumet_tnc.toml``
   * - plumet_tnc
     - shift
     - +11.942
     - +10.177
     - same
   * - both, flat
     - func
     - +2.812
     - +0.325
     - ``make flat-timing``, 18,576 recovery and 18,540 removal endpoints
   * - both, flat
     - shift
     - +7.789
     - +10.178
     - ``make flat-timing``, 18,576 endpoints each

The databases are those of release 1.0, the build of both levels at d33bacd, the branch
after its ECO and the top's finish-stage database, with the constraints of this section (run
record "Release 1.0"; the branch's stages repeat the closure rebuild's exactly). The
partition's figures are its own, from its port, and the top's are its own flops with the
partitions timed by their models.


Reset of one domain alone
-------------------------

The effect of each domain's reset at the ports is specified in the Plumet-TNC
specification, section Resets by domain. The table gives what in the scheme produces it.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Domain in reset
     - Held by
     - What keeps the other domains consistent
   * - Top clk_dsp
     - Its synchronizer, while clk_dsp has not given two edges since rst_n rose
     - The ring domain sees the dsp domain's reset through ``sync_2ff`` and passes frames
       unchanged. The root-gate enables and restart holds are in reset, so every branch is
       in reset with its gate closed.
   * - Top clk_ring
     - Its synchronizer, while clk_ring has not given two edges since rst_n rose
     - The ring-to-dsp handshake toggles start at 0 on both sides, so the dsp side sees no
       request until the ring domain sends one. The registers keep their values.
   * - Branch clk_dsp
     - The restart hold, or rst_n (the aux domain is then in reset too)
     - The top writes nothing before ready, and ready is 0 in reset. Every branch output
       holds its reset value, so the top's registers read a stopped, idle branch.
   * - Branch clk_aux
     - Its eight-stage synchronizer, for as long as clk_aux is stopped
     - The FIFO's write pointer stays at 0, so the dsp side reads it as empty. ready stays
       low, so run stays low and no sample is counted.

Every port accepts a transfer from the first cycle after the release of the logic behind
it. A ring frame whose byte 0 arrives in the first clk_ring cycle after the ring domain's
release is forwarded, and performed if the dsp domain is seen released. A tap write in the
first cycle after ready has risen is taken.


Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Property
     - Covered by
   * - Each reset alone in mid-traffic, and an access in the first cycle after it ends
     - Bench run resets (an rst_n pulse under traffic, one with clk_ring held across the
       pulse, and a restart of one branch alone, each followed by an immediate access)
   * - At least 8 edges of each clock under its own reset before ready
     - Assertion in the branch, and bench run restart (clk_aux started late, and 1 to 7
       clk_aux edges that must not make the branch ready)
   * - A stop during a wake that waits for a halted clk_aux
     - Bench run restart
   * - No control output unknown after reset
     - Four-state simulation in Icarus, and gate-level runs from random starts
   * - Scan shift cannot reset a branch (DR-4)
     - Scan shift simulation through every chain, loading 0 and 1 into every
       restart-hold flop
   * - Recovery and removal in both modes
     - Sign-off timing of each level and flat timing of both levels (``make flat-timing``),
       at the slow and fast corners after extraction
   * - Reset crossings
     - Sign-off clock-domain crossing check
