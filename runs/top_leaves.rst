Far clock sinks, port-register drivers and STATE in STOPPED
============================================================

The build at 75f84fb left the top with three misses that a cause could be found for: four
clock pins at 166.34 ps of slew at typ against 150 ps, three port registers that drive up to
318.9 fF at slow against 300 fF, and a mutant survivor that a legal input reaches. This
record gives the cause and the fix of each, a design fault that the new test found, and a
router stall that the rebuild met. The branch was not changed, and its views were written
again bit for bit from the same database (same MD5 of its DEF, LEF and three Liberty views).

Clock leaves
------------

The tree builder fills its leaves to 8 sinks, the fanout limit, and 2,305 clk_dsp registers
left it 7 free places in 289 leaves. It therefore put a few registers far from their leaf
buffer. ``u_tap_store/read_data[23]`` stood 717 um from ``clkbuf_leaf_36_clk_dsp_regs``,
whose other sinks lay within 140 um of it, so the leaf carried 242 fF of wire and its far
pins read 166.34 ps at typ. Its log shows the cluster bound that it reports and did not hold::

    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 50.0 um.
    [INFO CTS-0204] A clustering solution was found from clustering size of 8 and clustering diameter of 100.

The top's clock hook (``flow/plumet_tnc/clock_after.tcl``) now gives each register more than
400 um from its leaf buffer a ``sg13g2_buf_4`` of its own beside it. The new buffer hangs on
the parent of the nearest leaf of the same tree whose parent drives fewer than 8 loads. The
neighbouring leaves were all full, so the register could not simply join one of them. On
the database of 75f84fb the rule moved 13 registers, and on the final RTL's placement it
moved 3.

Port-register drivers
---------------------

The three registers over 300 fF are ``sg13g2_sdfrbpq_1``, whose Q limit is 0.3 pF at slow,
and their extracted nets read 1 to 6% above it where global routing had read them below
it. ``block_delay_port[11]``, for example, drives a scan stitch 308 um west of it and the
delay tracker's mux 740 um east. The ECO has a new repair, ``drivers``, which reads the
capacitance violations on the extracted wires and moves each driver to the next size of its
own cell (``sg13g2_sdfrbpq_2``, 0.6 pF). On the database of 75f84fb it sized the three
registers and left no capacitance violation. The top's list is now ``drivers sizing hold``.

The drain case and STATE in STOPPED
-----------------------------------

The survivor ``u_branch0.u_cov_engine.term_valid`` stuck at 0 in ``busy`` lets a branch
report stopped two cycles early when its run falls while a covariance update drains. The
new ``drain`` case (``model/gen_cases.py``, ``tests/cases/drain``) stops all four branches
121 times, with edge c of the stop request 0 to 120 cycles after an update sample. The
bench holds every STATE poll to the clk_dsp cycle in which cor_data falls, and requires a
stop one cycle later to move that fall by 0 or 1 cycle, since STOPPED follows the later of
run falling and the drain ending. The design keeps the fall 99 cycles after the sample for
every stop up to 88 cycles after it, then one cycle later for each cycle of offset. The
mutant gives 97 cycles for a stop at 86 and 99 at 87, a step of 2, and fails the case::

    branch 0: a stop 87 cycles after the update sample moves the fall of cor0_data from 97 to 99 cycles after it

On the design the case found one STATE read, in the first clk_dsp cycle of STOPPED, that
returned 0x00000FF0, every branch stopped with its ready bit still 1. The branch reset
clears the branch's ready port at once, but STATE showed the top's port register of it,
which falls one edge later. The Plumet-TNC specification, section Resets by domain, has
STATE show ready low while the branch is held in reset. STATE now reads each ready bit as 0
in STOPPED (``rtl/top/tnc_regs.v``), and the top's bench passes every run, the drain case
included. This RTL change after the freeze has the failing run as its reason, and it
touches only the register read.

Router stalls
-------------

The top was built again from synthesis on the new RTL (9096f91), with the branch's views
unchanged, on 11 threads. It did not reach sign-off. Both runs stopped in the detailed
router, each time in a pass after antenna diodes had gone in, with one worker at 100% of one
core while the others waited.

* With ten passes (``DROUTE_END_ITER = 10``) the finish stage's first route ended at 27
  markers after 29 minutes. After 47 diodes went in, the antenna round's router went 1,839,
  207, 175 and 52 markers in its first four passes and then sat at 52 in its fifth for 47
  minutes, and the run was stopped.
* With four passes (``DROUTE_END_ITER = 3``, 128fc10) the finish stage ended in 1,726 s with
  2,862 markers and setup at -0.299 ns. The ECO's router, with up to 20 passes, took them
  from 1,067 to 0 in 12 passes. Its antenna round then put in 4 diodes on 2 nets, and its
  router went 158, 27 and 26 markers before its fourth pass sat at 80% for 7 minutes, and
  the run was stopped, with no time left for a sign-off run after it.

The first ECO run had stopped earlier, in legalization, because the driver step had sized
the hand-placed ``gen_branch[0].hold_released`` and the legalizer leaves FIRM cells where
they stand::

    [WARNING DPL-0005] Overlap check failed (1).
     u_clk_rst_ctrl/gen_branch\[0\].hold_released$_DFFE_PN0P_ (sg13g2_sdfrbpq_2) overlaps tap_data_port\[11\]$_DFF_PN0_ (sg13g2_sdfrbpq_1)
    [ERROR DPL-0033] detailed placement checks failed.

The ECO now legalizes a resized FIRM cell and gives it back its status (e509275).

The build at 75f84fb's RTL had routed the same flow's finish stage without a stall, so the
stall follows the layout and not a setting. Neither stall was reduced to a smaller case, and
no attempt to avoid it (diodes before detailed routing, a bound on the antenna rounds'
passes) was run.

Results
-------

.. list-table:: Top on the new RTL, stage reports (flow's parasitics), against the build at 75f84fb
   :header-rows: 1

   * - Figure
     - 75f84fb
     - 9096f91 RTL, 128fc10 to e509275 flow
   * - registers given a leaf buffer of their own
     - none
     - 3 (13 on 75f84fb's placement)
   * - clock tree, setup at slow after repair, hold at fast
     - +0.322 ns, +0.031 ns
     - +0.419 ns, +0.030 ns
   * - global route, overflow, setup after repair, hold
     - 0, +0.083 ns, +0.032 ns
     - 0, +0.107 ns, +0.033 ns
   * - finish stage, setup at slow, hold at fast
     - -0.022 ns, -0.006 ns (10 passes)
     - -0.299 ns, +0.013 ns (4 passes, 2,862 markers)
   * - ECO, drivers sized, setup after sizing (before routing), hold buffers
     - no driver step, +0.234 ns after routing, 1
     - 5, +0.131 ns, 10
   * - ECO, router markers
     - 0
     - 0 after 12 passes, then stopped in the antenna round
   * - sign-off
     - run record "Tap-store selects and the top's ECO"
     - not reached

The figures of the head's layout therefore stand unmeasured by sign-off. The capacitance
and clock-slew rows stay in the pending list with their figures from 75f84fb, and the
README keeps that build's results. The branch's sign-off passed again on its unchanged
database (SIGNOFF PASS, 27 passed, during the first rebuild). The top's bench passes every
run on the new RTL, and its mutant check is given in the pending list.
