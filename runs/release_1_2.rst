Release 1.2
===========

Release 1.2 makes the block's base layers final for tape-out: spare cells for
a later fix in metal alone, decap cells and the block's own fill for the
kit's density rules, timing bounded with that fill, and timing models for scan
shift. The RTL is that of release 1.1, and so is the clock tree: the tree
built without the gates' insertion delay (R6-1) broke the port-register skew
bar and was undone.

Changes
-------

* Spare clusters, each of ten gates, a plain reset flop and three ties, are
  placed after global placement on a 180 um grid of the free rows and fixed
  once legal (``flow/spares.tcl``). The flow checks every cluster at every
  later stage, and that each spare flop has a net of the ``clk`` tree with
  fewer than 8 loads within 150 um, which four clusters get from a reserve
  buffer (specification, Spare cells). The reserve buffers' supplies are
  connected before they are kept from repair, and the reserve check fails on
  any open supply pin of a spare cell or reserve buffer
  (``make check-spares-fault`` plants one).
* Decap cells, with one- and two-site fill cells for odd gaps, fill the rows
  at the end of global routing, before detailed routing. Antenna repair and
  the ECO take them out, place their cells, and fill the gaps again.
* ``flow/fill.py`` fills the L after the final database is streamed
  (``fill_density.rst``).
* Each ECO round's start is filled and extracted a second time with its metal
  fill as grounded metal (``flow/routed_fill.sh``). The rounds repair setup on
  that slow-corner extraction to 0.1 ns, hold and clock-pin slew on the plain
  fast and typical ones, data slews 10% under the bar, and add no buffer
  smaller than ``sg13g2_buf_2``. A third round mends what the second leaves
  over a bar.
* Before their data-slew repair, the rounds read the timer's slew report on
  that slow-corner extraction, with each pin's own limit (the constraints'
  1.0 ns, the SRAM inputs' 0.595 ns), and size up the driver of each net with
  a pin within 10% of its limit, one drive strength of its own function at a
  time; a driver with no larger size gets a ``buf_4`` beside it that takes its
  loads. ``repair_design`` alone could not do it: on the routed database it
  has no estimated parasitics and falls back to wire-load models (EST-0027).
  ``make check-slew-report-fault`` gives the reader a report row without a
  slew figure, and the reader stopped on it.
* The tree is built as in release 1.1, with the gates' insertion delay
  counted (``clock_tree.rst``).
* Slow and fast Liberty models of the shift mode, beside the functional ones,
  and the spare list are views, compared by sign-off's rebuilt check.
