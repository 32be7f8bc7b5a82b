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

FILL_STATUS

## Targets and results

Figures are from the run named beside them, on the build of both levels at 683fb8f (run
record "Closure rebuild of both levels") unless another commit is named. "signoff" means a
full `signoff run` of that level's configuration, which the runs record in
`runs/signoff.csv`; the project's own checks are the make targets named, run on the final
netlists and databases of that build.

FILL_TABLE

## Open items

Every miss below stands in `signoff/pending` with its figure and cause.

FILL_OPEN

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
| `make layout` | both levels to GDS: the branch through its ECO and abstract, then the top against its views |
| `make signoff` | `make layout`, a full `signoff run` of each level, then every check below; it fails at the end if any did |
| `make flat-timing clock-skew` | flat timing of both netlists with each level's parasitics in both modes at slow and fast, clk_dsp and clk_aux skew and insertion over all registers, and each level's share of clk_dsp and of the rst_n bound |
| `make scan-shift reset-xprop` | shift through every scan chain with the DR-4 patterns, and the four-state reset simulation in Icarus |
| `make restart-sim` | 40,000 cycles of stops at random cycles of full-rate streams and restarts on the final netlists, four-state in Icarus with every output checked for unknowns, then 40 more seeds two-state in Verilator, all against the reference model; `make restart-sim-rtl` runs the same on the RTL |
| `make utilization ir-drop` | utilization of each level, and static IR drop per rail against each level's share, at the power of the bench's workload |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode) with a manifest, and the checks of the top's LEF, GDS and SDC |
