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

The design is not signed off. Both levels are taken to GDS by `make layout` and through the
full sign-off by `make signoff`; the misses of the last such run are listed in
`signoff/pending` and below.

## Targets and results

Figures are from the run and commit named beside them. "signoff" means a full `signoff run`
of that level's configuration; the project's own checks are the make targets named.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| clk_dsp cycles per corrected sample, each branch | at most 15 | 15 | `signoff run --only lock,design,bench`, both levels, 6d399f5 |
| main path latency, rx valid to cor valid | at most 20 cycles | 8 | same |
| restarted branch exact within its integer delay plus | 32 samples | 0 | same |
| mutants caught, tnc_branch (all, control) | 85%, 70% | 96.7%, 80% | `--only coverage,mutants`, d81353f |
| mutants caught, plumet_tnc (all, control) | 85%, 70% | 83.3%, 80% (open) | `--only coverage,mutants`, dcc6b1d |
| line and branch coverage, tnc_branch | 90% | 99.6%, 99.6% | d81353f |
| line and branch coverage, plumet_tnc | 90% | 99.1%, 98.9% | dcc6b1d |
| cells, 4 x branch + top | about 83,000 | 4 x 30,689 + 18,612 = 141,368 at TAPS = 8 | `make count`, 2d59eb4 |
| global-route overflow, tnc_branch | 0 | 0 | run record "tnc_branch clock tree and global route", run 7 |
| router violations and antennas, tnc_branch | 0 | 0 and 0 | same, ECO |
| setup at slow, tnc_branch | met | -0.582 ns on 5 Farrow endpoints (open) | signoff, tnc_branch |
| hold, recovery, removal, gating, tnc_branch, both modes | met | met | signoff, tnc_branch |
| slew and capacitance, tnc_branch | within Liberty's limits | 36 and 5 pins over at slow, 3 SRAM inputs at typical (open) | signoff, tnc_branch |
| clk_dsp skew and insertion, branch registers | 0.7 ns, 5.1 ns | 0.200 ns, 1.902 ns at slow | run record "tnc_branch clock tree and global route", run 7, placement parasitics |
| clk_aux skew and insertion, branch registers | 0.5 ns, 4.6 ns | 0.251 ns, 1.057 ns at slow | same |
| LVS, antenna, grid, IR drop, crossings, equivalence, gate simulation, tnc_branch | pass | pass | signoff, tnc_branch |
| scan shift through every chain, tnc_branch final netlist | no error | 19,703 shifts, 0 errors | `make scan-shift-tnc_branch` |
| no unknown control output after reset, tnc_branch final netlist | none | none in 399 samples | `make reset-xprop-tnc_branch` |
| DCD solve, worst case | 1,800 cycles | 1,483 (68 TAPS + 939) | directed simulation of the top, dcc6b1d |

## Open items

- **Cell count.** The design synthesizes to 141,368 cells at TAPS = 8, the value nearest the
  requirements' 83,000 (155,689 at 12). The breakdown by unit is in the run record "First
  cell count and the choice of TAPS": `fir_mac` (13,237), `cov_engine` (7,002) and
  `farrow_delay` (6,342) hold most of the branch, and each tap moves only about 3,600 cells.
  No function was padded or cut.
- **Top mutants.** `plumet_tnc` catches 25 of 30 mutants against 26; its five survivors change
  no port output under any legal input and stand in `signoff/pending` with the reason.
- **Branch setup.** The Farrow lanes' Horner multiplier (22 x 15 bits with its operand mux)
  misses the 8.68 ns cycle by 0.58 ns at the slow corner after routing. One ECO round took the
  flow's own figure from -0.436 to -0.284 ns; sign-off's extraction reads -0.582 ns.
- **Branch slew and port buffers.** 36 pins over the slew limit and 5 over the capacitance
  limit at slow, the alignment buffer's data inputs over the SRAM's slew limit at the typical
  corner (which the flow does not repair), and 122 ports with no port buffer.
- **The partition floorplan** differs from the plan: the banks stand along the north and
  south edges (review finding R-15), which has not had a review of its own.
- **The external clock latency** that the chip must give the registers launching rx and
  capturing cor (review finding R-11) is the partitions' mean clk_dsp arrival, about 4.1 to
  4.2 ns at the slow corner on the top's placement parasitics.
- **TAPS = 13** would take the solver 23 cycles over its budget of 1,800; the design is
  built at 8.
- **Timing-driven global placement** stops with a segmentation fault at the top level, which
  is therefore placed without it and repaired after placement.
- **The FIFO overflow** status (`sts_overflow`) is unreachable at the specified rates, so its
  two lines are the only ones of the branch that no run covers.
- **The restart simulation** stops branches only between sample streams, never during one,
  because the reference model cannot say which samples a branch stopped in mid-stream accepts.
  It is two-state, so unknowns show only as differences from the model.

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
| `make flat-timing clock-skew` | flat timing of both netlists with each level's parasitics in both modes at slow and fast, and clk_dsp and clk_aux skew and insertion over all registers |
| `make scan-shift reset-xprop` | shift through every scan chain with the DR-4 patterns, and the four-state reset simulation in Icarus |
| `make restart-sim` | 40,000 cycles of random stops and restarts under traffic on the final netlists, against the reference model |
| `make utilization ir-drop` | utilization of each level, and static IR drop per rail against each level's share |
