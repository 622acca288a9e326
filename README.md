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

Release 1.0. The block is **signed off**. The whole `make signoff` on the
closure build gave `SIGNOFF PASS lambro_ce: 30 passed; not applicable:
frozen, levels, faults, record`, and the project's own checks passed on the
same build. That build was made from an empty `build/` by the flow of commit
7059d12, which the later commits have not changed. `signoff run --release` on
the same build then gave `SIGNOFF PASS lambro_ce: 31 passed`, with its figures
within the record. Every figure below comes from the closure run
(`runs/closure.rst` has the record, `runs/signoff.csv` its figures).

| target | limit | measured | run |
|---|---|---|---|
| setup slack, `clk` 8.695 ns, slow corner, func and shift | >= 0 | +0.148 ns (func), +6.10 ns (shift) | closure |
| hold slack, fast corner, func and shift | >= 0 | +0.080 ns | closure |
| outline | 2,128 x 1,596 um frozen, at most 3,396,300 um2 | 2,128 x 1,596 um, 3,396,288 um2 | closure |
| utilization over the L | 52% | 51.9% (`scripts/check_floorplan.tcl` on the final database) | closure |
| placed cells | about 64,000 planned, corrected from the first estimate of 32,000 after trial synthesis | 64,616 (49,863 mapped cells without synthesis buffers); the solver lanes, picker and interpolator, which the lane count does not scale, hold the excess | closure |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | no signal wire on TopMetal1 or TopMetal2 | closure |
| static IR drop per rail, fed at the chip's TopMetal2 straps | at most 3% | 0.13% VDD, 0.11% VSS | closure |
| router violations, antennas | 0 | 0, 0 | closure |
| DRC (KLayout, 862 rules, macros as black boxes) | 0 | 0 | closure |
| LVS | clean | clean, 187,757 instances | closure |
| slew at SRAM inputs, slow corner | 0.595 ns | 0.415 ns worst (`u_corr_buf0` `A_BIST_BM[12]`) | closure |
| clock-pin slew, typical corner | 150 ps | 106 ps | closure |
| port-register skew, `clk`, slow corner | 500 ps | 197 ps | closure |
| estimate time, last captured symbol to `apb_irq` | at most 25,000 cycles | 21,956 longest, 21,851 mean of 6 | closure (bench, workload run) |
| segment strobe to first tap word | at most 4 cycles | 4 cycles in every burst | closure (bench) |
| lane registers within two rows of their site | 2 rows | 0 rows (2,196 registers) | closure (floorplan check) |
| bench on RTL, synthesized and final netlists | all pass | 12 of 12, 24 of 24 gate-level | closure |
| coverage | 90% lines and branches | 99.4% lines, 98.1% branches | closure |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 85% | closure |
| equivalence, RTL against layout, crossings | pass | pass | closure |
| scan shift through all 16 chains | pass | pass | closure (`scripts/scan_shift_check.sh`) |
| four-state reset check | no unknown output | pass | closure (`scripts/reset_x_check.sh`) |
| power, workload | | 35.4 mW (19.1 mW clock) | closure |

## Open items and known weaknesses

Nothing is open for sign-off, and `signoff/pending` has been removed. What
remains is listed plainly:

- Four mutant survivors (17, 92, 100, 101) change no output that the documents
  define. `runs/mutant_survivors.rst` names the logic of each.
- The sign-off DRC notes that density was not checked, and treats the macros
  as black boxes. We have not run the kit's density rules or the stricter
  antenna deck on the GDS.
- The bench's reference-sequence constants were not compared with the ATSC
  text, which is not on this machine.
- The worst capacitance is 292 fF against the 300 fF limit, on
  `u_matrix_store.dout[37]_reg/Q`.
- In the flow's own constraints `scan_en` is left free, so the ECO stage
  reports a 0.5 ns setup miss from `scan_en` to a clock gate's test enable.
  Sign-off holds `scan_en` at 0 in the functional mode and times it at 25 MHz
  in shift, where it passes.
- The final netlist holds 4,934 tie-high cells. We take them to hold the
  reset pins of flops that have no reset in the RTL, since every flop of the
  kit has one, but have not traced each of them.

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