* ``make fill-timing`` bounds the timing with the metal fill extracted as
  grounded metal, and ``make density`` runs the kit's density deck over the L.
  A window of the block that crosses the notch's edge is judged by the
  density that the deck itself prints for its part in the L.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it showed
   * - ``work-1.2``
     - 7d5d5e9 for the flow to the final database, 26c56dd for the fill and
       the views, in the working checkout (10 characters)
     - The flow with the spares, the decaps and the tree without the gates'
       insertion delay. A partial sign-off run failed port-register skew
       (0.89 ns), the reserve buffers' supply pins and 13 data slews
       (1.063 ns); the sections on it are kept at the end of this record.
   * - ``work-1.2b``
     - 26aea8e, working checkout (10 characters), from an empty ``build/``
       on a replaced machine
     - The whole flow and ``make signoff --record``: our own checks passed,
       and sign-off gave ``SIGNOFF FAIL: 28 passed; failed: electrical,
       rebuilt``. Slack, port-register skew (0.354 ns), the supply pins, DRC
       with the extra rules and LVS on the filled GDS passed. Eight pins on
       one net reached 1.03 ns of slew, and the committed views were still
       run work-1.2's. The timing bound with fill read -0.216 ns.
   * - ``fill-8_route``
     - 26aea8e's layout, c8771cf's scripts
     - The fill on work-1.2b's routed database, with and without a 1.5 um
       keep-out around the clock wires, its density and its timing bound.
   * - ``work-1.2c``
     - 7351229, working checkout (8 characters), stages up to detailed
       routing taken from work-1.2b's build (their inputs are equal)
     - The ECO rounds with the fill and the new margins, then ``make signoff
       --record``: our own checks passed, and sign-off gave ``SIGNOFF FAIL:
       28 passed; failed: electrical, rebuilt``. Setup +0.207 ns, hold
       +0.079 ns, port-register skew 0.353 ns, power 17.46 mW, DRC with the
       extra rules and LVS on the filled GDS passed. Two data pins on one
       net reached 1.005 ns of slew, and the committed views were still run
       work-1.2's. The timing bound with fill read -0.044 ns. An earlier
       start of this run, with ``sg13g2_buf_1`` still allowed in the ECO,
       made the same slow buffer as work-1.2b and was stopped at its views.
   * - ``work-1.2d``
     - 690aa21, working checkout (8 characters), stages up to the second
       ECO round taken from work-1.2c's build
     - A third ECO round, then ``make signoff --record``: our own checks passed, and sign-off gave ``SIGNOFF FAIL: 29 passed; failed: electrical; not applicable: frozen, levels, faults, record``. Only the two data pins of work-1.2c, at 1.005 ns of slew, failed; rebuilt passed with the views committed from this run, and the timing bound with fill read +0.047 ns, positive at every endpoint.
   * - ``eco-slew``
     - 2887e31's ``flow/eco.tcl`` on work-1.2d's build
     - The third ECO round again from work-1.2d's second round, with the
       driver sizing: the ``a22oi_1`` has no larger size, so a ``buf_4``
       took its one load. The result, extracted without fill, read no
       violation and no data pin over 0.9 ns.
   * - ``release-1.2-a``
     - clean checkout of 2887e31 at a 9-character path (``build/`` empty),
       4fc94f5 pulled after the second ECO round had run on 2887e31's sizing
       (see below)
     - The whole flow, then ``make signoff --record`` and ``make
       update-views``: our own checks passed, and sign-off gave ``SIGNOFF
       FAIL lambro_ce (not signed off): 29 passed; failed: rebuilt``, with
       the committed views still work-1.2d's. Electrical passed. Its record
       and views are commit 4de906f.
   * - ``release-1.2-b``
     - clean checkout of 2887e31 at a 43-character path (``build/`` empty),
       4fc94f5 pulled as for release-1.2-a, then 4de906f
     - The flow to its views, equal byte for byte to release-1.2-a's at every
       stage; ``make fill-timing`` and ``make density`` at 4fc94f5; then
       ``make signoff`` at 4de906f: ``SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels, faults``; lock, rebuilt (6 of 6) and record (17 of 17) passed, goals 3 of 3.
   * - ``release-1.2-a2``
     - release-1.2-a's checkout and build at 4de906f
     - ``make signoff --record`` and ``make update-views``: ``SIGNOFF PASS lambro_ce: 30 passed; not applicable: frozen, levels, faults, record``; lock and rebuilt (6 of 6) passed, goals 3 of 3; the record and the views came out unchanged (``git status`` clean).
   * - ``release-1.2-r``
     - release-1.2-b's checkout and build at 4de906f
     - ``signoff run --release``: ``SIGNOFF PASS lambro_ce: 31 passed; not
       applicable: frozen, levels, faults`` in 36 minutes, lock, rebuilt and
       record (17 of 17) passed; the kit's extra DRC rules were not run, as
       for any release of over 10,000 cells.
   * - ``release-1.2-c``
     - clean checkout of 8174d2d at a 10-character path, empty ``build/``
     - The whole flow (2 h 20 min to the views, 8 threads, release-1.2-d
       beside it), then ``make signoff SIGNOFF_FLAGS=--record`` and ``make
       update-views``: our own checks passed, ``SIGNOFF PASS lambro_ce: 30
       passed; not applicable: frozen, levels, faults, record``; lock and
       rebuilt (6 of 6) passed, goals 3 of 3; ``git status`` clean after.
   * - ``release-1.2-d``
     - clean checkout of 8174d2d at a 46-character path, empty ``build/``
     - The whole flow beside release-1.2-c, then ``make signoff``: ``SIGNOFF
       PASS lambro_ce: 31 passed; not applicable: frozen, levels, faults``;
       lock, rebuilt (6 of 6) and record (17 of 17) passed, goals 3 of 3.
       Setup +0.249 ns, hold +0.081 ns, power 17.456 mW. Its netlist, every
       checkpoint, filled GDS and views are equal byte for byte to
       release-1.2-c's and release-1.2-b's (SPEFs but for the date line).
   * - ``release-1.2-e``
     - release-1.2-c's checkout and build at 8174d2d
     - ``signoff run --release`` with its own output folder: ``SIGNOFF PASS
       lambro_ce: 31 passed; not applicable: frozen, levels, faults`` in 32
       minutes, lock, rebuilt and record passed; the kit's extra DRC rules
       were not run, as for any release of over 10,000 cells.
   * - ``strict-1.2``
     - release-1.2-b's filled GDS, ``scripts/kit_decks.sh``
     - The stricter antenna deck: seven gates inside three SRAM macros at
       cumulative ratios of 201.8 to 209.2 (``kit_decks.rst``).
   * - ``release-1.2.1-d``
     - release-1.2-d's checkout and build, pulled to c16198e (the LEF's
       antenna figures)
     - ``make signoff SIGNOFF_OUT=build/signoff/lef``: only the abstract
       reran; our own checks passed (the views check read 366 wired pins
       with figures and failed on its eight planted faults), and ``SIGNOFF
       PASS lambro_ce: 31 passed; not applicable: frozen, levels, faults``,
       rebuilt 6 of 6 with the new LEF equal to the committed one, record 17
       of 17.
   * - ``ci-c16198e``
     - c16198e, clean clone with an empty HOME
     - ``ci: 11 passed, 0 failed`` in 13.5 minutes at ``nice 10``, beside
       the sign-off runs of release-1.2-c and release-1.2-d.
   * - ``ci-83000f3``
     - 83000f3, clean clone with an empty HOME
     - ``ci: 11 passed, 0 failed`` in 11 minutes, the slew report reader's
       planted fault included, with no other run beside it.
   * - ``ci-690aa21``
     - 690aa21, clean clone with an empty HOME
     - ``ci: 10 passed, 0 failed`` in 12.4 minutes at ``nice 10`` beside run
       work-1.2d's sign-off.
   * - ``ci-7351229``
     - 7351229, clean clone with an empty HOME
     - ``ci: 10 passed, 0 failed`` in 14 minutes at ``nice 10`` beside run
       work-1.2c's first ECO round and work-1.2b's sign-off.

