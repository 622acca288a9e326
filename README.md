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

Release 1.2 (commit 8174d2d, whose flow inputs, record and views are those
of 4de906f), the tape-out base, is the signed-off release: fill over the L,
spare cells, timing bounded with the fill, and timing views of scan shift,
with release 1.1's RTL and every figure of 1.1 held. Release 1.1 (commit
fb4ecfb) is the previous one. Commit 8afe6c8 and later add antenna figures
to the LEF abstract from the same final database, signed off by run
release-1.2.1-d (see the open items).

### Release 1.2

Two clean checkouts of 8174d2d, at a 10-character and a 46-character path,
each beside the locked copy of the limits and each from an empty `build/`
(a link to a new, empty folder), ran the whole flow and `make signoff` side
by side on 8 threads each: *release-1.2-c* with `SIGNOFF_FLAGS=--record`
and then `make update-views`, *release-1.2-d* with neither. `signoff run
--release` then ran once on release-1.2-c's build (*release-1.2-e*).

| run | checkout | result |
|---|---|---|
| release-1.2-c | 10-character path, commit 8174d2d, empty `build/`, `--record`, then `make update-views` | `SIGNOFF PASS lambro_ce: 30 passed; not applicable: frozen, levels, faults, record`; lock and rebuilt (6 of 6) passed, goals 3 of 3; the record and the views came out unchanged (`git status` clean) |
| release-1.2-d | 46-character path, commit 8174d2d, empty `build/`, neither | `SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels, faults`; lock, rebuilt (6 of 6) and record (17 of 17) passed, goals 3 of 3 |
| release-1.2-e | release-1.2-c's checkout and build at 8174d2d, `signoff run --release` with its own output folder | `SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels, faults`, in 32 minutes; the kit's extra DRC rules were not run, as for any release of over 10,000 cells (the whole runs ran them) |
| release-1.2-r | release-1.2-b's build (commit 4de906f, equal to release-1.2-c's byte for byte), `signoff run --release` | `SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels, faults`, in 36 minutes; the kit's extra DRC rules were not run, as for any release of over 10,000 cells (the whole runs ran them) |

The two builds are equal byte for byte to each other and to the earlier
release runs release-1.2-a and release-1.2-b (whose builds began empty at
2887e31 and were rerun from the first ECO round at 4fc94f5; their rows are in
`runs/release_1_2.rst`): the synthesized netlist, every checkpoint from the
floorplan to the final database, the filled GDS and all views; the SPEF
views differ only in their date line. From an empty `build/` to the views
took 2 hours 20 minutes (detailed routing 30 minutes, the ECO rounds 26, 23
and 12 minutes, each round's extraction, fill and extraction with fill 11
to 12 minutes), and `make signoff` about 50 minutes after that, with the
other checkout's run beside it.

Our own checks passed on the build before each sign-off run: the four-state
reset check, the floorplan and scan shift checks, the views check and the
spare and clock reserve checks, each also failing on its planted faults.
Every figure below is from run release-1.2-a, whose build is release-1.2-a2's;
release-1.2-b, release-1.2-c and release-1.2-d gave the same figures. `runs/release_1_2.rst` has the record.

