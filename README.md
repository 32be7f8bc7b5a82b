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

![tnc_branch after global placement, north up: the banks along the north and south edges, the alignment buffer between them](doc/pictures/tnc_branch_place.png)

![plumet_tnc after global placement, north up: the strip above the four partitions](doc/pictures/plumet_tnc_place.png)

The specification, interface, integration notes, reset scheme and design review table are
in `doc/`, the run records in `runs/`. The bit-exact reference model is
`model/plumet_tnc.py`, and `model/gen_cases.py` writes the bench cases in `tests/cases/`.

The design is not signed off. `make layout` takes both levels to GDS, and `make signoff`
adds a full `signoff run` of each level and the project's own checks. The figures below come
from those stages and checks, run one by one with the committed scripts. `make signoff` has
not run end to end. The branch's flow has not changed since its second ECO at 5e15a88, and
the top's since 1c7dbfe (rebuild 5 in the run record "plumet_tnc clock tree and routing").
Both levels were built again from these files on a new machine, the branch at 1c7dbfe and the
top at 14c64bd, with the same figures, and signed off. The branch's verdict is SIGNOFF OPEN on electrical alone. The top's is SIGNOFF OPEN:
its routing, DRC and LVS pass, and its setup, slew, capacitance, antenna and clock-slew misses
stay open; see "Open items". Every miss stands in `signoff/pending` with its figure and
cause. `runs/signoff.csv` is written by `signoff run --record`.

## Targets and results

Figures are from the run named beside them, made at commit 14c64bd unless another commit is
named; the branch's figures came back unchanged in its run at 1c7dbfe. "signoff" means a
full `signoff run` of that level's configuration, which the runs record in
`runs/signoff.csv`; the project's own checks are the make targets named, run on the final
netlists and databases of both levels from those builds.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_dsp cycles per corrected sample, each branch | at most 15 | 15 | signoff, both levels |
| main path latency, rx valid to cor valid | at most 20 cycles | 8 | same |
| restarted branch exact within its integer delay plus | 32 samples | 0 | same |
| mutants caught, tnc_branch (all, control) | 85%, 70% | 96.7%, 80% | `--only coverage,mutants`, d81353f |
| mutants caught, plumet_tnc (all, control) | 85%, 70% | 83.3%, 80% (open) | `--only coverage,mutants`, 3c9b055 |
| line and branch coverage, tnc_branch, plumet_tnc | 90% | 99.6% and 99.6%, 99.1% and 98.9% | signoff, both levels |
| cells, 4 x branch + top | about 83,000 | 4 x 30,689 + 18,612 = 141,368 at TAPS = 8 | `make count`, 2d59eb4 |
| global-route overflow | 0 | tnc_branch 0, plumet_tnc 0 | run records of the branch and the top |
| router violations, antenna, tnc_branch | 0 | 0, 0 | signoff, tnc_branch, 5e15a88 |
| router violations, antenna, plumet_tnc | 0 | 66 router markers in one patch over branch 2's aux bus, which sign-off's routing, DRC and LVS do not read as errors; 7 nets over the antenna ratio, worst 622 (open) | finish stage, and signoff, plumet_tnc |
| setup at slow, tnc_branch | met | +0.306 ns | signoff, tnc_branch, 5e15a88 |
| hold, recovery, removal, gating, tnc_branch, both modes | met | met (hold +0.010 ns) | signoff, tnc_branch, 5e15a88 |
| setup and hold, plumet_tnc | met | setup -1.125 ns, 76 endpoints (open); hold +0.016 ns | signoff, plumet_tnc |
| slew and capacitance | within Liberty's limits | tnc_branch 37 and 5 pins over at slow (5e15a88), plumet_tnc 133 and 148 (open) | signoff, both levels |
| flat timing, both levels, both modes, slow and fast | met | setup -1.125 ns at slow on the top's paths (open); hold +0.010 ns at fast; removal +0.314 ns at fast; in shift, recovery +7.501 ns at slow and removal +9.972 ns at fast on all 18,576 reset pins | `make flat-timing` |
| clk_dsp skew and insertion, all registers, flat | 0.7 ns, 5.1 ns | 0.495 ns, 4.560 ns at slow; 0.225 ns, 1.942 ns at fast | `make clock-skew` |
| clk_aux skew and insertion, all registers, flat | 0.5 ns, 4.6 ns | 0.202 ns, 1.168 ns at slow; 0.110 ns, 0.536 ns at fast | same |
| starting utilization | 56% | tnc_branch 61.0% routed, plumet_tnc strip 66.5% routed | `make utilization` |
| static IR drop per rail, each level's own and both | 2.0% branch, 1.0% top, 3.0% | branch 0.052% VDD, 0.034% VSS; top 0.436%, 0.380%; both 0.488%, 0.414% (the workload's activity, supply at the top's strap ends) | `make ir-drop` |
| LVS, DRC, grid, IR drop, crossings, equivalence, gate simulation, tnc_branch | pass | pass | signoff, tnc_branch, 5e15a88 |
| grid, IR drop, crossings, equivalence, gate simulation, plumet_tnc | pass | pass | signoff, plumet_tnc |
| LVS, DRC (partitions as checked blocks), routing, plumet_tnc | pass | pass | signoff, plumet_tnc |
| sign-off verdicts | SIGNOFF PASS | tnc_branch OPEN, electrical alone open (5e15a88); plumet_tnc OPEN, with antenna, slack, clocks, electrical, levels and mutants open | signoff, both levels |
| power at the bench workload | | tnc_branch 32.98 mW (5e15a88), plumet_tnc 165.74 mW | signoff, both levels |
| scan shift through every chain | no error | tnc_branch 19,703 shifts, plumet_tnc with the branches 67,145 shifts, 0 errors | `make scan-shift` |
| no unknown control output after reset (Icarus) | none | none at either level | `make reset-xprop` |
| 40,000-cycle random restart on the netlists, no output unknown | exact, within D + 32 | Icarus: 40,891 cycles, 8,108 samples exact over 18 restarts, excess 0, no unknown output (scan outputs apart); Verilator, seeds 3 to 42: 332,419 samples over 595 restarts, excess 0 | `make restart-sim`, 03ea217 |
| DCD solve, worst case | 1,800 cycles | 1,483 (68 TAPS + 939) | directed simulation of the top, dcc6b1d |