Run work-1.2b by stage
----------------------

From an empty ``build/``, 8 threads, with run work-1.2c's ECO and other jobs
beside it from the first ECO round on.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization over the core (%)
     - setup, slow (ns)
     - hold, fast (ns)
     - time (s)
   * - synthesis to power grid
     - 
     - 
     - 
     - 
     - 76
   * - global placement, spares added
     - 59,393
     - 48.2
     - ideal clocks
     - ideal clocks
     - 136
   * - detailed placement
     - 60,825
     - 48.6
     - +0.440
     - -0.234
     - 93
   * - tree alone
     - 62,813
     - 49.8
     - +0.027
     - -0.296
     - 
   * - tree and repair
     - 63,580
     - 50.4
     - +0.046
     - +0.070
     - 274
   * - global route, before repair
     - 63,580
     - 50.4
     - -0.113
     - -0.014
     - 
   * - global route, after repair
     - 63,835
     - 50.5
     - -0.018
     - +0.055
     - 139
   * - detailed route, extracted
     - 
     - 
     - +0.171
     - -0.045
     - 1,881
   * - first ECO round
     - 64,150
     - 50.7
     - +0.122
     - +0.032
     - 2,111
   * - second ECO round, final
     - 64,171
     - 50.7
     - +0.119 (sign-off)
     - +0.079 (sign-off)
     - 1,532