| target | limit | measured | run |
|---|---|---|---|
| power on the bench's workload, typical corner, extracted parasitics | at most 28.0 mW (goal) | 17.46 mW | release-1.2-a |
| setup slack, `clk` 8.695 ns, slow corner, func | >= 0 | +0.249 ns | release-1.2-a |
| hold slack, fast corner | >= 0 | +0.081 ns | release-1.2-a |
| timing bound with fill: late paths with the metal fill, early without, both modes and corners | >= 0 | +0.042 ns setup, +0.046 ns hold (`make fill-timing` on release-1.2-b's build) | release-1.2-b |
| data transitions | 1.0 ns, SRAM inputs 0.595 ns | 0 pins over; least slack an SRAM input at 0.468 ns | release-1.2-a |
| port-register skew, `clk`, slow corner | 500 ps | 359 ps | release-1.2-a |
| clock-pin slew, typical corner | 150 ps | 130 ps | release-1.2-a |
| static IR drop per rail, fed at the chip's TopMetal2 straps | at most 3% | 0.12% VSS, 0.10% VDD | release-1.2-a |
| outline | 2,128 x 1,596 um frozen | 2,128 x 1,596 um | release-1.2-a |
| placed cells, spares included | about 64,000 | 64,173 | release-1.2-a |
| utilization over the L, spares included | 52% | 50.7% of the core with the macros (flow report) | release-1.2-a |
| density over the L and in every window of the block (kit's deck, `make density`) | each minimum and maximum | no marker of the block; least Metal2 36.6% and Metal3 37.3% over the L against 35% | release-1.2-b |
| DRC with the kit's extra rules, filled GDS; LVS | 0; clean | 0 markers of 862 rules; clean (ended 2,546 and 859 s into the run) | release-1.2-a |
| router violations, antennas | 0 | 0, 0 | release-1.2-a |
| fanout, clock nets included | 8 | no pin over | release-1.2-a |
| estimate time, last captured symbol to `apb_irq` | at most 25,000 cycles | 21,956 longest, 21,851 mean of 6 | release-1.2-a (bench) |
| bench on RTL, synthesized and final netlists | all pass | bench 16 of 16, gate-level 24 of 24 | release-1.2-a |
| coverage, locked bench alone | 90% lines and branches | 99.2% lines, 96.6% branches | release-1.2-a |
| mutants, locked bench alone | 85%, and 70% in control | 30 of 30, 16 of 20 in control | release-1.2-a |
| equivalence, RTL against layout, crossings | pass | pass | release-1.2-a |
| views: LEF, Liberty of func and shift at slow and fast, spare list | rebuilt equal to the committed | 6 of 6 | release-1.2-a2, release-1.2-b |
| spare clusters, and a free clock load within 150 um of each spare flop | about 1%, every row point within about 150 um | 78 clusters, 1.2%, 124.2 um (272 um in the macros' row pockets); 4 reserve buffers | release-1.2-a |

What release 1.2 adds, and why:

- Spare clusters (two NAND, two NOR, two inverters, a buffer, a multiplexer,
  an and-or-invert and a plain reset flop, inputs tied low, outputs open) on
  a 180 um grid after global placement, fixed once legal, and a net of the
  `clk` tree with a load to spare within 150 um of each spare flop, given by
  a reserve buffer where the tree has none. The flow checks both at every
  later stage, supply pins included. `views/lambro_ce_spares.tsv` lists them.
- Decap cells in the rows before detailed routing, for the Activ density.
- The block's own fill over the L (`flow/fill.py`), drawn into the GDS after
  streaming, and `make density`, the kit's density deck on a copy that
  carries the L as its boundary.
- Timing with the fill: sign-off's extraction does not see the fill, so
  `make fill-timing` bounds it, with the metal fill extracted as grounded
  metal on late paths and without it on early paths. The fill slowed long
  data wires by about 6%; with release 1.1's ECO rounds the final layout's
  bound read -0.216 ns (run work-1.2b). The ECO rounds now fill and extract
  their start and repair setup on that slow-corner extraction, to 0.1 ns.
- Data slews in the ECO rounds: `repair_design` on the routed database has no
  estimated parasitics and falls back to wire-load models, and left a net at
  1.005 ns through three rounds (run work-1.2d). The rounds now read the
  timer's slew report on their start's extraction, with each pin's own limit,
  and size up the driver of every net with a pin within 10% of its limit, or
  buffer it where no larger size exists. They add no buffer smaller than
  `sg13g2_buf_2`, and a third round mends what the second leaves.
- Slow and fast Liberty models of the scan shift mode beside the functional
  ones (`views/lambro_ce_shift_slow.lib`, `_fast.lib`), checked by the views
  check and compared by sign-off's rebuilt check.
- R6-1: a tree built without the gates' insertion delay gained setup at the
  tree stage but put the gated port registers up to 0.9 ns after the ungated
  ones, against the port-register skew bar of 0.5 ns, so it was undone; the
  tree is release 1.1's.
- The reserve clock buffers' supplies are connected before they are kept
  from repair, and the flow's reserve check fails on any open supply pin.

### Release 1.1 (previous)

The block is **signed off** at its power goal: 17.4 mW on the
bench's workload against at most 28.0 mW, with every check of release 1.0.1
held. Two clean checkouts of commit fb4ecfb, at paths of different lengths,
each beside the locked copy of the limits and from an empty `build/`, ran
`make signoff` side by side (runs a and b); once that machine had been
replaced, a third clean checkout did the same on its successor (run c):

| run | checkout | result |
|---|---|---|
| release-1.1-a | 9-character path, commit fb4ecfb, with `--record`, then `make update-views` | `SIGNOFF PASS lambro_ce: 30 passed; not applicable: frozen, levels, faults, record`, lock and rebuilt passed, goals 3 of 3; the record and the views came out unchanged (`git status` clean) |
| release-1.1-b | 43-character path, commit fb4ecfb, no `update-views` | `SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels, faults`, lock, rebuilt and record (17 of 17) passed, goals 3 of 3 |
| release-1.1-c | 32-character path, commit 5f4acf9 (flow inputs equal fb4ecfb's), on a replaced machine, no `update-views` | `SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels, faults`, lock, rebuilt and record (17 of 17) passed, goals 3 of 3, the same figures, `git status` clean |

In each, our own checks passed on the same build first (four-state reset,
floorplan, scan shift and views, each also failing on its planted faults).
The synthesized netlist, every checkpoint we compared (clock tree, routed,
final database) and the netlist, LEF and both Liberty views were equal byte
for byte in both runs and in the working run work-1.1 (commit 1a8b1ed, whose
flow inputs equal fb4ecfb's), from which the committed views and
`runs/signoff.csv` were taken. In run c, sign-off's rebuilt check found the
LEF and both Liberty views equal to the committed ones, and its record check
the figures equal to `runs/signoff.csv`. `signoff run --release` on run c's build,
with its own output folder, gave `SIGNOFF PASS lambro_ce: 31 passed; not
applicable: frozen, levels, faults` in 29 minutes; it notes that the kit's
extra DRC rules were not run, as for any release of over 10,000 cells. Runs a
and b did not run it.

Every figure below is from run *release-1.1-a*, commit fb4ecfb; release-1.1-b,
release-1.1-c and work-1.1 gave the same figures. Release-1.1-c rebuilt the
release on the machine that replaced the one of runs a and b, and its GDS and
final database gave the density, antenna and gate-enable figures under the
open items. `runs/release_1_1.rst` has the record.
Release 1.0.1's figures are in `runs/release_1_0_1.rst`.

| target | limit | measured | run |
|---|---|---|---|
| power on the bench's workload, typical corner, extracted parasitics | at most 28.0 mW (goal in `signoff/lambro_ce.toml`) | 17.36 mW | release-1.1-a |
| setup slack, `clk` 8.695 ns, slow corner, func and shift | >= 0 | +0.039 ns (func), +4.08 ns (shift) | release-1.1-a |
| hold slack, fast corner, func and shift | >= 0 | +0.052 ns | release-1.1-a |
| outline | 2,128 x 1,596 um frozen, at most 3,396,300 um2 | 2,128 x 1,596 um, 3,396,288 um2 | release-1.1-a |
| utilization over the L | 52% | 50.2% (`scripts/check_floorplan.tcl` on the final database) | release-1.1-a |
| placed cells | about 64,000 planned, corrected from the first estimate of 32,000 after trial synthesis | 63,167 (51,783 mapped cells without synthesis buffers) | release-1.1-a |
| data and clock transitions, slow corner | 1.0 ns (specification, Timing budgets) | 0 pins over; worst at 0.997 ns (`make timing-excerpt`, on work-1.1's database, equal byte for byte) | release-1.1-a |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | | no signal wire on TopMetal1 or TopMetal2 | release-1.1-a |
| static IR drop per rail, fed at the chip's TopMetal2 straps | at most 3% | at most 0.12% on either rail | release-1.1-a |
| router violations, antennas | 0 | 0, 0 | release-1.1-a |
| DRC (KLayout, macros as black boxes) | 0 | 0 | release-1.1-a |
| LVS | clean | clean | release-1.1-a |
| fanout, clock nets included | 8 | no pin over, clock nets included | release-1.1-a |
| clock-pin slew, typical corner | 150 ps | 130 ps | release-1.1-a |
| port-register skew, `clk`, slow corner | 500 ps | 364 ps | release-1.1-a |
| estimate time, last captured symbol to `apb_irq` | at most 25,000 cycles | 21,956 longest, 21,851 mean of 6 | release-1.1-a (bench, workload run) |
| segment strobe to first tap word | at most 4 cycles | 4 cycles in every burst | release-1.1-a (bench) |
| lane registers within two rows of their site | 2 rows | 0 rows (2,196 registers) | release-1.1-a (floorplan check) |
| bench on RTL, synthesized and final netlists | all pass | bench 16 of 16, gate-level 24 of 24 | release-1.1-a |
| coverage, locked bench alone | 90% lines and branches | 99.2% lines, 96.6% branches | release-1.1-a |
| mutants, locked bench alone | 26 of 30, and 14 of 20 in control | 30 of 30, 16 of 20 in control | release-1.1-a |
| equivalence, RTL against layout, crossings | pass | pass | release-1.1-a |
| one netlist at any checkout path | byte for byte | equal (`make synthesis-repeat`, in CI) | release-1.1-a, CI |
| scan shift through all 16 chains | pass | pass | release-1.1-a (`scripts/scan_shift_check.sh`) |
| four-state reset check | no unknown output | pass | release-1.1-a (`scripts/reset_x_check.sh`) |
| views check | pass | pass | release-1.1-a (`scripts/check_views.tcl`) |

### Power by group

Sign-off's groups on the bench's workload at the typical corner. Release
1.2's leakage is six times 1.1's: summed by cell from sign-off's
per-instance power of run release-1.2-b, its 96,949 decap cells leak
0.071 mW of the 0.085 mW, and the other cells 0.014 mW, as in 1.1. Release
1.0.1's figures are from run shared-ties, whose databases equal release-1's
byte for byte (release-1 read 35.1 mW).

| group | 1.0.1 (mW) | 1.1, release-1.1-a (mW) | 1.2, release-1.2-a (mW) |
|---|---|---|---|
| clock network | 18.76 | 7.19 | 7.22 |
| registers | 14.78 | 8.59 | 8.59 |
| combinational | 1.40 | 1.42 | 1.50 |
| macros | 0.16 | 0.16 | 0.16 |
| leakage (within the above) | 0.015 | 0.014 | 0.085 |
| block | 35.09 | 17.36 | 17.46 |

`runs/power_1_0_1.rst` says where 1.0.1's power went, `runs/clock_tree.rst`
how the tree was chosen, and `runs/clock_gating.rst` which banks were gated.

### What changed from 1.0.1, and why

- The clock tree was 1,552 `buf_16` over 24 levels, and took 18.8 mW, more
  than the registers it clocked. The tree builder now takes `buf_2` leaves and
  `buf_8` trunk and root buffers, 100 um clusters of at most 8 sinks, 250 um
  between trunk buffers, and repeaters on leaf wires over 300 um. Clock nets
  that it left over 8 loads are split by position, and the flow stops on any
  that remain.
- Clock-pin slew is repaired against sign-off's bar of 150 ps at the
  typical corner, less 30 ps at the tree stage and 20 ps in the ECO, by
  sizing the leaf driver before adding a buffer. The ECO had given every
  register over 0.15 ns at the slow corner a `buf_8` of its own.
- 1,340 flops in banks that load in at most a few percent of the workload's
  cycles are now gated through `lce_clock_gate` (106 new gates, most at leaf
  level with at most 8 flops, every one with its test enable on `scan_en`).
  Each register keeps its own load condition. The specification's clock gate
  table lists every gate.
- The flow's clock-tree, global-route and ECO stages and its timing reports
  read parasitics before the constraints. The port budgets refer to the
  register at the mean clock arrival, found when the constraints are read, so
  the old order read up to 67 ps off sign-off on port paths. On 1.0.1 the
  timing excerpt now reads sign-off's +0.206 ns (`runs/timing_bias.rst`), and
  on this release the excerpt read +0.038 ns against sign-off's +0.039 ns, and on the
  tree-alone run tree1 +0.198 ns against +0.197 ns.
- Sign-off judges a goal on `power_mw` of at most 28.0 mW.

## Open items and known weaknesses

Nothing is on the pending list, and `signoff/pending` does not exist. What remains is listed plainly:

- Control mutant 95 (`next_before_k` never reset) was proved equivalent in
  1.0.1 and now survives because its proof runs out of time. Survivors 92,
  101 and 103 (release 1.2's numbering; 100 is set aside by rule) are listed
  in `runs/mutant_survivors.rst` under their earlier numbers with why no
  output that the documents define shows them.
- The new gated registers' load conditions keep else arms that a closed gate
  cannot reach, so branch coverage fell from 98.1% to 96.6%.
- A bank's load fraction in `runs/power_1_0_1.rst` is bounded from its
  outputs' toggles, not counted from its enable.
- The tree builder puts a buffer behind each leaf gate, so a gate is clocked
  a little earlier than the plan assumed. After routing (release-1.1-c,
  `make enable-slack`) every one of the 116 gates' enables is timed and
  positive: worst +0.349 ns at `u_interp.g_bank[0].u_gate` (a gate of 1.0.1),
  +0.764 ns among the new gates, 105 gates at 2 ns or more
  (`runs/clock_gating.rst`).
- Release 1.1 has no metal or Activ fill. The kit's density rules, which
  sign-off's DRC does not run, give 82 markers on release-1.1-c's GDS
  (`make kit-decks`), every one a minimum (`runs/kit_decks.rst`). Release
  1.2's fill meets every minimum over the L and in every window of the block
  (run release-1.2-b, `make density`). The kit's deck still selects 8 windows that cross the
  notch's edge, because it counts the notch as empty area; `make density`
  judges them by the density over the L that the deck itself prints (34.0 to
  39.8% against 25%), and the chip must check those windows with its own
  layout in the notch.
- Sign-off's extraction does not see the fill. The timing bound with fill
  (late paths with the metal fill, early paths without) is positive on the
  release's layout, +0.042 ns of setup and +0.046 ns of hold, a thinner
  margin than sign-off's +0.249 ns; it is our own check, not sign-off's.
- In release 1.2's flow the 20 um row pockets between the core edge and the
  macros' keep-outs lie up to 272 um from a spare flop, and three of the four
  clock reserve buffers hang on a gated net. The fill's metal squares sit
  0.42 um from every wire, clock wires included (a 1.5 um keep-out around the
  clock wires gained 33 ps and left Metal2 at 35.1%, so it was not kept).
- The ECO rounds' own new wires are timed without extraction; the 10% slew
  margin and the third round cover them, and the last round's wires are
  judged only by sign-off.
- A stricter copy of the kit's antenna deck, which counts a diffusion only on
  the layers that already join it, finds seven gates inside three SRAM
  macros (five in `u_matrix_store`, one each in `u_corr_buf0` and
  `u_history`) at cumulative ratios of 201.8 to 209.2 against 200 on release
  1.2's filled GDS (run strict-1.2; release 1.1 had four, at 201.7 to 208.7).
  Sign-off's guidance for this kit lets ratios up to 220 stand, and sign-off's
  antenna check passes; we have not traced the nets through the macros or
  repaired them. Sign-off's DRC treats the macros as black boxes.
- Release 1.2's LEF abstract carries no antenna figures. From commit 8afe6c8
  the abstract gives each signal pin its net's partial metal and cut areas
  inside the block, the drivers' and diodes' diffusion and the gate area
  that it reaches (`doc/integration.rst`, Pins); the views check fails on a
  missing figure and on two planted faults. That LEF is made from the same
  final database, and is committed; run release-1.2.1-d (`make signoff` on
  release-1.2-d's build pulled to c16198e, which reran only the abstract)
  gave `SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels,
  faults`, rebuilt 6 of 6 (the new LEF equal to the committed one) and
  record 17 of 17. It is one run on a build that did not begin empty at that
  commit. The
  abstract gives no cumulative ratio inside the block
  (`ANTENNAMAXAREACAR`). Each of the 219 read inputs drives one cell (a
  buffer or a hold delay cell), and only 22 of them have an antenna diode
  beside it; diodes at the inputs before global routing are not done.
- The bench's reference-sequence constants were not compared with the ATSC
  text, which is not on this machine.
- Release 1.1's timing models cover the functional mode only; for scan
  timing the chip times the block flat from the netlist, SPEF and shift SDC.
  Release 1.2 adds shift models, committed from run release-1.2-a with the
  functional ones, and checked by sign-off's rebuilt check. Neither
  sign-off mode times a change of `scan_en` or `scan_mode`; only the flow
  bounds them.
- The ECO legalizer's overlap with locked cells was worked round (a second,
  free legalization), not traced inside OpenROAD.
- The tie-high cells are shared only among the bits of one register.

Release 1.0.1 stays buildable from commit 250e1bc (`git checkout 250e1bc`,
then `make signoff`); its record is `runs/release_1_0_1.rst`.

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
shift check, each check also on its planted fault, and the planted fault of
the ECO rounds' slew report reader (`make check-slew-report-fault`). It took 19.2 minutes in a
clean clone of commit 5f4acf9 with an empty HOME, on the replaced machine,
while run release-1.1-c was building beside it, and 21.0 minutes at 773be97
beside the release sign-off run (11.6 minutes at fb4ecfb on the earlier
machine), and 13.5 minutes at c16198e at `nice 10` beside two sign-off runs.

Other targets, all under `build/lambro_ce/` with one checkpoint per stage:

| target | builds or runs |
|---|---|
| `make place`, `make cts`, `make route` | the flow to that stage |
| `make finish` | three ECO rounds on the routed database, each timing setup on its start's extraction with the fill, fill cells, final database and the filled GDS |
| `make views` | filled GDS, LEF abstract, Liberty of both modes at the slow and fast corners, spare list, netlist, SPEF at three corners, SDC by mode |
| `make update-views` | checks the built views and copies the LEF, Liberty files and spare list into `views/` |
| `make check-views`, `make check-views-fault` | the views check, and its planted faults |
| `make port-register-clocks` | clock insertion delay and skew at the port registers |
| `make feed-points` | the IR-drop feed points in `signoff/lambro_ce.feeds.toml` |
| `make signoff` | our own checks on the final database, then the whole sign-off run |
| `make layout-picture` | the two pictures in `runs/` |
| `make synthesis-repeat` | synthesis from a copy at a longer path, compared byte for byte |
| `make timing-excerpt` | the slowest data transitions and worst setup path of each mode |
| `make tie-loads`, `make tie-loads-fault` | tie cells by the pins they drive, and its planted fault |
| `make power-by-unit` | a sign-off run's power by unit and cell kind, and its free-running banks (`POWER_RUN`, default `build/signoff/full`) |
| `make clock-tree-power` | the final clock network by buffer size and level, with its wire and switching, on that run's activity |
| `make enable-slack` | slack at the D pins of each free-running bank on `clk`, and at each clock gate's enable |
| `make kit-decks` | the kit's density rules and a stricter copy of its antenna deck on the final GDS, counted by rule (`scripts/kit_decks.sh`) |
| `make density` | the kit's density rules over the L, each marker given to the block or the chip; fails on a marker of the block |
| `make check-slew-report-fault` | the ECO rounds' slew report reader on a planted unreadable row (in CI) |
| `make fill-timing` | setup and hold of both modes at both corners with the metal fill on late paths, and without fill |

From an empty `build/`, release 1.2's flow with its three ECO rounds took about 2.5 hours to its views on 8 threads (detailed routing 31 minutes, each ECO round 13 to 26 minutes and each round's fill and extraction 11), with the second clean checkout's flow beside it, and `make signoff`, our own checks included, 42 minutes (run release-1.2-a; the stage times are in `runs/release_1_2.rst`). Release 1.1's whole `make signoff` took 92 minutes with the two release runs side by side (run work-1.1).

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks and clock
  gates, budgets, floorplan, power grid and power
- `doc/interface.rst`: ports, tap link, registers and what each reset does
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: faults found in the plan and the reviews, and the
  tests or runs that cover them
- `runs/`: the table of runs and a record of each run that decided something
