# Plumet-TNC

Plumet-TNC is the transmitter-noise canceller of a four-branch receive front end in IHP
SG13G2 at 115.2 MHz. Each of the four `tnc_branch` partitions aligns the aux receiver's copy
of the transmit signal to the main receive sample with an integer delay and a cubic Farrow
fraction, filters it with an adaptive 8-tap complex FIR and subtracts the estimate with
saturation. The branches collect covariance blocks into two 256 x 64 SRAM banks, and the
top level `plumet_tnc` solves every branch's taps by dichotomous coordinate descent, steers
the delays from the edge taps, serves the 8-bit register ring and stops and restarts each
branch on request. The partition is hardened once and placed four times under the top's
strip.

![plumet_tnc routed, north up: the strip along the north edge above the four partitions](doc/pictures/plumet_tnc_routed.png)

The specification, interface, integration notes, reset scheme and design review table are
in `doc/`, the run records in `runs/`. The bit-exact reference model is
`model/plumet_tnc.py`, and `model/gen_cases.py` writes the bench cases in `tests/cases/`.

The design is not signed off as a whole. `tnc_branch` is signed off: SIGNOFF PASS in its
full `signoff run` on the closure rebuild at 683fb8f (run record "Closure rebuild of both
levels"). `plumet_tnc` is not: on the same build its timing, slew, capacitance, clock slew,
antenna and die area improve on the earlier build, but its detailed route leaves 81 router
markers and 33 shorts in one patch of the tap store, which fail its routing and LVS checks;
see "Open items". `make layout` takes both levels to GDS, and `make signoff` adds a full
`signoff run` of each level, the project's own checks and the hand-off views. `make
signoff` has not run end to end: its stages and checks were run one by one with the
committed scripts. Every miss stands in `signoff/pending` with its figure and cause, and
`runs/signoff.csv` is written by `signoff run --record`.

The routed branch is drawn in `doc/pictures/tnc_branch_routed.png` (`make -C flow
tnc_branch-routed-picture`).

## Targets and results

Figures are from the run named beside them, on the build of both levels at 683fb8f (run
record "Closure rebuild of both levels") unless another commit is named. "signoff" means a
full `signoff run` of that level's configuration, which the runs record in
`runs/signoff.csv`; the project's own checks are the make targets named, run on the final
netlists and databases of that build.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_dsp cycles per corrected sample, each branch | at most 15 | 15 | signoff, both levels |
| main path latency, rx valid to cor valid | at most 20 cycles | 8 | same |
| restarted branch exact within its integer delay plus | 32 samples | 0 | same, and `make restart-sim` |
| mutants caught, tnc_branch (all, control) | 85%, 70% | 96.7%, 80% | signoff, tnc_branch |
| mutants caught, plumet_tnc (all, control) | 85%, 70% | 83.3%, 80% (open) | `--only coverage,mutants`, 3c9b055 |
| line and branch coverage, tnc_branch, plumet_tnc | 90% | 99.6% and 99.6%, 99.1% and 98.9% | signoff, both levels |
| cells, 4 x branch + top | about 83,000 | 4 x 30,689 + 18,612 = 141,368 at TAPS = 8 | `make count`, 2d59eb4 |
| die area, plumet_tnc | at most 6,400,000 um2 | 3,998.40 x 1,598.94 um = 6,393,202 um2 | signoff, plumet_tnc (goals) |
| global-route overflow | 0 | tnc_branch 0, plumet_tnc 0 | route stage of each level |
| router markers, antenna, tnc_branch | 0 | 0, 0 | signoff, tnc_branch |
| router markers, antenna, plumet_tnc | 0 | 81 markers and 33 shorts in one patch of the tap store; 1 net over the antenna ratio, 319.56 (open) | signoff, plumet_tnc |
| setup at slow, hold at fast, tnc_branch | met | +0.406 ns, +0.030 ns | signoff, tnc_branch |
| recovery, removal, gating, tnc_branch, both modes | met | met | signoff, tnc_branch |
| setup and hold, plumet_tnc | met | setup -0.446 ns on 1 of 12,956 endpoints (open); hold +0.007 ns, met in both modes at every corner | signoff, plumet_tnc |
| slew, capacitance and fanout, tnc_branch | within Liberty's and the SDC's limits | met at every corner, and a buffer at every switching port | signoff, tnc_branch |
| slew, capacitance and fanout, plumet_tnc | same | slew and fanout met; capacitance over on 4 pins at slow, worst 310.3 fF (open); no buffer seen on the 264 rx and cor ports, whose buffers stand inside the partitions (open, `tool:`) | signoff, plumet_tnc |
| clock-pin slew at typical, plumet_tnc | 150 ps | met | signoff, plumet_tnc |
| flat timing, both levels, both modes, slow and fast | met | setup -0.446 ns at slow on the top's path (open); hold +0.005 ns at fast; removal +0.325 ns at fast and recovery +3.559 ns at slow; in shift, recovery +7.613 ns and removal +10.188 ns on all 18,576 reset pins | `make flat-timing` |
| clk_dsp skew and insertion, all registers, flat | 0.7 ns, 5.1 ns | 0.549 ns, 4.541 ns at slow; 0.254 ns, 1.940 ns at fast; the top's share 0.482 ns against 0.45 ns (open) | `make clock-skew` |
| clk_aux skew and insertion, all registers, flat | 0.5 ns, 4.6 ns | 0.170 ns, 1.200 ns at slow; 0.091 ns, 0.548 ns at fast | same |
| starting utilization | 56% | partitions 56% and strip 57.0% at the floorplan; tnc_branch 61.4% and the strip 70.6% routed | floorplan logs, `make utilization` |
| static IR drop per rail, each level's own and both | 2.0% branch, 1.0% top, 3.0% | branch 0.083% VDD, 0.085% VSS; top 0.545%, 0.534%; both 0.628%, 0.618% (the workload's activity) | `make ir-drop` |
| LVS, DRC, grid, IR drop, crossings, equivalence, gate simulation, tnc_branch | pass | pass | signoff, tnc_branch |
| grid, IR drop, crossings, equivalence, gate simulation, plumet_tnc | pass | pass | signoff, plumet_tnc |
| LVS, DRC (partitions as checked blocks), routing, plumet_tnc | pass | LVS 14 shorts, DRC 15 spacing markers, routing 81 markers, all in the tap store's patch (open) | signoff, plumet_tnc |
| sign-off verdicts | SIGNOFF PASS | tnc_branch SIGNOFF PASS; plumet_tnc SIGNOFF FAIL in its recorded run, with routing, DRC and LVS failing in one tap-store patch and the clock-slew row of the pending list left from the earlier build; every item that failed or stayed open there now has its row in `signoff/pending` | signoff, both levels |
| power at the bench workload | | tnc_branch 33.21 mW, plumet_tnc 166.39 mW | signoff, both levels |
| scan shift through every chain | no error | tnc_branch 19,703 shifts, plumet_tnc with the branches 67,145 shifts, 0 errors | `make scan-shift` |
| no unknown control output after reset (Icarus) | none | none at either level | `make reset-xprop` |
| 40,000-cycle random restart on the netlists, no output unknown | exact, within D + 32 | Icarus on the closure rebuild's netlists: 40,891 cycles, 8,108 samples exact over 18 restarts, excess 0, no unknown output; Verilator, seeds 3 to 42: 332,419 samples over 595 restarts, excess 0 | `make restart-sim` |
| DCD solve, worst case | 1,800 cycles | 1,483 (68 TAPS + 939) | directed simulation of the top, dcc6b1d |

## Open items

Every miss below stands in `signoff/pending` with its figure and cause.

- **Top routing and LVS.** The top's detailed route stops after six passes
  (`DROUTE_END_ITER`) and three rounds of antenna repair. It leaves 81 rule markers and 33
  shorts, 63 of the markers in one 40 x 40 um patch of the tap store where its
  committed-clock leaves and tap words cross, so sign-off's routing and LVS (14 shorts)
  fail. The ECO stage would route on from there, but its first pass over its 174 rerouted
  nets had 20,478 markers, so the top's final stage stays the finish stage.
- **Top timing.** Setup misses by 0.446 ns on one endpoint, a tap-store read through a
  fanout tree of drive-1 buffers beside that patch. Hold is met in both modes at every
  corner. The flow's post-route reading now equals sign-off's (run record "Post-route
  timing against sign-off").
- **Top electrical and antennas.** Four pins carry up to 310 fF against 300 fF at slow, and
  one net stays over the antenna ratio (319.56 against 200). Sign-off finds no port buffer
  on the 264 rx and cor ports, because it reads the partitions through their abstract: the
  partitions' own port buffers stand 17.7 to 126.4 um from those die pins. That item is a
  fault of the command for this hierarchy (its pending row starts with `tool:`), and
  `checks/handoff/port_distance.py` stands in for it.
- **Top mutants.** `plumet_tnc` catches 25 of 30 mutants against 26 (run at 3c9b055). No
  legal input makes any of the five survivors change a port, so no test can catch them:
  one is equivalent, one needs two ring accesses closer than the ring's frame spacing
  allows, and three lose a reset that only test_mode at 1 can bypass. The reasoning for
  each stands in `signoff/pending`.
- **Unit placement in the strip.** The placer puts the tap store in the strip's west half
  and the solver in its east half, and branch 0's and branch 3's port registers near the
  solver, so register hops across the partition edge reach 3.3 mm (Plumet-TNC
  specification, section Sizes and margins). A placement region for the solver failed in
  the detailed placer (DPL-0036) and was dropped.
- **Cell count.** The design synthesizes to 141,368 cells at TAPS = 8, the value nearest the
  requirements' 83,000 (155,689 at 12). The breakdown by unit is in the run record "First
  cell count and the choice of TAPS". No function was padded or cut.
- **TAPS = 13** would take the solver 23 cycles over its budget of 1,800; the design is
  built at 8.
- **Timing-driven global placement** stops with a segmentation fault at the top level, which
  is placed without it.
- **The FIFO overflow** status (`sts_overflow`) is unreachable at the specified rates, so its
  two lines are the only ones of the branch that no run covers.
- **Scan outputs in func mode** are left unspecified by the interface, and the four-state
  restart simulation counts them apart: on rebuild 5's netlists they were unknown in 7,138
  of its 40,891 cycles, until the last register of each chain was first loaded, and on the
  closure rebuild's netlists in none.

## RTL freeze

The RTL is frozen at TAPS = 8 as of this commit. Changes from here on are ECOs on the routed
databases. The measured areas, from the floorplan stage of each level (cells after synthesis
with the scan flops' extra area, SRAMs from their LEF outlines), and the outline they give:

| Item | Value |
| --- | --- |
| tnc_branch cells, with scan | 463,387 um2 |
| tnc_branch SRAMs (two 256 x 64, one 512 x 32) | 266,081 um2 |
| plumet_tnc's own cells, with scan | 503,469 um2 |
| all cells, 4 x 463,387 + 503,469 | 2,357,017 um2 |
| all SRAMs, 4 x 266,081 | 1,064,324 um2 |
| core at 56% starting utilization | 6,109,537 um2 |
| outline of that core as a 2.5:1 rectangle | 3,908.2 x 1,563.3 um |
| die of the floorplan at freeze (partitions in a row, 40 um channels, strip, margins) | 4,041.60 x 1,617.84 um = 6,538,662 um2 |
| die as built (18.24 um channels, 223.0 um strip, review finding R-18) | 3,998.40 x 1,598.94 um = 6,393,202 um2 |

The die at freeze was 7% larger than the ideal rectangle, because each partition is sized
at 56% on its own and the channels and margins add to it. The die as built meets the goal
of 6,400,000 um2 with each partition at 56% and the strip at 57.0%, since the rows round
the 2.5:1 die's height down.

## Tools

The project needs the machine's `signoff` command, which makes the sign-off checks (only
its SIGNOFF PASS signs a level off), OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2
platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenSTA, KLayout's Python
module, Python 3 with pytest, and GNU make. Build products go to `build/`, which may be a link
to a cache folder.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case regeneration check, bench, coverage and mutants of both levels, the branch through global placement with its checks, early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make count` | synthesis of both levels and the cell count by unit |
| `make place` | both levels through global placement, with their timing reports |
| `make -C flow tnc_branch-picture` | the layout picture of the placed branch |
| `make -C flow plumet_tnc-routed-picture` | the layout picture of the routed top, as at the head of this file |
| `openroad -python -exit checks/handoff/port_distance.py TOP.odb BRANCH.odb` | the distance from each rx and cor die pin to the partition's own first cell on that net, the check that stands in for sign-off's port-buffer item at the top |
| `make layout` | both levels to GDS: the branch through its ECO and abstract, then the top against its views |
| `make signoff` | `make layout`, a full `signoff run` of each level, then every check below; it fails at the end if any did |
| `make flat-timing clock-skew` | flat timing of both netlists with each level's parasitics in both modes at slow and fast, clk_dsp and clk_aux skew and insertion over all registers, and each level's share of clk_dsp and of the rst_n bound |
| `make scan-shift reset-xprop` | shift through every scan chain with the DR-4 patterns, and the four-state reset simulation in Icarus |
| `make restart-sim` | 40,000 cycles of stops at random cycles of full-rate streams and restarts on the final netlists, four-state in Icarus with every output checked for unknowns, then 40 more seeds two-state in Verilator, all against the reference model; `make restart-sim-rtl` runs the same on the RTL |
| `make utilization ir-drop` | utilization of each level, and static IR drop per rail against each level's share, at the power of the bench's workload |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode) with a manifest, and the checks of the top's LEF, GDS and SDC |