The routed and first-round figures are the next ECO round's own reading on
its extraction, before its repair. The detailed router ended with no
violation after one round of antenna repair in 31 minutes, against 91 for
run work-1.2 on a loaded machine. The fill stage took 147 s, the views 6
minutes, and sign-off 52 minutes with the flow of run work-1.2c beside it.

The tree stage gave the same figures as the tree-stage trial of 1.1's
settings on work-1.2's placement (``clock_tree.rst``), and the sign-off
figures of the tree are those of release 1.1: port-register skew 0.354 ns at
the slow corner (0.5 allowed), clock-pin slew 126 ps at the typical corner
(150), power 17.46 mW.

Eight pins reached 1.03 ns of slew at the slow corner, all on one net: a
long-wire buffer of the smallest size (``wire24326``, ``sg13g2_buf_1``)
that the second ECO round added on a net of three antenna diodes drives
0.16 pF over 780 um. The round timed it on an estimate, and routed, it is
slower. The first start of run work-1.2c, whose flow then differed only in
its ECO rounds, made the same buffer on the same net, so the rounds now add
no buffer smaller than ``sg13g2_buf_2``. Run work-1.2c then left two pins of
another net at 1.005 ns (``_152006_/Y``, an ``a22oi_1`` driving 0.08 pF
over 241 um, and ``_152008_/C``), which its second round had rerouted after
repair; a third round now mends what the second leaves over a bar.

Spare cells and the clock reserve
---------------------------------

The spare stage placed 78 clusters, all on the 180 um grid: 780 spare cells,
1.2% of the placed cells, and 234 ties (runs work-1.2b and work-1.2c share
this stage). Every point of the free row segments that can hold a cluster lay
within 119.8 um of a spare flop as placed, and within 124.2 um after
legalization. The 20 um pockets between the core edge and the macros'
keep-outs lie up to 272.3 um from one. They are left out of the reach and
listed here.

After the tree, four spare flops had no net of ``clk`` with fewer than 8 loads
within 150 um, and each got a reserve buffer::

   clock reserve: reserve_006_clock_buffer on clknet_4_4__leaf_u_interp.g_bank\[0\].bank_clk, 151.2 um away
   clock reserve: reserve_068_clock_buffer on clknet_3_7_0_u_solver.datapath_clk, 159.5 um away
   clock reserve: reserve_069_clock_buffer on clknet_5_16__leaf_u_solver.datapath_clk, 163.8 um away
   clock reserve: reserve_075_clock_buffer on clknet_3_7_0_u_solver.datapath_clk, 230.2 um away
   clock reserve: 1199 nets of clk below 8 loads, worst distance from a spare flop 147.7 um

