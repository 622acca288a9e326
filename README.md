# Lambro-CE

Lambro-CE is the training-field least-squares channel estimator of a mobile
8-VSB demodulator. Once per field it correlates the received field sync
against the 728 known training symbols over 768 lags, keeps the 16 strongest
lags, solves the normal equations for their amplitudes with a four-lane
LDL-transpose solver, and sends the equalizer 16 taps per segment on a
valid/ready link, each interpolated linearly across the field. It is hardened
as one flat L-shaped block on IHP SG13G2 at 115 MHz with five SRAM macros, by
our own Yosys and OpenROAD Tcl flow driven by make.

![routed layout](runs/layout_routed.png)

## Status

Release 1.0.1. The block is **signed off**, and every clean checkout now
builds the same netlist, layout and views. Two clean checkouts of commit
250e1bc, at paths of different lengths, each beside the locked copy of the
limits and from an empty `build/`, ran `make signoff`:

| run | checkout | result |
|---|---|---|
| release-1 | `/work/lce_r1` (12 characters), commit 250e1bc, with `--record`, then `make update-views` | `SIGNOFF PASS lambro_ce: 30 passed; not applicable: frozen, levels, faults, record`, lock passed; the record and the views came out unchanged (`git status` clean) |
| release-2 | `/work/lambro_ce_release_1_0_1_second_checkout` (45 characters), commit 250e1bc, no `update-views` | `SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels, faults`, lock and record passed |

The two ran side by side. Afterwards `signoff run --release` on release-2's
build, in the same clean checkout, also gave `SIGNOFF PASS lambro_ce: 31
passed`, with every release bar met. In each, our own checks passed on the same build
first (four-state reset, floorplan, scan shift and views, each also failing
on its planted faults). Every database from synthesis to the final one, the
final DEF and netlist, the SPEF, the LEF and both Liberty models were equal
byte for byte in both runs and in the working checkout's build (the SPEF apart
from its `*DATE` line, the GDS apart from its date fields).

Every figure below is from run *release-1*, named with its commit; the
working checkout's build of the same flow (run *shared-ties*, commit 21e1b6e),
from which the committed views and `runs/signoff.csv` were first taken, and
release-2 gave the same figures: of the 90 in each sign-off report, only the
RTL simulation's run time differed. `runs/release_1_0_1.rst` has the record.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, `clk` 8.695 ns, slow corner, func and shift | >= 0 | +0.206 ns (func), +3.95 ns (shift) | release-1 |
| hold slack, fast corner, func and shift | >= 0 | +0.081 ns | release-1 |
| outline | 2,128 x 1,596 um frozen, at most 3,396,300 um2 | 2,128 x 1,596 um, 3,396,288 um2 | release-1 |
| utilization over the L | 52% | 51.1% (`scripts/check_floorplan.tcl` on the final database) | release-1 |
| placed cells | about 64,000 planned, corrected from the first estimate of 32,000 after trial synthesis | 61,786 (50,699 mapped cells without synthesis buffers) | release-1 |
| data and clock transitions, slow corner | 1.0 ns (specification, Timing budgets) | 0 pins over; worst `place19403/A` at 0.981 ns | release-1 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | no signal wire on TopMetal1 or TopMetal2 | release-1 |
| static IR drop per rail, fed at the chip's TopMetal2 straps | at most 3% | 0.22% VDD, 0.20% VSS | release-1 |
| router violations, antennas | 0 | 0, 0 | release-1 |
| DRC (KLayout, macros as black boxes) | 0 | 0 | release-1 |
| LVS | clean | clean, 183,927 instances | release-1 |
| clock-pin slew, typical corner | 150 ps | 117 ps | release-1 |
| port-register skew, `clk`, slow corner | 500 ps | 190 ps | release-1 |
| estimate time, last captured symbol to `apb_irq` | at most 25,000 cycles | 21,956 longest, 21,851 mean of 6 | release-1 (bench, workload run) |
| segment strobe to first tap word | at most 4 cycles | 4 cycles in every burst | release-1 (bench) |
| lane registers within two rows of their site | 2 rows | 0 rows (2,196 registers) | release-1 (floorplan check) |
| bench on RTL, synthesized and final netlists | all pass | bench 16 of 16, gate-level 24 of 24 | release-1 |
| coverage | 90% lines and branches | 99.4% lines, 98.1% branches | release-1 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 85% | release-1 |
| equivalence, RTL against layout, crossings | pass | pass | release-1 |
| one netlist at any checkout path | byte for byte | equal (`make synthesis-repeat`, in CI) | release-1, release-2, CI |
| scan shift through all 16 chains | pass | pass | release-1 (`scripts/scan_shift_check.sh`) |
| four-state reset check | no unknown output | pass | release-1 (`scripts/reset_x_check.sh`) |
| views check | pass | pass | release-1 (`scripts/check_views.tcl`) |
| power, workload | | 35.1 mW (18.8 mW clock) | release-1 |

