Static IR drop from the workload's activity
==========================================

``make ir-drop`` solved each level's grid at a power that it estimated with a flat toggle
rate of 0.2 on every net that is not a clock and no wire capacitance. That gave 49.6 mW for
the branch and 72.0 mW for the top's own cells, against the 32.98 mW and 165.74 mW that
sign-off's power check reports from the bench's sustained workload on the final netlists.
The check now reads the same activity and parasitics as sign-off's power check: the toggle
rate and duty of each pin from the sign-off run's workload simulation, and the typical-corner
SPEF of that run. The check fails when the activity names fewer than 95% of the pins of cells
with Liberty, or when the SPEF leaves a driver unannotated.

Two details had to match sign-off before the figures agreed. Sourcing the functional SDC
defined the clocks, and the timer then gave every clock pin the ideal toggle rate in place
of the workload's, which counts the cycles that the root gates hold the clocks off. The
branch read 34.40 mW and 95.89% of its pins named. The check now sources only the port
environment of the constraints (loads, drivers and derates), as sign-off's power check
defines no clock either, and the branch reads 32.90 mW with 99.58% of its pins named. The
remaining 0.42% are pins on the SRAM outputs and a few port buffers, which keep no activity.
At the top, the sign-off SPEF divides paths with ``|``, because its flat names hold plain
slashes. Read on the flow's database with the timer's ``/``, the nets of the ring clock's
cloned gate and its leaf buffers were not found (20 warnings) and stayed unannotated. The check now makes the database's escaped slashes plain,
as sign-off does before it extracts, and reads the file with its own divider, with no
unannotated driver left.

The run was made on the databases of rebuild 5 built again (the top at 14c64bd, the branch
at 1c7dbfe) with the activity and parasitics of their sign-off runs. The supply enters the
top at the ends of its TopMetal2 straps and each partition where those straps cross its
TopMetal1 pins, as before. From ``build/checks/power/ir_drop.txt``::

    tnc_branch       32.9   VDD    234      0.62   0.052      2.0  FILLER_19_328 (162.4800, 79.3800)
    tnc_branch       32.9   VSS    234      0.41   0.034      2.0  FILLER_84_692 (338.8800, 325.0800)
    plumet_tnc      165.3   VDD     42      5.23   0.436      1.0  FILLER_373_3820 (1838.6400, 1417.5000)
    plumet_tnc      165.3   VSS     44      4.56   0.380      1.0  FILLER_374_3912 (1883.5200, 1421.2800)
    VDD of both levels: 0.488% of the 3.0% limit
    VSS of both levels: 0.414% of the 3.0% limit
    PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat activity 0.2
     - Workload activity
     - Limit
   * - tnc_branch power
     - 49.6 mW
     - 32.9 mW (sign-off 32.98 mW)
     -
   * - plumet_tnc power, own cells and four partitions
     - 72.0 + 4 x 49.6 = 270.4 mW
     - 33.7 + 4 x 32.9 = 165.3 mW (sign-off 165.74 mW)
     -
   * - tnc_branch drop, VDD and VSS
     - 0.052%, 0.096%
     - 0.052%, 0.034%
     - 2.0%
   * - plumet_tnc drop, VDD and VSS
     - 0.893%, 0.776%
     - 0.436%, 0.380%
     - 1.0%
   * - both levels, VDD and VSS
     - 0.945%, 0.872%
     - 0.488%, 0.414%
     - 3.0%

The branch's VDD drop hardly moved although its power fell by a third. Its worst point stays
at the same filler near the partition's south-west corner, and the cause was not examined. The check
was seen to fail once on a bad input: with an activity file cut to its first 20,000 entries,
the branch's session stopped with ``activity.tcl names 19538 of 117909 pins (16.6%), fewer
than 95%``. The drop is static and at the typical corner, as sign-off takes it. Current
density and the drop of the chip's own grid up to the block's pins were not checked.