Three of the four reserves hang on gated nets (the solver's datapath clock), so
a fix that uses them clocks its flop through that gate. Their supply pins are
now connected (sign-off's grid check passed in run work-1.2b). The spare and
reserve checks fail the flow when they do not hold; ``make
check-spares-fault`` takes a spare NAND's input off its tie and opens a
reserve buffer's VDD pin on a copy of the tree stage, and both checks failed
on it and named the faults::

   check_spares failed: spare cells: spare_000_nand2_0/A is not on its tie
   check_clock_reserve failed: 1 supply pins of spare cells or reserve buffers are on no net of their kind: reserve_006_clock_buffer/VDD

Density of the final layout (work-1.2c)
---------------------------------------

``scripts/density_copy.py windows`` read run work-1.2c's final GDS before and
after ``flow/fill.py`` (160 s), over the L and in the 13 windows of the block:

.. list-table::
   :header-rows: 1

   * - layer
     - unfilled, global
     - unfilled, windows
     - filled, global
     - filled, windows
   * - Activ
     - 38.31%
     - 36.63 to 41.43%
     - 39.79%
     - 39.01 to 41.43%
   * - GatPoly
     - 25.42%
     - 23.19 to 27.61%
     - 26.13%
     - 24.34 to 27.63%
   * - Metal1
     - 39.46%
     - 37.71 to 41.54%
     - 42.54%
     - 41.58 to 42.75%
   * - Metal2
     - 12.05%
     - 9.08 to 14.51%
     - 36.62%
     - 30.28 to 38.42%
   * - Metal3
     - 15.40%
     - 12.32 to 18.19%
     - 37.27%
     - 29.94 to 39.35%
   * - Metal4
     - 11.91%
     - 5.95 to 16.26%
     - 45.96%
     - 38.29 to 50.47%
   * - Metal5
     - 9.09%
     - 7.72 to 10.82%
     - 44.62%
     - 41.24 to 45.62%
   * - TopMetal1
     - 5.78%
     - 5.64 to 5.92%
     - 35.76%
     - 35.37 to 36.45%

Against the kit's minimums (35% globally and 25% in a window for Activ and
Metal1 to Metal5, 15% for GatPoly, 25% for TopMetal1) every layer of the block
passes over the L and in every window of the block, and none comes near a
maximum (55% and 65% for Activ, 60% and 75% for the metals, 70% for
TopMetal1). Metal2 and Metal3 have the least margin, 1.6 and 2.3 points
globally. The decaps bring Activ from 32.6% (release 1.1) to 38.3%.

``make density`` ran the kit's density deck, unchanged, on the measurement
copy that carries the L on 189/0 (about 9 minutes at 4 threads) and passed::

   density_copy: 0 markers of the block, 8 of the block that pass over the L, 13 of the chip

The 13 markers of the chip are TopMetal2's global rule and the two windows
that lie mostly in the notch (10.2% and 18.8% of their area in the L), whose
densities over the L part are 35.8 to 58.4%. The other 8 lie in windows of
the block that cross the notch's edge (59.7 to 63.7% in the L)::

   AFil.g2    (1328,400;2128,1200)              59.7%   39.802   25.000  block, passes over the L
   M2Fil.h    (1200,400;2000,1200)              63.6%   34.047   25.000  block, passes over the L
   M2Fil.h    (800,796;1600,1596)               63.7%   35.137   25.000  block, passes over the L
   M2Fil.h    (1328,400;2128,1200)              59.7%   34.772   25.000  block, passes over the L
   M3Fil.h    (1200,400;2000,1200)              63.6%   34.563   25.000  block, passes over the L
   M3Fil.h    (800,796;1600,1596)               63.7%   36.316   25.000  block, passes over the L
   M3Fil.h    (1328,400;2128,1200)              59.7%   35.556   25.000  block, passes over the L
   M4Fil.h    (800,796;1600,1596)               63.7%   39.104   25.000  block, passes over the L

The deck selects its windows with KLayout's ``with_density``, whose tile
boundary only widens the bounding box: it divides by the whole window and
counts the notch as empty. It then prints, for each window that it selected,
the density over the window's part inside the boundary and the gap to the
limit, and for these eight the gap is zero (34.0 to 39.8% against 25%).
``make density`` therefore lists them and fails only on a marker of the block
with a gap. On the same routed layout without fill (work-1.2b's
``8_route``, streamed) it failed as it must, with 57 markers of the block::

   density_copy: 57 markers of the block, 6 of the block that pass over the L, 13 of the chip

On run work-1.2d's final GDS, after its third ECO round, the same reading
gave the same figures to within 0.01 point (Metal2 36.61%), and ``make
density`` passed again with the same markers.

The density that the chip sees in a window across the notch's edge depends
on what the chip draws in the notch, and is the chip's to check.

Timing with fill, on work-1.2b's routed layout (fill-8_route)
-------------------------------------------------------------

Work-1.2b's routed database (``8_route.odb``, before the ECO rounds) was
streamed and filled as the final database is, and extracted again with its
1,038,913 metal fill shapes joined to ``VSS`` as special wires
(``FILL_SHAPES``). The total net capacitance of the slow corner's SPEF rose by
11.7%. ``scripts/fill_timing.tcl`` timed each mode and corner in a session of
its own, with on-chip variation taking the filled SPEF on late paths and the
plain one on early paths. At the slow corner in the functional mode setup
fell from +0.171 ns to -0.229 ns (2 endpoints, TNS -0.262 ns) and hold from
-0.068 to -0.147 ns; at the fast corner hold read -0.070 ns. These are before
the ECO rounds and their hold repair.

The worst path at the bound runs from ``u_sequencer.slot_clear_reg`` to the
enable of the gate ``u_interp.g_bank[0].u_gate``. With the plain SPEF on both
sides it has +0.30 ns; at the bound -0.23 ns::

                                  plain     late with fill
   launch clock at the register   3.87      3.95
   data path                      6.57      6.97
   gate enable arrival           10.44     10.92
   capture clock, without fill   11.24     11.24

So 400 ps of the 530 come from the data path, whose long wires are driven by
one- and two-drive cells (slews of 0.5 ns); the fill slows it by 6%. The
other 80 ps come from the launch clock, which at the bound sees the fill
while the capture clock does not; the two branches part at the tree's root.

A 1.5 um keep-out around the clock wires (a trial of ``flow/fill.py`` with the
clock nets' segments read from the database) gave -0.196 ns, 33 ps better,
and took Metal2's fill from 24.8% to 23.1% of the L, leaving Metal2 at 35.10%
against the 35% minimum. It was not kept. The margin is recovered instead
where the fill costs it, in the data paths: each ECO round's start is filled
and extracted with the fill, and the round repairs setup at the slow corner
on that extraction to 0.1 ns, which covers the clock's share that the bound
keeps and the round's own extraction does not.

Timing with fill, on the final layouts
--------------------------------------

``make fill-timing`` on each final database: the GDS's 1.04 million metal fill
shapes extracted as grounded metal on late paths, the views' SPEF without
fill on early paths, each mode and corner in a session of its own, beside
the plain SPEF on both. Setup WNS and hold WNS in ns, with the endpoints
below zero:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - work-1.2b plain
     - work-1.2b bound
     - work-1.2c plain
     - work-1.2c bound
     - work-1.2d plain
     - work-1.2d bound
     - release-1.2-a plain
     - release-1.2-a bound
   * - func, slow, setup
     - +0.119
     - -0.216 (10, TNS -0.944)
     - +0.207
     - -0.044 (4, TNS -0.112)
     - +0.255
     - +0.047
     - +0.249
     - +0.042
   * - func, slow, hold
     - +0.181
     - +0.069
     - +0.185
     - +0.071
     - +0.185
     - +0.071
     - +0.184
     - +0.063
   * - func, fast, setup
     - +2.260
     - +2.177
     - +2.290
     - +2.213
     - +2.300
     - +2.241
     - +2.299
     - +2.236
   * - func, fast, hold
     - +0.079
     - +0.047
     - +0.079
     - +0.046
     - +0.081
     - +0.046
     - +0.081
     - +0.047
   * - shift, slow, setup
     - +4.122
     - +3.967
     - +4.118
     - +3.964
     - +4.118
     - +3.964
     - +4.117
     - +3.965
   * - shift, slow, hold
     - +0.181
     - +0.069
     - +0.185
     - +0.071
     - +0.185
     - +0.071
     - +0.184
     - +0.063
   * - shift, fast, setup
     - +6.474
     - +6.426
     - +6.473
     - +6.423
     - +6.473
     - +6.423
     - +6.473
     - +6.423
   * - shift, fast, hold
     - +0.079
     - +0.047
     - +0.079
     - +0.046
     - +0.081
     - +0.046
     - +0.081
     - +0.046

Sign-off's own setup and hold slacks equal the plain columns (work-1.2b:
+0.119 and +0.079 ns; release-1.2-a: +0.249 and +0.081 ns). In work-1.2b, whose ECO rounds timed setup without
fill, the bound read -0.216 ns; the worst path was the clock gate enable of
the routed layout above. In work-1.2c, whose rounds repaired setup on their
start's filled extraction to 0.1 ns, it read -0.044 ns at four endpoints, all
on paths from the port ``tap_ready`` into ``tap_delay[*]_reg``. Their input
budget refers to the register at the mean clock arrival, here
``pick_lag[6]_reg`` behind the picker's gate, which the bound times midway
between its late clock with fill and its early clock without, while the
capturing register's clock is early and without fill; a hold delay cell of
0.72 ns sits on that path. In work-1.2d a third round repaired setup on its
start's filled extraction again (it read +0.065 ns there, against its 0.1 ns
target), and the bound read +0.047 ns: positive at every endpoint, in both
modes at both corners. Hold at the bound stays positive everywhere, at
+0.046 ns and more. On release-1.2-a's final layout, whose rounds also sized
drivers for slew, the bound read +0.042 ns of setup and +0.046 ns of hold,
positive at every endpoint in both modes at both corners (``make
fill-timing`` in the clean checkout of run release-1.2-b, whose build is equal
to release-1.2-a's byte for byte).

The ECO rounds
--------------

Each round reads its start's extraction; the line below is its own reading
before its repair, at the slow corner for setup (with the start's fill in
runs work-1.2c and work-1.2d) and the fast corner for hold:

.. list-table::
   :header-rows: 1

   * - run, round
     - routed reading
     - nets routed again
     - time (s)
   * - work-1.2b, first
     - setup +0.171, hold -0.045, 34 electrical
     - 1,321
     - 2,111
   * - work-1.2b, second
     - setup +0.122, hold +0.032, 20 electrical
     - 36
     - 1,532
   * - work-1.2c, first
     - setup -0.151 (with fill), hold -0.045, 130 electrical
     - 1,361
     - 1,504
   * - work-1.2c, second
     - setup +0.035 (with fill), hold +0.027, 2 electrical
     - 48
     - 1,282
   * - work-1.2d, third
     - setup +0.065 (with fill), hold +0.079, 2 electrical
     - 4
     - 636
   * - release-1.2-a, first
     - setup -0.151 (with fill), hold -0.045, 130 electrical; 37 drivers
       sized up and 5 buffered for slew
     - 1,372
     - 1,547
   * - release-1.2-a, second
     - setup +0.036 (with fill), hold +0.036, 0 electrical; 1 driver sized
       up
     - 46
     - 1,395
   * - release-1.2-a, third
     - setup +0.016 (with fill), hold +0.073, 0 electrical; none within 10%
       of its limit
     - 4
     - 774

Filling and extracting a round's start adds about 11 minutes (stream and
fill 3, extraction with 1.04 million fill shapes 5). The spare and reserve
checks held after every round and at each final database (78 clusters,
124.2 um, reserve worst 147.7 um). Run work-1.2c's final database holds 64,168
cells (989,835 um2, 50.7% of the core with the macros).

