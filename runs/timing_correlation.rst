Post-route timing against sign-off
==================================

On the same routed database the flow and sign-off disagreed by 0.6 ns of setup. The top's
finish stage read -0.517 ns at slow and sign-off -1.125 ns, and the branch's ECO stage read
+0.458 ns where sign-off read +0.306 ns. The ECO therefore repaired towards figures that
sign-off does not see. The databases compared are those of the top's rebuild 5 built again at
14c64bd and of the branch's ECO built again at 1c7dbfe, each read without change in sessions of
the flow's scripts.

Causes
------

Sign-off extracts once at nominal, with the same rules file and command as the flow, and
writes one SPEF per corner that differs only in its header. The capacitance unit is 1.12 PF
at slow, 1 PF at typical and 0.88 PF at fast, while the resistance unit stays 1 OHM at every
corner ("signoff help timing", corners and parasitics). Coupling capacitance is written and
read in the same way on both sides, so it scales with the rest. The flow read its nominal
SPEF at both corners. This accounts for the whole setup gap at slow on both levels
(0.608 ns on the top, 0.152 ns on the branch) and for the hold gap at fast.

Sign-off also sets the kit's via resistances on the technology before it extracts (Cont
22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm), which the platform's RC script
sets ten times lower. Extracted with either set, the top's SPEF is the same byte for byte
apart from its date, so the via resistances take no share of the gap.

The SDC reads the mean clock arrival at the registers when it sets the port budgets. The flow
read the SDC before the SPEF, so the budgets counted from arrivals on estimated wires, and
the worst setup at fast, on port paths, differed from sign-off's by 28 ps on the branch
(``sol_rd_addr_port[0]``) and by 36 ps on the top. Sign-off reads the SPEF first.

Loading the slow and fast corners in one session changes no figure here. Sign-off's own
SPEFs, read on sign-off's flat copy of the top with both corners defined, give the same worst
setup and hold at each corner as a session with the fast corner alone, and the same worst
setup at slow and hold at both corners as sign-off's reports, to 0.1 ps. The branch's flat
copy read in the same way matches sign-off's worst setup at slow and hold at fast.

Fix
---

``flow/scripts/load.tcl`` has two procs that ``finish.tcl`` and ``eco.tcl`` use in place of
their extraction lines. ``read_extracted_parasitics`` sets sign-off's via resistances,
extracts and writes the SPEF, and ``read_corner_parasitics`` (also used where the ECO reads
the finish stage's SPEF) writes one copy per loaded corner with the capacitance unit scaled,
reads each with ``read_spef -corner`` and then reads the SDC again. The scaled copy fails the
stage if its header has no capacitance unit of 1 PF. At the end of the ECO the SDC read again
drops the branch's extra hold margin at the rx inputs, so the stage's final report is against
the SDC alone, as sign-off's is.

Report lines, before and after, on the top::

   top_flow slow setup -0.5171 hold 0.1379
   top_flow fast setup 2.3936 hold 0.0273
   top_fixed slow setup -1.1253 hold 0.1494
   top_fixed fast setup 2.5170 hold 0.0160

and from sign-off's facts of the same database::

   worst   max   -1.125265     (slow_1p08V_125C)
   worst   min    0.016318     (fast_1p32V_m40C)

Results
-------

Worst slack in nanoseconds, setup at slow and hold at fast, read by the flow's procs at
f73a37f on the databases named above, against sign-off's runs of those databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow before
     - Flow after
     - Sign-off
     - Residual (ps)
   * - plumet_tnc setup, slow
     - -0.517
     - -1.125
     - -1.125
     - 0.0
   * - plumet_tnc hold, fast
     - +0.027
     - +0.016
     - +0.016
     - 0.3
   * - plumet_tnc setup, fast
     - +2.394
     - +2.517
     - +2.519
     - 2.5
   * - tnc_branch setup, slow
     - +0.458
     - +0.306
     - +0.306
     - 0.0
   * - tnc_branch hold, fast
     - +0.037
     - +0.010
     - +0.010
     - 0.0
   * - tnc_branch setup, fast
     - +2.604
     - +2.591
     - +2.593
     - 1.7

Total negative setup slack at slow on the top reads -30.988 ns after the fix, against
sign-off's -30.839 ns.

What remains
------------

The top's database holds a clone of the solver's ring clock gate whose instance and net names
contain a plain slash (``clone_1_u_dcd_solver/u_ring_gate/u_gate`` and
``clonenet_1_u_dcd_solver/ring_clock``). With the module hierarchy kept, the SPEF reader takes
the slash for a divider, and 20 lines per corner find no net (STA-1648, STA-1650), so that
clock net is timed without its wire. Sign-off's flat copy renames such names and reads them.
The worst hold at fast lands on this clone's registers by 0.3 ps, but one of its endpoints
(``u_dcd_solver/operand_real[33]``, scan input) reads +0.016 ns in the flow and +0.035 ns at
sign-off, so the flow still repairs some hold there that sign-off does not need. The worst
hold at slow, which no target reads, is +0.149 ns against sign-off's +0.169 ns for the same
reason.

Not checked: the finish and ECO stages have not been run again with the procs, so the new
repair figures are not known. Only the worst path at each corner and the endpoints named here
were compared, not every endpoint. The partition's timing views are still written from the
nominal SPEF by the abstract step, so the top reads the branch's arcs without the capacitance
scale at both corners, at the flow and at sign-off alike.
