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

![tnc_branch after global placement, north up: the two banks at the north-east corner with their channel, the alignment buffer below them](doc/pictures/tnc_branch_place.png)

The specification, interface, integration notes, reset scheme and design review table are
in `doc/`, the run records in `runs/`. The bit-exact reference model is
`model/plumet_tnc.py`, and `model/gen_cases.py` writes the bench cases in `tests/cases/`.

The design is not signed off. No level has been routed yet, so no `signoff run` beyond the
function checks and the early constraint checks has been made.

## Targets and results

Figures are from the run and commit named beside them; placement figures rest on ideal
clocks, placement parasitics and the kit's SRAM views, so they are estimates of the routed
result.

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
| placed slow-corner WNS, tnc_branch | no worse than -0.43 ns | +0.032 ns | `make -C flow tnc_branch-timing`, 8863a9f |
| placed slow-corner WNS, plumet_tnc | no worse than -0.43 ns | -0.178 ns (branch 3's scan output to its pin) | `make -C flow plumet_tnc-timing`, 8863a9f |
| starting utilization, tnc_branch | 56% | 57.7% | `flow/check_floorplan.py`, 8863a9f |
| starting utilization, plumet_tnc strip | 56% | 56.3% | same |
| early sign-off (lock, sdc, constrained, exceptions) | pass | pass at both levels | `signoff run --early`, CI dry run at 6d399f5 |
| DCD solve, worst case | 1,800 cycles | 1,483 (68 TAPS + 939) | directed simulation of the top, dcc6b1d |
| clk_dsp skew and insertion; clk_aux, branch registers | 0.7 ns, 5.1 ns; 0.5 ns, 4.6 ns | 0.595 ns, 2.30 ns; 0.082 ns, 0.87 ns (branch alone, placement parasitics) | `make -C flow tnc_branch-cts`, run record "tnc_branch clock tree and global route" |
| global-route overflow, tnc_branch | 0 | 102 | `make -C flow tnc_branch-route`, 8863a9f |
| setup, hold, recovery, removal, gating in both modes | met | not measured | not routed |
| static IR drop, top and partition | 1.0%, 2.0% | not measured | not routed |
| 40,000-cycle restart simulation on the netlists | exact | not run | no final netlist |

## Open items

- **Cell count.** The design synthesizes to 141,368 cells at TAPS = 8, the value nearest the
  requirements' 83,000 (155,689 at 12). The breakdown by unit is in the run record "First
  cell count and the choice of TAPS": `fir_mac` (13,237), `cov_engine` (7,002) and
  `farrow_delay` (6,342) hold most of the branch, and each tap moves only about 3,600 cells.
  No function was padded or cut.
- **Top mutants.** `plumet_tnc` catches 25 of 30 mutants against 26; its five survivors change
  no port output under any legal input and stand in `signoff/pending` with the reason.
- **Routing, GDS and the full sign-off** of both levels are not made yet, so skew and
  insertion across both levels, slack after extraction, recovery and removal on the
  2,814-flop branch reset tree, IR drop, DRC and LVS are unmeasured. The branch's clock tree
  is built and closes setup and hold at placement parasitics, but its global route still
  overflows by 102: single nets from the bank channel (a bank's clock leaf, covariance
  registers) cross the lower bank, where the vertical capacity is zero. The top has no
  clock tree yet. The placement figures are estimates.
- **The external clock latency** that the chip must give the registers launching rx and
  capturing cor (review finding R-11) is not final. The branch's first clock tree gives a
  mean clk_dsp arrival of 1.86 ns at the slow corner on placement parasitics, without the
  top's trunk and root gate; the port budgets already count from the mean clock arrival.
- **Project scripts not written yet:** flat timing across both levels, clock skew and
  insertion over both netlists, the scan shift simulation through every chain with the DR-4
  patterns, the four-state reset simulation, the 40,000-cycle restart simulation on the
  netlists, and static IR drop per rail.
- **TAPS = 13** would take the solver 23 cycles over its budget of 1,800; the design is
  built at 8.
- **Timing-driven global placement** stops with a segmentation fault at the top level, which
  is therefore placed without it and repaired after placement.
- **The FIFO overflow** status (`sts_overflow`) is unreachable at the specified rates, so its
  two lines are the only ones of the branch that no run covers.

## Tools

The project needs the machine's `signoff` command, which makes the sign-off checks (only
its SIGNOFF PASS signs a level off), OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2
platform, Yosys with `read_slang`, Verilator 5, KLayout's Python module, Python 3 with
pytest, and GNU make. Build products go to `build/`, which may be a link to a cache folder.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case regeneration check, bench, coverage and mutants of both levels, the branch through global placement with its checks, early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make count` | synthesis of both levels and the cell count by unit |
| `make place` | both levels through global placement, with their timing reports |
| `make -C flow tnc_branch-picture` | the layout picture of the placed branch |
