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

Release 1.3.1 (flow inputs of commit a3924bc, views and record in 8c142c7;
later commits change only a comment of `flow/eco_last.tcl` among the flow's
files) is the signed-off release. It mends three faults of release 1.3's
tap link and late set-up, one of them a link that stayed silent for fields
after a legal `tap_ready` stall, and lays the block out again from the RTL.
Every target that sign-off judges is met, and so is our own timing bound with
fill, which release 1.3 missed. Release 1.3 (commit 49236e4) is the previous
release.

### Release 1.3.1

Two clean checkouts of 3552d90, which holds release 1.3.1's RTL, at a
10-character and a 48-character path, each beside the locked copy of the
limits and each from an empty `build/` (a link to a new, empty folder), ran
the flow side by side on 8 threads each and were equal byte for byte at every
checkpoint, the filled GDS and every view (the SPEFs but for their date
line). Sign-off passed on that layout (release-1.3.1-a), but the timing bound
with fill read hold -0.027 ns at the slow corner at two endpoints, the worst
a scan data pin.
Commit a3924bc gives the third ECO round the bound's own model of the slow
corner; both checkouts pulled it and reran only the third round and the
stages after it. Run release-1.3.1-b then ran `make update-views` and `make
signoff SIGNOFF_FLAGS=--record`, whose views and record are committed with
this release, and release-1.3.1-c pulled that commit and ran `make signoff`,
which compares the record and rebuilds the views.

| run | checkout | result |
|---|---|---|
| release-1.3.1-a | 10-character path, commit 3552d90, empty `build/`, `make update-views`, `--record` | `SIGNOFF PASS lambro_ce: 30 passed; not applicable: frozen, levels, faults, record`, on the layout before a3924bc |
| release-1.3.1-b | 48-character path, commit 3552d90, empty `build/`, a3924bc pulled for the third ECO round, `make update-views`, `--record` | `SIGNOFF PASS lambro_ce: 30 passed; not applicable: frozen, levels, faults, record` |
| release-1.3.1-c | release-1.3.1-a's checkout, a3924bc pulled for the third ECO round, then 8c142c7 pulled, `make signoff` | `SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels, faults` |

The two builds were again equal byte for byte after the third round. From an
empty `build/` to the views took 2 hours 18 minutes on 8 threads with the
other flow beside it, the third round again with its stages after it about
30 minutes, and `make signoff` about an hour.

Our own checks passed on the build before each sign-off run: the four-state
reset check, the floorplan and scan shift checks, the views check and the
spare and clock reserve checks, each also failing on its planted faults.
Every figure below is from run release-1.3.1-b; `runs/release_1_3_1.rst` has
the record.

