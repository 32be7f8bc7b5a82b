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

Release 1.0 is the build of both levels from a clean checkout of d33bacd (run record
"Release 1.0"). The design is not signed off as a whole. `tnc_branch` is signed off: SIGNOFF
PASS in its `signoff run --release`. `plumet_tnc` is not: its layout is clean (0 router
markers, DRC, LVS and antennas pass, every slew and capacitance met), but setup misses by
0.451 ns on 11 endpoints and hold by up to 0.065 ns on 6, all in the tap store, its mutant
score stays at 25 of 30, the top's clock window misses its share by 0.168 ns, and sign-off
finds no port buffer on the rx and cor ports, whose buffers stand inside the partitions; see
"Open items". `make layout` takes both levels to GDS, and `make signoff` adds a full
`signoff run` of each level, the project's own checks and the hand-off views. The release
ran those steps on one build in three parts, because `signoff` refuses `--release` and
`--record` in one run, and one `make signoff` later repeated the build from an empty build
folder with the same figures (the record says how). Every miss stands in `signoff/pending`
with its figure and cause, and `runs/signoff.csv` is written by `signoff run --record`.

The routed branch is drawn in `doc/pictures/tnc_branch_routed.png` (`make -C flow
tnc_branch-routed-picture`).

## Targets and results

Figures are from release 1.0, the build of both levels at d33bacd (run record "Release 1.0"),
unless another commit is named. "signoff" means a full `signoff run` of that level on that
build, recorded in `runs/signoff.csv`; the project's own checks are the make targets named,
run on the final netlists and databases of that build.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_dsp cycles per corrected sample, each branch | at most 15 | 15 | signoff, both levels |
| main path latency, rx valid to cor valid | at most 20 cycles | 8 | same |
| restarted branch exact within its integer delay plus | 32 samples | 0 | same, and `make restart-sim` |
| mutants caught, tnc_branch (all, control) | 85%, 70% | 96.7%, 80% | signoff, tnc_branch |
| mutants caught, plumet_tnc (all, control) | 85%, 70% | 83.3%, 80% (open) | signoff, plumet_tnc |
| line and branch coverage, tnc_branch, plumet_tnc | 90% | 99.6% and 99.6%, 99.1% and 98.9% | signoff, both levels |
| cells, 4 x branch + top | about 83,000 | 4 x 30,689 + 18,612 = 141,368 at TAPS = 8 | `make count`, 2d59eb4 |
| die area, plumet_tnc | at most 6,400,000 um2 | 3,998.40 x 1,598.94 um = 6,393,202 um2 | signoff, plumet_tnc (goals) |
| global-route overflow | 0 | tnc_branch 0, plumet_tnc 0 | route stage of each level |
| router markers, antenna, tnc_branch | 0 | 0, 0 | signoff, tnc_branch |
| router markers, antenna, plumet_tnc | 0 | 0, 0 | signoff, plumet_tnc |
| setup at slow, hold at fast, tnc_branch | met | +0.406 ns, +0.030 ns | signoff, tnc_branch |
| recovery, removal, gating, tnc_branch, both modes | met | met | signoff, tnc_branch |
| setup and hold, plumet_tnc | met | setup -0.451 ns on 11 of 12,956 endpoints (open); hold -0.065 ns at slow on 6 of 12,943 endpoints, -0.019 ns at typ and -0.012 ns at fast on 1, in both modes, on scan stitches in the tap store (open) | signoff, plumet_tnc |
| recovery, removal, gating, plumet_tnc, both modes | met | met | signoff, plumet_tnc |
| slew, capacitance and fanout, tnc_branch | within Liberty's and the SDC's limits | met at every corner, and a buffer at every switching port | signoff, tnc_branch |
| slew, capacitance and fanout, plumet_tnc | same | met at every corner; no buffer seen on the 264 rx and cor ports, whose buffers stand inside the partitions (open, `tool:`) | signoff, plumet_tnc |
| clock-pin slew at typical, plumet_tnc | 150 ps | 144.1 ps | signoff, plumet_tnc |
| flat timing, both levels, both modes, slow and fast | met | setup -0.451 ns at slow on 11 endpoints and hold -0.065 ns at slow and -0.012 ns at fast in both modes, the top's tap-store paths (open); removal +0.325 ns at fast and recovery +2.812 ns at slow; in shift, recovery +7.789 ns and removal +10.178 ns on all 18,576 reset pins | `make flat-timing` |
| clk_dsp skew and insertion, all registers, flat | 0.7 ns, 5.1 ns | 0.685 ns, 4.705 ns at slow; 0.319 ns, 1.952 ns at fast; the top's share 0.618 ns against 0.45 ns and branch 1's entry 3.111 ns against 3.1 ns at slow (open) | `make clock-skew`, one `make signoff` at 5c44b43 |
| clk_aux skew and insertion, all registers, flat | 0.5 ns, 4.6 ns | 0.175 ns, 1.203 ns at slow; 0.096 ns, 0.554 ns at fast, worst of clk_aux0 to clk_aux3 | same |
| starting utilization | 56% | partitions 56% and strip 57.0% at the floorplan; tnc_branch 61.4% and the strip 68.1% routed | floorplan logs, `make utilization` |
| static IR drop per rail, each level's own and both | 2.0% branch, 1.0% top, 3.0% | branch 0.083% VDD, 0.085% VSS; top 0.411%, 0.430%; both 0.494%, 0.514% (the workload's activity) | `make ir-drop` |
| LVS, DRC, grid, IR drop, crossings, equivalence, gate simulation, both levels | pass | pass | signoff, both levels |
| sign-off verdicts | SIGNOFF PASS | tnc_branch SIGNOFF PASS in `signoff run --release`; plumet_tnc SIGNOFF FAIL in `signoff run --release` (27 passed; slack, mutants and the `tool:` port-buffer item failed, each listed in `signoff/pending`) | signoff, both levels |
| power at the bench workload | | tnc_branch 33.21 mW, plumet_tnc 160.84 mW | signoff, both levels |
| scan shift through every chain | no error | tnc_branch 19,703 shifts, plumet_tnc with the branches 67,145 shifts, 0 errors | `make scan-shift` |
| no unknown control output after reset (Icarus) | none | none at either level | `make reset-xprop` |
| 40,000-cycle random restart on the netlists, no output unknown | exact, within D + 32 | Icarus on the release netlists: 40,891 cycles, 8,108 samples exact over 18 restarts, excess 0, no unknown output, 23 minutes; Verilator, seeds 3 to 42: 332,419 samples over 595 restarts, excess 0 | `make restart-sim` |
| hand-off views and the checks of the top's views | built, pass | built; LEF, GDS and SDC checks of the top pass (8 of 8) | `make handoff` |
| DCD solve, worst case | 1,800 cycles | 1,483 (68 TAPS + 939) | directed simulation of the top, dcc6b1d |

