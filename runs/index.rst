Runs
====

Each run that decided something is listed here with the stage it reached. Slack is at the
slow corner (slow_1p08V_125C) with 5% derates and 260 ps of setup uncertainty, and hold at the
fast corner. Up to global placement the clocks are ideal and the parasitics estimated from
placement, and hold is not judged; from the clock tree on the clocks are propagated, and the
parasitics are those of the stage named. Router and antenna counts need detailed routing.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - First cell count and the choice of TAPS
     - both
     - f401752
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 155,689 cells at 12 taps, 142,030 at 8
   * - tnc_branch through global placement, run 1
     - tnc_branch
     - 5f59492
     - global placement
     - -4.315
     - -1,498.9
     - -0.146
     - not routed
     - not routed
     - 57.6% of the core
   * - tnc_branch through global placement, run 2
     - tnc_branch
     - f401752
     - global placement
     - -0.043
     - -0.043
     - -0.143
     - not routed
     - not routed
     - 57.6% of the core
   * - tnc_branch through global placement, run 4
     - tnc_branch
     - 2d59eb4
     - global placement
     - +0.143
     - 0.000
     - -0.200
     - not routed
     - not routed
     - 57.8% of the core
   * - plumet_tnc through global placement, run 1
     - plumet_tnc
     - f401752
     - global placement
     - -11.043
     - -2,218
     - not read
     - not routed
     - not routed
     - 55.5% of the strip
   * - plumet_tnc through global placement, run 2
     - plumet_tnc
     - a29950e
     - global placement
     - -1.062
     - -9.166
     - 0.048
     - not routed
     - not routed
     - 
   * - plumet_tnc through global placement, run 5
     - plumet_tnc
     - 2d59eb4
     - global placement
     - -0.159
     - -0.159
     - 0.047
     - not routed
     - not routed
     - 56.3% of the strip
   * - tnc_branch through global placement, run 5
     - tnc_branch
     - 8863a9f
     - global placement, bank channel 100 um
     - +0.032
     - 0.000
     - -0.222
     - not routed
     - not routed
     - 57.7% of the core
   * - plumet_tnc through global placement, run 6
     - plumet_tnc
     - 8863a9f
     - global placement
     - -0.178
     - -0.178
     - 0.047
     - not routed
     - not routed
     - 56.3% of the strip
   * - tnc_branch clock tree and global route, run 1
     - tnc_branch
     - 2d59eb4
     - global route, bank channel 40 um
     - -0.631
     - -11.437
     - -0.274
     - 2,862
     - not routed
     - 61% of the core
   * - tnc_branch clock tree and global route, run 2
     - tnc_branch
     - 8863a9f
     - global route, bank channel 100 um
     - -0.606
     - -12.548
     - -0.232
     - 102
     - not routed
     - 
   * - Mutant run stopped by a simulation and synthesis mismatch
     - tnc_branch
     - 5f59492
     - bench on the Yosys-read RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - tnc_branch clock tree and global route, run 7
     - tnc_branch
     - c74e3de
     - global route, banks along the north and south edges, after repair
     - -0.202
     - -0.304
     - +0.031
     - 0
     - not routed
     - 61% of the core
   * - tnc_branch clock tree and global route, detailed route
     - tnc_branch
     - b9903f6
     - detailed route, extracted
     - -0.436
     - -1.105
     - -0.027
     - 0
     - 0 router, 1 antenna
     - 61% of the core
   * - tnc_branch clock tree and global route, ECO
     - tnc_branch
     - b9903f6
     - ECO on the routed database, extracted
     - -0.284
     - -0.557
     - +0.037
     - 0
     - 0 router, 0 antenna
     - 61% of the core
   * - plumet_tnc clock tree and routing, run 5
     - plumet_tnc
     - 9f4ed72
     - global route, after repair
     - -1.023
     - -8.050
     - -0.758
     - 1
     - not routed
     - 
   * - plumet_tnc clock tree and routing, run 5
     - plumet_tnc
     - def7718
     - detailed route, extracted
     - -0.678
     - -10.089
     - -0.280
     - 
     - 0 router, 1 antenna
     - 
   * - tnc_branch clock tree and global route, second ECO
     - tnc_branch
     - 96f4932
     - ECO on the routed database, extracted
     - +0.458
     - 0.000
     - +0.037
     - 0
     - 0 router, 0 antenna
     - 529,241 um2 of cells
   * - tnc_branch clock tree and global route, second ECO, sign-off
     - tnc_branch
     - 5e15a88
     - sign-off
     - +0.306
     - 0.000
     - +0.010
     - 0
     - DRC and LVS pass
     - 
   * - plumet_tnc clock tree and routing, rebuild 1
     - plumet_tnc
     - aecf4b5
     - global route, stopped in hold repair
     - -3.747
     - 
     - -0.831
     - 0
     - not routed
     - 
   * - plumet_tnc clock tree and routing, rebuild 2
     - plumet_tnc
     - f2bfc01
     - global route, GRT-0116 after slew repair
     - -5.424
     - -288.810
     - -1.793
     - 2
     - not routed
     - 
   * - plumet_tnc clock tree and routing, rebuild 3
     - plumet_tnc
     - 9914c62
     - global route, after repair; stopped in antenna repair
     - -0.011
     - -0.011
     - -1.063
     - 2
     - not routed
     - 
   * - plumet_tnc clock tree and routing, rebuild 4
     - plumet_tnc
     - 2b55dbf
     - global route, after repair
     - -0.054
     - -0.077
     - +0.016
     - 0
     - not routed
     - 
   * - plumet_tnc clock tree and routing, rebuild 4
     - plumet_tnc
     - 2b55dbf
     - detailed route, extracted
     - -0.483
     - -1.962
     - -0.050
     - 0
     - 514 router, 3 antenna
     - 
   * - plumet_tnc clock tree and routing, rebuild 4, sign-off
     - plumet_tnc
     - 2b55dbf
     - sign-off
     - -1.125
     - -24.370
     - -0.058
     - 0
     - routing, DRC and LVS fail in one patch
     - 626,505 um2 of cells
   * - plumet_tnc clock tree and routing, rebuild 5
     - plumet_tnc
     - 1c7dbfe
     - global route, after repair
     - +0.020
     - 0.000
     - +0.032
     - 0
     - not routed
     - 
   * - plumet_tnc clock tree and routing, rebuild 5
     - plumet_tnc
     - 1c7dbfe
     - detailed route, extracted
     - -0.517
     - -4.566
     - +0.027
     - 0
     - 66 router, 7 antenna
     - 
   * - plumet_tnc clock tree and routing, rebuild 5, sign-off
     - plumet_tnc
     - 1c7dbfe
     - sign-off
     - -1.125
     - -30.839
     - met
     - 0
     - routing, DRC and LVS pass
     - 609,127 um2 of cells
   * - plumet_tnc clock tree and routing, rebuild 6
     - plumet_tnc
     - 54443bb
     - global route, after repair
     - +0.020
     - 0.000
     - +0.032
     - 0
     - not routed
     - 
   * - plumet_tnc clock tree and routing, rebuild 6
     - plumet_tnc
     - 54443bb
     - detailed route, extracted
     - -0.540
     - -4.184
     - +0.022
     - 0
     - 127 router, 6 antenna
     - 
   * - plumet_tnc clock tree and routing, rebuild 6, sign-off
     - plumet_tnc
     - 54443bb
     - sign-off
     - -1.144
     - -28.270
     - met
     - 0
     - routing, DRC and LVS fail in one patch
     - 610,320 um2 of cells
   * - plumet_tnc clock tree and routing, rebuild 5 built again, sign-off
     - plumet_tnc
     - 14c64bd
     - sign-off
     - -1.125
     - -30.839
     - +0.016
     - 0
     - routing, DRC and LVS pass
     - 609,127 um2 of cells
   * - Post-route timing against sign-off
     - plumet_tnc
     - 14c64bd
     - detailed route, extracted, read at f73a37f
     - -1.125
     - -30.988
     - +0.016
     - 0
     - 66 router, 7 antenna
     - 
   * - Post-route timing against sign-off
     - tnc_branch
     - 1c7dbfe
     - ECO, extracted, read at f73a37f
     - +0.306
     - 0.000
     - +0.010
     - 0
     - 0 router, 0 antenna
     - 
   * - Reset timing in shift mode
     - both, flat
     - 14c64bd
     - sign-off timing, shift mode
     - +4.607
     - 0.000
     - +0.010
     - 
     - 
     - 
   * - Static IR drop from the workload's activity
     - both
     - 14c64bd, 1c7dbfe
     - sign-off databases, static IR drop
     - 
     - 
     - 
     - 
     - 
     - drop of both levels 0.488% VDD, 0.414% VSS of 3.0%
   * - Hand-off views of rebuild 5 built again
     - both
     - 14c64bd, 1c7dbfe
     - sign-off databases, hand-off views
     - 
     - 
     - 
     - 
     - 
     - 4,041.6 x 1,617.84 um, 453 pins
   * - Restart simulation on the final netlists
     - both
     - 03ea217
     - netlist simulation, 40,891 cycles
     - 
     - 
     - 
     - 
     - 
     - 8,108 samples exact, 18 restarts, excess 0, no unknown output
   * - Closure rebuild of both levels
     - tnc_branch
     - 683fb8f
     - ECO, sign-off (SIGNOFF PASS)
     - +0.406
     - 0.000
     - +0.030
     - 0
     - 0 router, 0 antenna
     - 61.4% of the core routed
   * - Closure rebuild of both levels
     - plumet_tnc
     - 683fb8f
     - finish, sign-off; the ECO stopped after its first pass
     - -0.446
     - -0.446
     - +0.007
     - 0
     - 81 router markers and 33 shorts, 1 antenna
     - 3,998.40 x 1,598.94 um, strip 70.6% routed
   * - Restart simulation on the final netlists
     - both
     - 683fb8f
     - netlist simulation of the closure rebuild, 40,891 cycles
     - 
     - 
     - 
     - 
     - 
     - 8,108 samples exact, 18 restarts, excess 0, no unknown output, scan_out included
   * - Tap-store routing of the top, placer congestion at 0.65, 0.5 and 0.15
     - plumet_tnc
     - 713e4a2
     - global route, and the first detailed route of the finish stage (scratch, 5 threads)
     - +0.060
     - 0.000
     - +0.031
     - 0
     - 3 router markers after six passes, 454 on the closure rebuild
     - tap store's columns 0.40 to 0.54 at the clock tree
   * - Tap-store routing of the top, via stacks removed and timing-driven placement
     - plumet_tnc
     - 713e4a2 and the changes of the record
     - global route, and the first detailed route (scratch, 4 threads), stopped in pass 9
     - +0.161
     - 0.000
     - +0.030
     - 0
     - 33 router markers after nine passes
     - 2,196 grid shapes removed over the north pin bands
   * - Release 1.0
     - tnc_branch
     - d33bacd
     - ECO, sign-off (release run, SIGNOFF PASS)
     - +0.406
     - 0.000
     - +0.030
     - 0
     - 0 router, 0 antenna
     - 61.4% of the core routed
   * - Release 1.0
     - plumet_tnc
     - d33bacd
     - finish, sign-off (release run, SIGNOFF FAIL)
     - -0.451
     - -2.459
     - -0.065 at slow, -0.012 at fast
     - 0
     - 0 router, 0 DRC, 0 antenna
     - 3,998.40 x 1,598.94 um, strip 68.1% routed
   * - Release 1.0, one make signoff from an empty build folder
     - both
     - 5c44b43
     - every stage and check of make signoff, 128 minutes; tnc_branch SIGNOFF PASS, plumet_tnc SIGNOFF OPEN
     - +0.406, -0.451
     - 0.000, -2.459
     - +0.030, -0.065 at slow
     - 0
     - 0 router, 0 antenna at both levels
     - Icarus restart 8,108 samples over 18 restarts, excess 0, no unknown output; top clock window 0.618 ns against 0.45 ns
   * - Tap-store selects and the top's ECO
     - both
     - 75f84fb
     - the top's ECO stage, make signoff; tnc_branch SIGNOFF PASS, plumet_tnc open on capacitance, clock slew and mutants
     - +0.406, +0.234
     - 0.000, 0.000
     - +0.030, +0.022 at fast
     - 0
     - 0 router, 0 antenna at both levels
     - flat timing and clock shares pass; top window 0.410 ns against 0.45 ns
   * - Far clock sinks, port-register drivers and STATE in STOPPED
     - plumet_tnc
     - 9096f91
     - ECO of the top, stopped in its router's antenna round; no sign-off
     - -0.299 (finish, 4 passes), +0.131 (ECO before routing)
     - -2.298 (finish)
     - +0.013 (finish), +0.030 (ECO before routing)
     - 0
     - 2,862 markers after the finish stage, 0 after the ECO's first route, 26 when stopped
     - tnc_branch SIGNOFF PASS again on its unchanged database; the drain case and STATE's ready fix
   * - Rebuild of the head from an empty build folder
     - both
     - 096fe8d, e38d1d3
     - make signoff of both levels, then the top's ECO and make signoff again
     - +0.406, +0.126
     - 0.000, 0.000
     - +0.030, +0.032 at fast
     - 0
     - 0 router, 0 antenna at both levels
     - tnc_branch SIGNOFF PASS; top clock slew and flat hold met, window 0.514 ns against 0.45 ns
   * - Top clock shares: partition clock buffers and tree trimming
     - plumet_tnc
     - 096fe8d
     - make signoff of the top from its clock stage (178343c), then three ECOs stopped in the detailed router
     - +0.093
     - 0.000
     - -0.014 at fast
     - 0
     - 0 router, 0 antenna after the first ECO
     - entries 2.807 ns against 3.1 ns, window 0.577 ns against 0.45 ns; 178343c reverted
   * - Top clock shares: leaf buffers at their branch points
     - both
     - 4881d49
     - make signoff of the head from an empty build folder; then the top from its clock stage (1dc0214) with two ECOs and sign-off of each
     - +0.126 (head), +0.282 (first ECO)
     - 0.000
     - +0.032, +0.029 at fast
     - 0
     - 0 router, 0 antenna after each ECO
     - head: tnc_branch SIGNOFF PASS, plumet_tnc SIGNOFF OPEN (28 passed); first ECO: window 0.325 ns and entries 2.862 ns met, but one 343.6 fF pin and three drivers without parasitics; reverted
   * - Top clock shares: leaf moves with every clock buffer loaded
     - both
     - a13e220
     - the top from its clock stage (1f514d0) and make signoff, then its ECO again (a13e220) and make signoff
     - +0.346
     - 0.000
     - +0.017 at fast
     - 0
     - 0 router, 0 antenna; the first ECO failed routing and DRC on 22,460 minimum-area shapes
     - tnc_branch SIGNOFF PASS, plumet_tnc SIGNOFF OPEN (28 passed); window 0.306 ns, entries up to 2.780 ns, every project check passed
