Hand-off views of rebuild 5 built again
=======================================

``make handoff`` was run on the databases of rebuild 5 built again (the top's finish
stage at 14c64bd and the branch's ECO stage at 1c7dbfe). It wrote every view of both levels
and passed the eight checks of the top's views, in 380 s with two sessions at a time
(``make -j2 handoff`` from empty output folders). The top's GDS already held the partition:
``gds.py`` found its cell placed four times, with the same 290,862 shapes on 13 layers and
356,015 instances of 66 cells as the branch's own GDS, and every placed cell drawn.

The first extraction did not match sign-off. The flow's database names the cells and nets
that the clock tree and repair derived from flat names with an escaped slash
(``clonenet_1_u_dcd_solver\/ring_clock``), beside flat names with a plain one. Written with
the divider ``/``, those names were not found when the SPEF was read back (2,002 warnings,
696 unannotated drivers), and the mean clk_dsp arrival read 4.063 ns against sign-off's
4.189 ns. The export now makes every escaped slash plain, as sign-off does before it
extracts, and the SPEF copies divide paths with ``|``. Each SPEF is then identical to
sign-off's but for its date line, and the registers that the SDC names are the ones that
sign-off's own reading of the constraints picked, at every corner and in both modes.

.. list-table::
   :header-rows: 1

   * - Top, slow corner
     - First export
     - Export with plain names
     - Sign-off
   * - SPEF names not found on reading
     - 2,002
     - 0
     - 0
   * - Unannotated drivers
     - 696
     - 0
     - 0
   * - Mean clk_dsp arrival at the top's registers
     - 4.063 ns
     - 4.189 ns
     - 4.189 ns
   * - Register nearest the mean
     - ``u_tap_store/gen_branch[2].pending[14]``
     - ``u_dcd_solver/diagonal[68]``
     - ``u_dcd_solver/diagonal[68]``

Two checks failed on their own first runs and were fixed before the run above. The LEF
check stopped on the abstract's first shape, because ``write_abstract_lef`` puts two spaces
after RECT and the check fails on any line that it does not parse. The SDC check's wrapper
around the queries called the timer with an expanded argument list, and the timer's warning
for a name that matches nothing reads the calling command as a list, so the first unmatched
name stopped ``read_sdc`` with a Tcl error instead of a listed failure.

Each check was seen to fail once on a bad input:

* LEF: the abstract without the pin rx0_valid and with its height set to 1,600 um gave
  ``FAIL outline: LEF 4041.6 1600.0, database 4041.6 1617.84 um`` and ``FAIL pin rx0_valid
  of the database is missing from the LEF``.
* GDS: the branch's GDS with one shape taken out of its top cell gave ``FAIL tnc_branch in
  build/flow/plumet_tnc/9_final.gds has other shapes than in`` the altered file.
* SDC: the functional SDC with ``get_ports test_mode`` written ``get_ports test_mod`` gave
  ``FAIL matches nothing: get_ports test_mod`` and ``FAIL constraints: Warning 366:
  plumet_tnc.func.sdc line 56, port 'test_mod' not found.``

The Liberty views were written one corner a session, and their delays differ by corner as
they should: the first rise delay of cor0_data[0] is 4.105 ns at slow, 2.710 ns at typ and
1.908 ns at fast.

Not checked: the branch's LEF and Liberty are copied from its abstract stage, which wrote
them with the flow's extraction and not sign-off's, and are judged only by the top's
sign-off, which reads them. The black-box netlist is read by no tool here. No Liberty view
was compared against flat timing of the netlists. The top's LEF carries no antenna figures
for its pins, and its obstructions cover every layer up to x = 4,036.8 um, the TopMetal2
supply pins included. The hand-off SDC keeps the committed files' Tcl (``foreach``,
``lmap``) and adds a procedure, so it needs a reader that runs Tcl.
