Closure rebuild of both levels
==============================

Both levels were built again from floorplan to ECO on the shrunk die, with wire estimates
fitted to extraction and post-route timing read as sign-off reads it. This record gives
the causes found on rebuild 5 and its global-route database, the fixes, and the figures
of the new build (both at 683fb8f). Slack is at the
slow corner and hold at the fast one, on the parasitics each stage names.

Wire estimates
--------------

Nets of the top that extract above 250 fF had read a median 2.4 times lighter at global
route. Fitting each layer's capacitance per micron to rebuild 5's routed DEF and
sign-off's typical SPEF (``flow/fit_layer_rc.py``, over 15,009 nets of 20 um or more)
shows why: the kit's estimates give Metal5 a third of what extraction finds, and long
strip nets run on Metal3 and Metal5.

.. list-table:: Capacitance per micron, nominal
   :header-rows: 1

   * - Layer
     - Kit's estimate (fF/um)
     - Fitted, top (fF/um)
     - Fitted, branch (fF/um)
   * - Metal2
     - 0.169
     - 0.172
     - 0.131
   * - Metal3
     - 0.183
     - 0.209
     - 0.183
   * - Metal4
     - 0.166
     - 0.216
     - 0.153
   * - Metal5
     - 0.086
     - 0.215
     - 0.171

Resistance fits at 0.44 ohm per micron on every layer and 20 ohm per cut, against the
estimates' 2.1 to 2.5 ohm per micron and 2 ohm per cut. With the fitted values and
sign-off's corner scaling (capacitance 1.12 at slow, 0.88 at fast), the extracted over
fitted capacitance has a median of 1.01 to 1.06 in every length band. Rebuild 5's
global-route database, which had read +0.020 ns, reads -1.544 ns with them, close to the
-1.125 ns that sign-off found after routing. The post-route reading of the finish and ECO
stages was brought to sign-off's own in the run record "Post-route timing against
sign-off".

Synthesis of the top
--------------------

On fitted parasitics the top's worst paths were no longer long wires but the solver's
56-bit residual adders and magnitudes, which ABC's area script maps as ripple chains of
about 50 gates (``u_dcd_solver/residual_real[392]`` to ``candidate_magnitude_real[55]``,
7.9 ns of logic). Two global routes of the old die on the same flow:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cell area (um2)
     - Clock tree, before and after repair (ns)
     - Global route, before and after repair (ns)
   * - area
     - 503,469
     - -0.603, -0.611
     - -1.377, -0.346 (22 endpoints)
   * - speed
     - 507,419
     - -0.061, +0.100
     - -0.373, +0.047

The top now uses the speed script. The branch keeps the area script, which closes there.

Die and strip
-------------

Finding R-18 sets the die-area goal at 6,400,000 um2. With 18.24 um channels and a
242 um STRIP_HEIGHT the partition is 983.52 x 1,353.24 um at 56% and the die 3,998.40 x
1,598.94 um (6,393,202 um2), which leaves a strip of 223.0 um for the top's
507,419 um2 of cells at 57.0%. The rows round the die's height down, and 56% would need
225.4 um.

The narrower strip overflowed in a column over branch 1, where the tap store (west) and
the solver (east) exchange their words. Global routing needed 19 extra passes and cleared
the overflow by sending 27 strip nets down the channels, along the die's south edge and up
again, so that one repair buffer could stand only at each end (``read_data_port[108]``
was driven through 1.009 pF, -3.216 ns before repair). The channels and side margins are
now closed to the top's signals, and Metal3 routes at its full capacity:

.. list-table:: Top, global route of one clock-tree database
   :header-rows: 1

   * - Setting
     - Extra passes
     - Overflow
     - Setup before repair (ns)
     - Setup and hold after repair (ns)
   * - Metal3 0.1, channels open
     - 19
     - 0, 27 nets through the channels
     - -3.216
     - +0.075, +0.030, 7 slew and 2 capacitance pins over
   * - Metal3 0.1, channels closed
     - 50
     - 33 gcells
     - -2.757
     - stopped at the overflow limit
   * - Metal3 0.0, channels closed
     - 2
     - 0
     - -0.387
     - +0.062, +0.030, none over

A region that kept the solver to the middle half of the strip was tried at placement. The
detailed placer took the inclusive region as a fence and failed on the 3,360 other cells
that global placement had put inside it (DPL-0036), so the solver is placed freely.