Sign-off of the working runs
----------------------------

Each whole run ran our own checks on its final database first (four-state
reset, floorplan, scan shift through all 16 chains, views, and the spare and
clock reserve checks, each also on its planted faults; all passed), then
``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - figure
     - work-1.2b
     - work-1.2c
     - work-1.2d
     - release-1.2-a
   * - verdict
     - FAIL: electrical, rebuilt
     - FAIL: electrical, rebuilt
     - FAIL: electrical
     - FAIL: rebuilt (the committed views were work-1.2d's)
   * - setup, func, slow (ns)
     - +0.119
     - +0.207
     - +0.255
     - +0.249
   * - hold, fast (ns)
     - +0.079
     - +0.079
     - +0.081
     - +0.081
   * - data slew, slow
     - 8 pins at 1.03 ns
     - 2 pins at 1.005 ns
     - 2 pins at 1.005 ns
     - 0 pins over; least slack an SRAM input, 0.468 ns against 0.595
   * - port-register skew, slow (ns)
     - 0.354
     - 0.353
     - 0.353
     - 0.359
   * - clock-pin slew, typical (ps)
     - 126
     - 126
     - 126
     - 130
   * - power, bench workload (mW)
     - 17.46
     - 17.46
     - 17.46
     - 17.46
   * - IR drop (%)
     - 0.12
     - 0.12
     - 0.12
     - 0.12
   * - placed cells
     - 64,171
     - 64,168
     - 64,169
     - 64,173
   * - DRC with the extra rules, filled GDS
     - pass, ended 2,604 s into the run
     - pass, 2,193 s
     - pass, 2261 s
     - pass, 2,546 s
   * - LVS, filled GDS
     - pass, 1,341 s
     - pass, 1,065 s
     - pass, 1428 s
     - pass, 859 s
   * - rebuilt
     - fail: committed views were work-1.2's
     - fail: as work-1.2b
     - pass: 6 of 6, views committed from this run
     - fail: 2 of 6 (LEF and spare list equal), views committed from this run

Slack in every mode, corner and kind (39 items), clocks, grid (supply pins
included), antenna, routing, macros, equivalence, crossings, bench, gate-level
simulation (24 of 24), coverage (99.2% lines, 96.6% branches), mutants (30 of
30, and 16 of 20 in control: survivors 92, 95, 101 and 103, with 100 set
aside by rule) and the goals passed in each of the four. DRC ran the kit's
862 rules, extra rules included, on the GDS with its fill, and no check timed
out at the configuration's patience of 3, with up to two other runs beside
it.

How the release builds were made
--------------------------------

Both clean checkouts were cloned at 2887e31 with an empty ``build/``, and
their flows ran side by side on 8 threads each. 2887e31's driver sizing
took the limit of the pin with the least slew slack as every pin's bar;
in the second ECO round that pin was an SRAM input (0.595 ns), and the round
sized up 402 drivers and buffered 187 against 0.536 ns. Both runs were
stopped in that round. 4fc94f5 changed ``flow/eco.tcl`` alone, to read each
pin's own limit; it was pulled into both checkouts, and make reran every
stage from the first ECO round on, since only those stages read that file.
The commits from 4fc94f5 to 4de906f add a make target for the slew report
reader's planted fault, documents, and the record and views; no stage's
input changed. Every stage of both builds ran with 4de906f's flow inputs,
but neither checkout of 4de906f began from an empty ``build/``.

The two builds are equal byte for byte: the synthesized netlist, every
checkpoint from the floorplan to the final database, the filled GDS, the
netlist view, both mode SDCs and all six committed views; the SPEF views
differ only in their date line. Their clock-tree and routed checkpoints are
equal to run work-1.2d's.

Release-1.2-a's stage times, with release-1.2-b's flow beside it: synthesis
to detailed routing 43 minutes (detailed routing 1,859 s), each round's
extraction, fill and extraction with fill about 11 minutes, the ECO rounds
1,547, 1,395 and 774 s, finish, stream and fill 193 s, the views about 6
minutes, and ``make signoff`` with our own checks 42 minutes.

What is not done
----------------

* No build began empty at 4de906f itself; the section above says how the
  release builds were made.
* ``make fill-timing`` and ``make density`` are not part of ``make signoff``;
  they ran on release-1.2-b's build at 4fc94f5, whose scripts for them equal
  4de906f's. ``scripts/fill_shapes.py`` failed on a GDS without fill
  ("holds no metal fill") and ``scripts/fill_timing.tcl`` on a missing SPEF,
  as they must.
* The ECO rounds' last new wires are judged only by sign-off, and the timing
  bound with fill (+0.042 ns of setup) is thinner than sign-off's slack.

Run work-1.2 (tree without the gates' insertion delay)
------------------------------------------------------

Run work-1.2 (commits 7d5d5e9 and 26c56dd) built the flow of this release
with ``-no_insertion_delay`` on the tree. Its routed database read +0.129 ns
of setup before its ECO rounds, its fill bound on the routed database read
-0.079 ns, and a partial sign-off run on its final layout failed
port-register skew (0.89 ns against 0.5), the reserve buffers' supply pins
(connected after they were kept from repair) and 13 data pins at 1.063 ns of
slew. Its detailed routing took 91 minutes on a loaded machine. Its full
record is this file at commit db6ad4d.
