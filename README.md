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

The last complete build is that of the head's RTL and flow, `make signoff
SIGNOFF_FLAGS=--record` at a13e220 (run record "Top clock shares: leaf moves with every clock
buffer loaded"). The branch was built at 4881d49 from an empty build folder and its ECO run
again at a13e220 with every figure unchanged, and the top was built again from its clock
stage. `make signoff SIGNOFF_FLAGS=--record` of cf49c77, whose RTL, constraints and flow are
those of a13e220, built both levels again from an empty build folder on another machine of
the same kind and gave every figure of `runs/signoff.csv` again, with every project check
passing. The figures below are from that run unless another run is named. The design is not
signed off as a whole. `tnc_branch` is signed off, SIGNOFF PASS in every build and in
release 1.0's `signoff run --release`. `plumet_tnc` gives SIGNOFF OPEN (28 passed). Its
layout has 0 router markers and no antenna violation, passes DRC and LVS, meets setup
(+0.346 ns at slow) and hold (+0.017 ns at fast) in both modes, meets every slew,
capacitance and clock-slew limit, and passes every project check, the flat timing and the
clock shares included. Open are sign-off's finding of no port buffer on the rx and cor
ports, whose buffers stand inside the partitions (a `tool:` row), and a mutant score of 25
of 30 against 26; see "Open items".

`make layout` takes both levels to GDS, and `make signoff` adds a full `signoff run` of each
level, the project's own checks and the hand-off views. Every miss stands in
`signoff/pending` with its figure and cause, and `runs/signoff.csv` is written by `signoff
run --record` and holds the figures of the head's build.

The routed branch is drawn in `doc/pictures/tnc_branch_routed.png` (`make -C flow
tnc_branch-routed-picture`).

## Targets and results

Figures are from the build at a13e220 (run record "Top clock shares: leaf moves with every
clock buffer loaded"), unless another commit is named. The branch's figures are those of
e38d1d3 and 4881d49 again. "signoff" means the full `signoff run --record` of that level
in its `make signoff`. The project's own checks are the make targets named, run on the final
netlists and databases of that build.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_dsp cycles per corrected sample, each branch | at most 15 | 15 | signoff, both levels |
| main path latency, rx valid to cor valid | at most 20 cycles | 8 | same |
| restarted branch exact within its integer delay plus | 32 samples | 0 | same, and `make restart-sim` |
| mutants caught, tnc_branch (all, control) | 85%, 70% | 96.7%, 80% | signoff, tnc_branch |
| mutants caught, plumet_tnc (all, control) | 85%, 70% | 83.3%, 80% (open), 25 of 30 on the RTL at 9096f91; 80% at 75f84fb | `signoff run --only coverage,mutants` at b4c1dcf |
| line and branch coverage, tnc_branch, plumet_tnc | 90% | 99.6% and 99.6%, 99.1% and 98.9% (release 1.0; both pass again at 75f84fb) | signoff, both levels |
| cells, 4 x branch + top | about 83,000 | 4 x 30,689 + 18,612 = 141,368 at TAPS = 8 | `make count`, 2d59eb4 |
| die area, plumet_tnc | at most 6,400,000 um2 | 3,998.40 x 1,598.94 um = 6,393,202 um2 | signoff, plumet_tnc (goals) |
| global-route overflow | 0 | tnc_branch 0, plumet_tnc 0 | route stage of each level |
| router markers, antenna, tnc_branch | 0 | 0, 0 | signoff, tnc_branch |
| router markers, antenna, plumet_tnc | 0 | 0, 0 | signoff, plumet_tnc |
| setup at slow, hold at fast, tnc_branch | met | +0.406 ns, +0.030 ns | signoff, tnc_branch |
| recovery, removal, gating, tnc_branch, both modes | met | met | signoff, tnc_branch |
| setup and hold, plumet_tnc | met | setup +0.346 ns at slow, hold +0.017 ns at fast, both modes; -0.451 ns and -0.065 ns in release 1.0 | signoff, plumet_tnc |
| recovery, removal, gating, plumet_tnc, both modes | met | met | signoff, plumet_tnc |
| slew, capacitance and fanout, tnc_branch | within Liberty's and the SDC's limits | met at every corner, and a buffer at every switching port | signoff, tnc_branch |
| slew, capacitance and fanout, plumet_tnc | same | met at every corner; no buffer seen on the 264 rx and cor ports, whose buffers stand inside the partitions (open, `tool:`) | signoff, plumet_tnc |
| clock-pin slew at typical, plumet_tnc | 150 ps | met on every pin; 306.12 ps on 24 pins at 096fe8d | signoff, plumet_tnc |
| flat timing, both levels, both modes, slow and fast | met | met: setup +0.346 ns and hold +0.029 ns at slow, hold +0.017 ns at fast; removal +0.325 ns at fast and recovery +2.706 ns at slow; in shift, recovery +8.381 ns at slow and removal +10.176 ns at fast | `make flat-timing` |
| clk_dsp skew and insertion, all registers, flat | 0.7 ns, 5.1 ns | 0.342 ns, 4.179 ns at slow; 0.266 ns, 1.831 ns at fast; the top's window 0.306 ns against its share of 0.45 ns and the latest partition entry 2.780 ns (branch 1) against 3.1 ns at slow | `make clock-skew` |
| clk_aux skew and insertion, all registers, flat | 0.5 ns, 4.6 ns | 0.178 ns, 1.212 ns at slow; 0.091 ns, 0.549 ns at fast, worst of clk_aux0 to clk_aux3 | same |
| starting utilization | 56% | partitions 56% and strip 57.0% at the floorplan; tnc_branch 61.4% and the strip 68.4% routed | floorplan logs, `make utilization` |
| static IR drop per rail, each level's own and both | 2.0% branch, 1.0% top, 3.0% | branch 0.083% VDD, 0.085% VSS; top 0.476%, 0.471%; both 0.559%, 0.556% (the workload's activity) | `make ir-drop` |
| LVS, DRC, grid, IR drop, crossings, equivalence, gate simulation, both levels | pass | pass | signoff, both levels |
| sign-off verdicts | SIGNOFF PASS | tnc_branch SIGNOFF PASS (28 passed); plumet_tnc SIGNOFF OPEN (28 passed): electrical (port buffers, `tool:`) and mutants open | signoff, both levels |
| power at the bench workload | | tnc_branch 33.21 mW; plumet_tnc 161.01 mW | signoff, both levels |
| scan shift through every chain | no error | tnc_branch 19,703 shifts, plumet_tnc with the branches 67,345 shifts, 0 errors | `make scan-shift` |
| no unknown control output after reset (Icarus) | none | none at either level | `make reset-xprop` |
| 40,000-cycle random restart on the netlists, no output unknown | exact, within D + 32 | Icarus on the final netlists: 40,891 cycles, 8,108 samples exact over 18 restarts, excess 0, no unknown output, 1,544 s; Verilator, 40 more seeds: 332,419 samples over 595 restarts, all exact within the window | `make restart-sim` |
| hand-off views and the checks of the top's views | built, pass | built; LEF, GDS and SDC checks of the top pass (8 of 8) | `make handoff` |
| DCD solve, worst case | 1,800 cycles | 1,483 (68 TAPS + 939) | directed simulation of the top, dcc6b1d |

## Open items

Every miss below stands in `signoff/pending` with its figure and cause.

- **Router stalls.** The finish stage's router once sat at 52 markers for 47 minutes in its
  fifth pass after antenna diodes, and now stops after four passes. Three ECOs on the
  reverted clock tree of 178343c stalled for 15 to 20 minutes each, with 76 to 157 new cells
  and 29 to 97 markers, and were stopped. An ECO of 1dc0214's tree that sized 48 drivers and
  routed 291 nets again sat with 23 markers for 15 minutes and was stopped. A stack of such a
  pass, taken in an ECO run at 4 threads, showed one worker's maze search with every other
  thread idle; that pass took 17 minutes and then ended, where the same pass at 11 threads had
  taken 2.7 minutes. The slow passes therefore follow the thread count as well as the layout,
  and none was reduced to a smaller case. The head's ECO routed to 0 markers in 14 passes and
  25 minutes, and its passes 5 to 11 ran on one thread, three of them for 4.7 to 6.5 minutes
  (run record "Top clock shares: leaf moves with every clock buffer loaded").
- **Top port buffers.** Sign-off finds no port buffer on the 264 rx and cor ports, because
  it reads the partitions through their abstract: the partitions' own port buffers stand
  17.7 to 126.4 um from those die pins. That item is a fault of the command for this
  hierarchy (its pending row starts with `tool:`), and `checks/handoff/port_distance.py`
  stands in for it.
- **Top mutants.** `plumet_tnc` caught 24 of 30 mutants against 26 in the build at 75f84fb.
  The tap store's select change moved the all-modules draw, and its new mutant, `term_valid`
  stuck at 0 in the covariance engine's `busy`, survived: a stop while an update drains
  brings the controller to STOPPED two cycles early. The drain case now stops every branch
  at each offset from 0 to 120 cycles after an update sample and requires a stop one cycle
  later to move the fall of cor_data by 0 or 1 cycle. The design keeps that fall 99 cycles
  after the sample for every stop up to 88 cycles after it, and the mutant steps it by 2
  between stops 86 and 87 cycles after it, so the case catches it, and the check now
  catches 25 of 30. The case also found STATE showing a stopped branch's ready bit at 1 in
  the first cycle of STOPPED, one edge before the port register of ready falls, against
  the Plumet-TNC specification, section Resets by domain; STATE now reads that bit as 0 in
  STOPPED. For the other five, no
  legal input changes a port: one is equivalent, one needs two ring accesses closer than
  the ring's frame spacing allows, and three lose a reset that only test_mode at 1 can
  bypass. The reasoning for each stands in `signoff/pending`.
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
- **`make signoff` and the release bars.** `make signoff`'s level runs are not release runs,
  since `signoff` takes `--release` and `--record` only in separate runs. The build at
  75f84fb had no `--release` run.

## RTL freeze

The RTL was frozen at TAPS = 8, with later changes to be ECOs on the routed databases. One
RTL change followed, with its report as the reason. At 3ee06da the tap store selects each of
its 32 words by a register of its own, since the release build's 11 setup misses all ran
from its shared position and branch selects (run record "Tap-store selects and the top's
ECO"). The read's latency and the solve are unchanged.

The measured areas, from the floorplan stage of each level (cells after synthesis with the
scan flops' extra area, SRAMs from their LEF outlines), and the outline they give:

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