## Open items

Every miss below stands in `signoff/pending` with its figure and cause.

- **Top setup.** Setup misses by 0.451 ns on 11 of 12,956 endpoints, reads of the tap store
  from its position select to `read_data`. The select fans out over the committed registers
  and their read mux, which placement now spreads so that the detailed router can finish
  (run record "Tap-store routing of the top"). Timing-driven global placement, which the top
  could not use, runs once its timing rounds keep no repair. A scratch run with it and with
  the grid's via stacks taken out over the partitions' north pins read +0.161 ns after the
  global route's repair against +0.060 ns, but its router was slower to clear its markers,
  and neither change is in the flow.
- **Top hold.** Hold misses by up to 0.065 ns at slow on 6 endpoints, and by 0.019 ns and
  0.012 ns on 1 at typ and fast, in both modes. Each is a scan stitch from a committed
  register straight to a `read_data` register's scan input, whose clock arrives 0.63 ns after
  the committed clock's leaf. The top's final stage is the finish stage, which repairs no hold
  after routing, and its ECO stage has not been run on this build.
- **Top port buffers.** Sign-off finds no port buffer on the 264 rx and cor ports, because
  it reads the partitions through their abstract: the partitions' own port buffers stand
  17.7 to 126.4 um from those die pins. That item is a fault of the command for this
  hierarchy (its pending row starts with `tool:`), and `checks/handoff/port_distance.py`
  stands in for it.
- **Top mutants.** `plumet_tnc` catches 25 of 30 mutants against 26. No legal input makes
  any of the five survivors change a port, so no test can catch them: one is equivalent, one
  needs two ring accesses closer than the ring's frame spacing allows, and three lose a reset
  that only test_mode at 1 can bypass. The reasoning for each stands in `signoff/pending`.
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
- **The FIFO overflow** status (`sts_overflow`) is unreachable at the specified rates, so its
  two lines are the only ones of the branch that no run covers.
- **Top clock shares.** The whole clk_dsp skew and insertion are met, but the top's window
  over its own registers and the partitions' mean arrivals is 0.618 ns at slow against its
  share of 0.45 ns, and branch 1's clock enters its partition at 3.111 ns against 3.1 ns. The
  window was 0.482 ns with the closure rebuild's tree of sg13g2_buf_16 alone, so the smaller
  buffers that cleared the tap store's routing widened it.
- **`make signoff` and the release bars.** One `make signoff` ran from an empty build folder
  to its end (run record "Release 1.0", section One make signoff), but its level runs are not
  release runs: `signoff` takes `--release` and `--record` only in separate runs.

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
| `make signoff` | `make layout`, a full `signoff run` of each level (the branch's beside the top's route), then every check below, the layout checks beside the top's sign-off; it fails at the end if any step did. `SIGNOFF_FLAGS=--release` makes the level runs release runs, and `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`; `signoff` takes only one of the two in a run |
| `make flat-timing clock-skew` | flat timing of both netlists with each level's parasitics in both modes at slow and fast, clk_dsp and clk_aux skew and insertion over all registers, and each level's share of clk_dsp and of the rst_n bound |
| `make scan-shift reset-xprop` | shift through every scan chain with the DR-4 patterns, and the four-state reset simulation in Icarus |
| `make restart-sim` | 40,000 cycles of stops at random cycles of full-rate streams and restarts on the final netlists, four-state in Icarus with every output checked for unknowns, then 40 more seeds two-state in Verilator, all against the reference model; `make restart-sim-rtl` runs the same on the RTL |
| `make utilization ir-drop` | utilization of each level, and static IR drop per rail against each level's share, at the power of the bench's workload |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode) with a manifest, and the checks of the top's LEF, GDS and SDC |