### What changed from 1.0, and why

- Synthesis followed the checkout's path: Yosys's `splitnets` created wires in
  the order of their addresses in memory. A `sort` after each `splitnets`
  removes that, the single-thread and `setarch -R` workarounds are gone, and
  CI synthesizes a second copy at a longer path and compares the netlists
  byte for byte (`runs/synthesis_repeat.rst`). The resulting netlist is a new
  one (105,366 cells against 103,691), closed here.
- Every net has a 1.0 ns transition limit, an eighth of the core period
  rounded down; the library's 2.5 ns had let a data net on release 1.0's worst
  path slew at 2.22 ns.
- The flow's constraints bound `scan_en` and `scan_mode` by the 40 ns shift
  clock, as the new Scan test section of the specification states; release
  1.0's flow reported a 0.5 ns miss on a path that no mode times. The flow's
  last ECO round now ends with no violating endpoint; the one miss it starts
  from (-0.176 ns at a clock gate's enable, on the first round's estimated
  wires) is in the record.
- Eight reset pins of one register share a tie-high cell (783 cells for
  4,926 pins, against one each), which took the new netlist from 52.2% to
  50.9% of the L at global route.
- The ECO round checks placement right after legalization, and legalizes
  again with every cell free when the check fails.
- New reports: tie cells by the pins they drive (`make tie-loads`), the
  slowest data transitions and worst setup path by mode (`make
  timing-excerpt`), both in `runs/release_1_0_1.rst`.

## Open items and known weaknesses

Nothing is open for sign-off, and `signoff/pending` does not exist. What
remains is listed plainly:

- Four mutant survivors (17, 92, 100, 101) change no output that the documents
  define. `runs/mutant_survivors.rst` names the logic of each.
- The sign-off DRC notes that density was not checked, and treats the macros
  as black boxes. We have not run the kit's density rules or the stricter
  antenna deck on the GDS.
- The bench's reference-sequence constants were not compared with the ATSC
  text, which is not on this machine.
- The timing models cover the functional mode only; for scan timing the chip
  times the block flat from the netlist, SPEF and shift SDC. Neither sign-off
  mode times a change of `scan_en` or `scan_mode`; only the flow bounds them.
- The ECO legalizer's overlap with locked cells was worked round (a second,
  free legalization), not traced inside OpenROAD.
- The tie-high cells are shared only among the bits of one register; cells of
  other registers placed beside them still have ties of their own.

## Using the repository

Tools the project needs, all on the machine image: `signoff` (the sign-off
command, which alone judges the design), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy and pytest,
and make. The IHP SG13G2 kit is read from `$PDK_ROOT` and
`$FLOW_HOME/platforms`.

The test command, which CI runs, is:

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset check, the flow
through global placement, the synthesis repeat check (a second copy of the
checkout at a longer path must give the same netlist byte for byte),
`signoff run --early` on the placed database, the floorplan check and the scan
shift check, each check also on its planted fault. It took 10.6 minutes in a clean clone of commit 21e1b6e with an empty HOME.

Other targets, all under `build/lambro_ce/` with one checkpoint per stage:

| target | builds or runs |
|---|---|
| `make place`, `make cts`, `make route` | the flow to that stage |
| `make finish` | two ECO rounds on the routed database, fill, final database and GDS |
| `make views` | GDS, LEF abstract, Liberty at the slow and fast corners, netlist, SPEF at both corners, SDC by mode |
| `make update-views` | checks the built views and copies the LEF and Liberty files into `views/` |
| `make check-views`, `make check-views-fault` | the views check, and its planted faults |
| `make port-register-clocks` | clock insertion delay and skew at the port registers |
| `make feed-points` | the IR-drop feed points in `signoff/lambro_ce.feeds.toml` |
| `make signoff` | our own checks on the final database, then the whole sign-off run (about 35 minutes) |
| `make layout-picture` | the two pictures in `runs/` |
| `make synthesis-repeat` | synthesis from a copy at a longer path, compared byte for byte |
| `make timing-excerpt` | the slowest data transitions and worst setup path of each mode |
| `make tie-loads`, `make tie-loads-fault` | tie cells by the pins they drive, and its planted fault |

From an empty `build/`, the flow to GDS took 45 minutes on 8 threads, and the whole `make signoff` 83 minutes (run release-1, with release-2 running beside it).

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks, budgets,
  floorplan and power grid
- `doc/interface.rst`: ports, tap link, registers and what each reset does
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: faults found in the plan and the tests that cover
  them
- `runs/`: the table of runs and a record of each run that decided something