Branch
------

Ports and reset tree
~~~~~~~~~~~~~~~~~~~~

Every switching port gets a buffer before the full placement (137 inputs, 121 outputs),
so the buffers are placed with the rest. The dsp reset tree is built by location from the
synchronizer at the partition's centre: 352, 44 and 6 buffers for 2,812 loads, the root
driving 6. Under timing-driven placement the placer's own repair first removed every one
of them and rebuilt the net with 461 buffers up to nine deep, so the tree is kept through
global placement and released afterwards. A kept buffer's input takes no repair buffer,
and global routing's repair had stopped on one (RSZ-3006). All 402 buffers stand in the
routed database.

An SRAM input's slew limit holds at the pin, at the far end of its wire. Bank 1's
``A_DIN[40]`` read 0.630 ns against 0.595 ns at the end of 660 um from its buffer, so the
ECO now puts a buffer beside every SRAM input over 0.5 ns (one in this build,
``u_align_buffer/u_buffer/u_macro/A_ADDR[8]`` at 0.518 ns).

.. list-table:: tnc_branch by stage
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Slew, capacitance
     - Other
   * - clock tree, placement estimates
     - +0.300
     - +0.030
     - 0, 0
     - 61% of the core
   * - global route
     - +0.028
     - +0.008
     - 0, 0
     - no overflow
   * - finish, extracted as sign-off
     - +0.413
     - -0.040
     - 0, 0
     - 0 router markers, 0 antenna
   * - ECO, extracted as sign-off
     - +0.406
     - +0.030
     - 0, 0
     - 8 repair and 76 hold buffers, 165 nets routed again, 0 markers, 0 antenna

Top
---

The top keeps no cell on the rx and cor nets (review finding R-16) and buffers every other
port from placement on (181 buffers). Its dsp reset tree is built by location from the
synchronizer fixed at the strip's centre: 734, 92, 12 and 2 buffers for 5,867 loads.

.. list-table:: plumet_tnc by stage
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Slew, capacitance
     - Other
   * - clock tree, placement estimates
     - +0.237
     - +0.031
     - 12, 0
     -
   * - global route
     - -0.416 before repair, +0.071 after
     - +0.034
     - 0, 0
     - no overflow after two extra passes
   * - finish, extracted as sign-off
     - -0.446 (1 endpoint)
     - +0.007
     - 0, 4
     - 932 router markers, 1 antenna net, 79 minutes on 11 threads
   * - ECO, first pass
     - 
     - 
     - 
     - 14 wire, 53 repair and 15 hold buffers, 174 nets routed again, 20,478 markers after
       the first pass; stopped

The finish stage's router stops after six passes, and its three rounds of antenna repair
(84, 10 and 2 nets, 223 diodes) each route again. Its markers lie mostly in one patch of the
tap store at x 1,520 um, y 1,420 to 1,460 um, where the committed-clock leaves and the tap
words cross; sign-off reads 81 rule markers and 33 shorts there, which fail its routing, DRC
(15 spacing markers) and LVS (14 shorts). The one setup miss runs beside that patch, through
a fanout tree of drive-1 buffers with 246, 160 and 120 fF of routed wire. The ECO, which
routes on from the finish stage's wires, had 20,478 markers after its first pass over the
174 nets it changed and was stopped, so the top's final stage stays the finish stage.

Sign-off of the finish-stage database, against rebuild 5 built again (14c64bd):

.. list-table::
   :header-rows: 1

   * - Item
     - Rebuild 5
     - Closure rebuild
   * - setup at slow
     - -1.125 ns, 76 endpoints
     - -0.446 ns, 1 endpoint
   * - slew and capacitance pins at slow
     - 133, 148
     - 0, 4
   * - ports without a buffer
     - 297
     - 264 (rx and cor, buffered inside the partitions)
   * - antenna nets
     - 7, worst 622.34
     - 1, 319.56
   * - clock-pin slew at typical
     - 168.91 ps on one pin
     - met
   * - routing, DRC, LVS
     - pass (66 flow markers)
     - 81 markers, 15 DRC, 14 shorts
   * - die area
     - 6,538,662 um2
     - 6,393,202 um2

What was not done: the top's ECO did not converge in a run's time, no further pass of the
finish stage's router was tried on the tap store's patch, and the top's timing-driven global
placement, which stops with a segmentation fault, was not reduced to a smaller case.