| target | limit | measured | run |
|---|---|---|---|
| power on the bench's workload, typical corner, extracted parasitics | at most 28.0 mW (goal) | 17.81 mW | release-1.3.1-b |
| setup slack, `clk` 8.695 ns, slow corner, func and shift | >= 0 | +0.356 ns (func), +5.27 ns (shift) | release-1.3.1-b |
| hold slack, fast corner, func and shift | >= 0 | +0.078 ns (func), +0.078 ns (shift) | release-1.3.1-b |
| timing bound with fill: late paths with the metal fill, early without, both modes and corners | >= 0 | setup +0.152 ns (func, slow corner), hold +0.039 ns (fast corner) | release-1.3.1-b |
| port-register skew, `clk`, slow corner | 500 ps | 469 ps | release-1.3.1-b |
| clock-pin slew, typical corner | 150 ps | 121 ps | release-1.3.1-b |
| static IR drop per rail, fed at the chip's TopMetal2 straps | at most 3% | 0.08% worst rail | release-1.3.1-b |
| outline | 2,128 x 1,596 um frozen | 2,128 x 1,596 um | release-1.3.1-b |
| placed cells, spares included | about 64,000 | 65,060 | release-1.3.1-b |
| DRC with the kit's extra rules, filled GDS; LVS | 0; clean | 0 markers; clean | release-1.3.1-b |
| router violations | 0 | 0 | release-1.3.1-b |
| estimate time, last captured symbol to `apb_irq` | at most 25,000 cycles | 21,955 longest, 21,828 mean | release-1.3.1-b |
| segment strobe to first tap word at the pins, with ready high | at most 4 cycles | 4 cycles in every burst of the twelve bench runs | release-1.3.1-b |
| coverage, bench | 90% lines and branches | 99.7% lines, 97.4% branches | release-1.3.1-b |
| mutants, bench | 85%, and 70% in control | 100%, 85% in control | release-1.3.1-b |
| antennas, fanout, slew and capacitance | 0 over | pass | release-1.3.1-b |
| bench on RTL, synthesized and final netlists | all pass | pass | release-1.3.1-b |
| equivalence, RTL against layout, crossings | pass | pass | release-1.3.1-b |
| views: LEF, Liberty of func and shift at slow and fast, spare list | rebuilt equal to the committed | pass | release-1.3.1-b |
| utilization over the L, spares included | 52% | 51.1% of the core with the macros (flow report) | release-1.3.1-b |
| density over the L and in every window of the block (kit's deck, `make density`) | each minimum and maximum | no marker of the block; 8 windows of the block that cross the notch's edge pass over the L, and 13 markers are the chip's | release-1.3.1-b |
| spare clusters, and a free clock load within 150 um of each spare flop | about 1%, every row point within about 150 um | 78 clusters, 123.6 um (272.3 um in the macros' row pockets) | release-1.3.1-b |

The timing bound with fill and the density figures are from `make
fill-timing`'s and `make density`'s recipes, run on release-1.3.1-b's build
without make.

What release 1.3.1 mends (each with a bench check that fails on release
1.3's RTL, listed in `runs/release_1_3_1.rst`):

- After a `tap_ready` stall over strobes K - 2 to K, or after a field of
  exactly K segments, the current pair could be left owing a step while the
  slope queue held the next pair's slopes, and the link then sent nothing
  for fields. The next pair now takes the queue only once the current pair
  has made its steps, and a current pair left owing a step gets it back.
- Segment strobes before the first field sync after a core reset belong to
  no field. One of them had been taken as strobe K, and field 0's estimate
  then never completed. A late set-up that a later strobe K overtakes now
  completes at once.
- A strobe K that switches in a pair with an invalid estimate no longer sets
  `STATUS.OVERRUN`.

The specification and interface also state what the design does where they
were silent or wrong: the words that a late strobe K repeats, a field with no
estimate, the field-sync strobe of a stale pair, a field of exactly K
segments, and the strobes before field 0.

### Release 1.3

Release 1.3 (flow inputs of commit a5e5fc6, views and record in 49236e4,
`runs/release_1_3.rst`) mended eight faults of release 1.2, among them a
field-sync reference that was not the one ATSC A/53 transmits, and was signed
off from one clean checkout (release-1.3-d); its timing bound with fill missed
by 0.052 ns.

### Earlier releases

Release 1.2 (commit 8174d2d, `runs/release_1_2.rst`) added the spare cells,
decap cells, the block's own fill, the timing bound with fill and timing
models of scan shift on release 1.1's RTL. Commit 8afe6c8 gave the LEF
abstract its antenna figures after that release; later releases' LEFs carry
them. Release 1.1 (commit fb4ecfb, `runs/release_1_1.rst`) met the power goal
with a new clock tree and clock gating (`runs/power_1_0_1.rst`,
`runs/clock_tree.rst`, `runs/clock_gating.rst`). Release 1.0.1 stays
buildable from commit 250e1bc (`git checkout 250e1bc`, then `make signoff`);
its record is `runs/release_1_0_1.rst`.

### Power by group

Sign-off's groups on the bench's workload at the typical corner. The decap
cells of release 1.2 and later leak most of the leakage: summed by cell from
sign-off's per-instance power of run release-1.2-b, its 96,949 decap cells
leaked 0.071 mW of the 0.085 mW.

| group | 1.1, release-1.1-a (mW) | 1.2, release-1.2-a (mW) | 1.3, release-1.3-d (mW) | 1.3.1, release-1.3.1-b (mW) |
|---|---|---|---|---|
| clock network | 7.19 | 7.22 | 7.73 | 7.40 |
| registers | 8.59 | 8.59 | 8.78 | 8.79 |
| combinational | 1.42 | 1.50 | 1.49 | 1.46 |
| macros | 0.16 | 0.16 | 0.16 | 0.16 |
| leakage (within the above) | 0.014 | 0.085 | 0.084 | 0.085 |
| block | 17.36 | 17.46 | 18.16 | 17.81 |

## Open items and known weaknesses

Nothing is on the pending list, and `signoff/pending` does not exist. What remains is listed plainly:

- Control mutant 95 (`next_before_k` never reset) was proved equivalent in
  1.0.1 and now survives because its proof runs out of time. Survivors 93
  and 102 (release 1.3.1's numbering, as in 1.3; 100 is set aside by rule) are listed in
  `runs/mutant_survivors.rst` under their earlier numbers with why no output
  that the documents define shows them. Release 1.3's new survivor 91 got a
  test that catches it (`runs/release_1_3.rst`).
- The new gated registers' load conditions keep else arms that a closed gate
  cannot reach, so branch coverage is 97.4%, not 98.1% as before the gates.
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
  (late paths with the metal fill, early paths without, our own check, not
  sign-off's) holds on release 1.3.1's layout with +0.152 ns of setup and
  +0.039 ns of hold, after two changes to the ECO rounds: a setup margin of
  0.2 ns, and a third round that times the slow corner as the bound does.
  Release 1.3 missed it by 0.052 ns. Only the third round uses the bound's
  own model; the first two count the fill on both sides of each check.
- In the flow the 20 um row pockets between the core edge and the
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
  repaired them. Sign-off's DRC treats the macros as black boxes. On release
  1.3.1's filled GDS (`make kit-decks`' script on release-1.3.1-b's build) it
  finds four such gates, three in `u_matrix_store` and one in `u_history`,
  at 205.4 to 205.8 and one at 228.9, which is over the 220 that sign-off's
  guidance lets stand (`runs/release_1_3_1.rst`). Not repaired.
- The LEF abstract gives each signal pin its net's partial metal and cut
  areas inside the block, the drivers' and diodes' diffusion and the gate
  area that it reaches (`doc/integration.rst`, Pins), but no cumulative
  ratio inside the block (`ANTENNAMAXAREACAR`). On release 1.2's layout each
  of the 219 read inputs drove one cell (a buffer or a hold delay cell), and
  only 22 of them had an antenna diode beside it; diodes at the inputs before
  global routing are not done.
- The reference's PN511 and PN63 are held to the first 40 bits of each that
  A/53 Part 2 prints, quoted in the model's test; the 24 VSB mode bits have
  not been compared with the standard, whose text is not on this machine.
  The bench's clean-path check uses an even field only, so the inverted
  middle PN63 is not exercised by it.
- The bench does not pin the interface's overrun window or step-pass rules
  exactly (a strobe up to 4 cycles after a burst's last word may go either
  way, and every strobe must send its burst by c + 4 or none), and it does
  not model the capture ring's re-arming at completion.
- A late set-up completes, and `apb_irq` rises, once the new pair has been
  stepped, about 17 cycles a pass later than in release 1.2.
- After a field of exactly K segments the next field's field-sync strobe
  repeats the words of strobe K - 1, and its strobes 1 to K - 1 carry the pair
  one segment behind, because strobe K - 1 leaves the values where a late
  strobe K would repeat them. The specification states it (Timeline). Input:
  K = 50, one symbol a cycle, 512-symbol segments, fields of 60, 120, 60, 50
  and 60 segments (run `missed` holds the repeat; a scratch probe showed the
  index). Fields of fewer than K segments keep the index.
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
machine), 13.5 minutes at c16198e at `nice 10` beside two sign-off runs, 18.6
minutes at f19d1a7 and 10.0 minutes at f733148, each at `nice 10` beside two
flows, and 12.3 minutes at 9ed1cf3 at `nice 10` beside a sign-off run.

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

From an empty `build/`, release 1.3's flow took about 3 hours 10 minutes to its views on 8 threads with the second clean checkout's flow and our function runs beside it (detailed routing 63 minutes, the ECO rounds 36, 18 and 18 minutes, each round's extraction, fill and extraction with fill 10 to 11), and a whole `make signoff`, our own checks included, about an hour (run release-1.3-c; `runs/release_1_3.rst`).

## Documents

- `doc/specification.rst`: function, arithmetic, memories, clocks and clock
  gates, budgets, floorplan, power grid and power
- `doc/interface.rst`: ports, tap link, registers and what each reset does
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: faults found in the plan and the reviews, and the
  tests or runs that cover them
- `runs/`: the table of runs and a record of each run that decided something