## Open items

Every miss below stands in `signoff/pending` with its figure and cause.

- **Cell count.** The design synthesizes to 141,368 cells at TAPS = 8, the value nearest the
  requirements' 83,000 (155,689 at 12). The breakdown by unit is in the run record "First
  cell count and the choice of TAPS". No function was padded or cut.
- **Top mutants.** `plumet_tnc` catches 25 of 30 mutants against 26 (run at 3c9b055). Its
  five survivors change no port output under any legal input: one is equivalent, one needs two
  ring accesses closer than the ring's frame spacing allows, and three lose a reset that only
  test_mode at 1 can bypass. The reasoning for each stands in `signoff/pending`.
- **Top routing.** The top's detailed route stops after six passes (`DROUTE_END_ITER`). With
  the strip's cells kept off the partitions' pin rows it leaves 66 markers, all in one patch
  of about 40 x 30 um where branch 2's aux bus crosses the tap store, and sign-off's routing,
  DRC and LVS pass on that database. The patch is fragile: rebuild 6, with tighter repair
  limits at global routing, left 127 markers there that sign-off read as 21 shorts. A
  keep-out column over each aux bus upset the solver's ring-clock tree and was dropped. The
  top's ECO stage repairs setup on extracted parasitics to +0.045 ns by its own reckoning,
  but routes its 455 touched nets again and still had 1,116 markers after its seven bounded
  passes, so the top's GDS and netlist come from the finish stage.
- **Top timing.** Setup misses by 1.125 ns on 76 endpoints, through scan flops and fanout
  buffers of drive 1 that carry up to 350 fF of routed strip wire. Nets that extract above
  250 fF read a median 2.4 times less at global routing, so repair before detailed routing
  does not see them. Hold is met.
- **Top antennas and clock slew.** Seven nets stay over the antenna ratio after the finish
  stage's single repair round (worst 622 against 200), and one register clock pin behind the
  tap store's branch 1 pending-clock gate sees 169 ps of slew at typical against 150 ps.
- **Slew and capacitance** are over their limits at both levels. At the branch, 37 slew and
  5 capacitance pins remain at slow, which the ECO's repair on extracted parasitics cannot
  rebuffer. The SRAMs' typical-corner slew limit is not repaired by the flow. The branch's 122
  ports have no port buffers, because buffers added in the ECO congested the pin rows. At the
  top, 133 slew and 148 capacitance pins remain on the strip's long wires, and 297 ports
  have no port buffer.
- **Flat timing** misses setup in the top's paths, as at the top alone. Clock skew and
  insertion across the levels meet their targets.
- **The partition floorplan** differs from the plan (review finding R-15) and has not had a
  review of its own.
- **TAPS = 13** would take the solver 23 cycles over its budget of 1,800; the design is
  built at 8.
- **Timing-driven global placement** stops with a segmentation fault at the top level.
- **The FIFO overflow** status (`sts_overflow`) is unreachable at the specified rates, so its
  two lines are the only ones of the branch that no run covers.
- **Scan outputs in func mode** are unknown in the four-state restart simulation in 7,138
  of its 40,891 cycles, until the last register of each chain is first loaded. The
  interface leaves them unspecified in func mode, and the simulation counts them apart.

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
| die of the floorplan (partitions in a row, 40 um channels, strip, margins) | 4,041.60 x 1,617.84 um = 6,538,662 um2 |

The floorplan's die is 7% larger than the ideal rectangle, because each partition is sized
at 56% on its own and the channels and margins add to it. Its area, 6,538,662 um2, is the
figure proposed for a goal on die_area_um2.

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
| `make layout` | both levels to GDS: the branch through its ECO and abstract, then the top against its views |
| `make signoff` | `make layout`, a full `signoff run` of each level, then every check below; it fails at the end if any did |
| `make flat-timing clock-skew` | flat timing of both netlists with each level's parasitics in both modes at slow and fast, clk_dsp and clk_aux skew and insertion over all registers, and each level's share of clk_dsp and of the rst_n bound |
| `make scan-shift reset-xprop` | shift through every scan chain with the DR-4 patterns, and the four-state reset simulation in Icarus |
| `make restart-sim` | 40,000 cycles of stops at random cycles of full-rate streams and restarts on the final netlists, four-state in Icarus with every output checked for unknowns, then 40 more seeds two-state in Verilator, all against the reference model; `make restart-sim-rtl` runs the same on the RTL |
| `make utilization ir-drop` | utilization of each level, and static IR drop per rail against each level's share, at the power of the bench's workload |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode) with a manifest, and the checks of the top's LEF, GDS and SDC |
