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

Release 1.0. The block is **signed off**. A whole `make signoff` from a clean
checkout of commit 94b0a06 in a folder of its own, with an empty `build/`,
gave `SIGNOFF PASS lambro_ce: 29 passed; not applicable: lock, frozen,
levels, faults, record` (the lock is N/A only because that folder has no
locked copy beside it), and the project's own checks passed on the same
build. That run is the *release* run, and every figure below comes from it
(`runs/closure.rst` has the record, `runs/signoff.csv` its figures). Its
first sign-off attempt failed only `rebuilt`, because synthesis in that folder
gave another netlist than in our working checkout (`runs/synthesis_repeat.rst`).
Its views were then committed (`make update-views`) and the whole sign-off
was run again on the same build. The working checkout's own build, the
*closure* run, had also passed the whole sign-off and `signoff run
--release`.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, `clk` 8.695 ns, slow corner, func and shift | >= 0 | +0.165 ns (func), +4.06 ns (shift) | release |
| hold slack, fast corner, func and shift | >= 0 | +0.081 ns | release |
| outline | 2,128 x 1,596 um frozen, at most 3,396,300 um2 | 2,128 x 1,596 um, 3,396,288 um2 | release |
| utilization over the L | 52% | 52.0% (`scripts/check_floorplan.tcl` on the final database) | release |
| placed cells | about 64,000 planned, corrected from the first estimate of 32,000 after trial synthesis | 65,169 (50,343 mapped cells without synthesis buffers); the solver lanes, picker and interpolator, which the lane count does not scale, hold the excess | release |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | no signal wire on TopMetal1 or TopMetal2 | release |
| static IR drop per rail, fed at the chip's TopMetal2 straps | at most 3% | 0.16% VDD, 0.13% VSS | release |
| router violations, antennas | 0 | 0, 0 | release |
| DRC (KLayout, 862 rules, macros as black boxes) | 0 | 0 | release |
| LVS | clean | clean, 188,460 instances | release |
| slew, slow corner | Liberty limits | 0 pins over, nearest `u_corr_buf1` `A_BIST_EN` at 0.949 ns against 1 ns | release |
| clock-pin slew, typical corner | 150 ps | 115 ps | release |
| port-register skew, `clk`, slow corner | 500 ps | 188 ps | release |
| estimate time, last captured symbol to `apb_irq` | at most 25,000 cycles | 21,956 longest, 21,851 mean of 6 | release (bench, workload run) |
| segment strobe to first tap word | at most 4 cycles | 4 cycles in every burst | release (bench) |
| lane registers within two rows of their site | 2 rows | 0 rows (2,196 registers) | release (floorplan check) |
| bench on RTL, synthesized and final netlists | all pass | 12 of 12, 24 of 24 gate-level | release |
| coverage | 90% lines and branches | 99.4% lines, 98.1% branches | release |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 85% | release |
| equivalence, RTL against layout, crossings | pass | pass | release |
| scan shift through all 16 chains | pass | pass | release (`scripts/scan_shift_check.sh`) |
| four-state reset check | no unknown output | pass | release (`scripts/reset_x_check.sh`) |
| views check | pass | pass | release (`scripts/check_views.tcl`) |
| power, workload | | 35.0 mW (18.7 mW clock) | release |

## Open items and known weaknesses

Nothing is open for sign-off, and `signoff/pending` has been removed. What
remains is listed plainly:

- Synthesis repeats exactly only for a checkout at the same path. A checkout
  in another folder synthesizes another netlist, whose Liberty views differ
  from the committed ones by more than the `rebuilt` check allows, so
  `make signoff` there fails `rebuilt` until `make update-views` is run. The
  committed views are the release run's. Our working checkout's build (the
  closure run) passed with its own views.
- Four mutant survivors (17, 92, 100, 101) change no output that the documents
  define. `runs/mutant_survivors.rst` names the logic of each.
- The sign-off DRC notes that density was not checked, and treats the macros
  as black boxes. We have not run the kit's density rules or the stricter
  antenna deck on the GDS.
- The bench's reference-sequence constants were not compared with the ATSC
  text, which is not on this machine.
- In the flow's own constraints `scan_en` is left free, so the ECO stage
  reports a 0.5 ns setup miss from `scan_en` to a clock gate's test enable.
  Sign-off holds `scan_en` at 0 in the functional mode and times it at 25 MHz
  in shift, where it passes.
- The closure build's final netlist holds 4,934 tie-high cells. We take them
  to hold the reset pins of flops that have no reset in the RTL, since every
  flop of the kit has one, but have not traced each of them.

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
through global placement, `signoff run --early` on the placed database, the
floorplan check and the scan shift check, each check also on its planted
fault. It took 9 minutes in a clean clone.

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

From an empty `build/`, the flow to GDS took 40 minutes on 8 threads.

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks, budgets,
  floorplan and power grid
- `doc/interface.rst`: ports, tap link, registers and what each reset does
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: faults found in the plan and the tests that cover
  them
- `runs/`: the table of runs and a record of each run that decided something
