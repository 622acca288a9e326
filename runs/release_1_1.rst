Release 1.1
===========

Release 1.1 cuts the block's power on the bench's workload from 35.1 mW to
17.4 mW, with the function, the clock, the outline and every sign-off check of
release 1.0.1 held. Two changes did it, in this order.

* The clock tree is sized by load (``clock_tree.rst``). Release 1.0.1's tree
  builder had used ``buf_16`` for every buffer, 1,552 of them over 24 levels.
* 1,340 flops that load in at most a few percent of cycles are gated through
  ``lce_clock_gate`` (``clock_gating.rst``). The banks and their enable slack
  come from the measurement of 1.0.1 (``power_1_0_1.rst``).

The ECO's clock-slew repair now works to sign-off's bar at the typical
corner, and every stage reads its parasitics before its constraints
(``timing_bias.rst``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it showed
   * - ``tree1``
     - 0cff9c3, working checkout (10 characters)
     - The new tree alone, on 1.0.1's netlist. ``SIGNOFF FAIL``: 28 passed,
       with 23.68 mW, setup +0.197 ns and hold +0.078 ns. Fanout failed at
       two roots that drove every cluster of a compact branch
       (``clkbuf_0_apb_clk`` 32, ``clkbuf_0_u_gram.datapath_clk`` 16);
       rebuilt and record failed as expected, on 1.0.1's views and figures.
       The flow's excerpt read setup +0.198 ns.
   * - ``work-1.1``
     - 1a8b1ed, a second working checkout (10 characters)
     - The tree, the fanout split and the gating, from an empty build folder.
       Sign-off with ``--record``: ``SIGNOFF FAIL lambro_ce (not signed off): 29 passed; failed: rebuilt``, on 1.0.1's committed views, with the power goal met (goals 3 of 3). Its figures and views were
       committed as the release's record.
   * - ``release-1.1-a``
     - fb4ecfb, clean checkout at a 9-character path, ``--record``, then
       ``make update-views``
     - ``SIGNOFF PASS lambro_ce: 30 passed; not applicable: frozen, levels,
       faults, record`` (lock 3 of 3, rebuilt 3 of 3, goals 3 of 3);
       ``git status`` clean afterwards, so the record and views committed
       from work-1.1 were reproduced
   * - ``release-1.1-b``
     - fb4ecfb, clean checkout at a 43-character path
     - ``SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels,
       faults`` (lock, rebuilt, record 17 of 17, goals 3 of 3)
   * - ``release-1.1-c``
     - 5f4acf9 (flow inputs equal fb4ecfb's), clean checkout at a
       32-character path, on a replaced machine, no ``--record``
     - ``SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels,
       faults`` (lock 3 of 3, rebuilt 3 of 3, record 17 of 17, goals 3 of 3),
       with the same figures; ``git status`` clean afterwards

Both release runs started from no build folder, beside the locked copy of the
limits, and ran side by side in 92 minutes each. Our own checks (four-state
reset, floorplan, scan shift, views, each also failing on its planted faults)
passed in both. The synthesized netlist, the clock-tree, routed and final
databases, the netlist, LEF and both Liberty views were equal byte for byte in
both runs and in work-1.1, and the sign-off figures were equal (power
17.357 mW, setup +0.039 ns, hold +0.052 ns, clock-pin slew 130 ps, port skew
364 ps). Runs a and b did not run ``signoff run --release``; see run c below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1 (release-1)
     - tree alone (tree1)
     - 1.1 (work-1.1)
   * - power (mW)
     - 35.09
     - 23.68
     - 17.36
   * - clock network (mW)
     - 18.76
     - 7.65
     - 7.19
   * - registers (mW)
     - 14.78
     - 14.50
     - 8.59
   * - setup, func, slow (ns)
     - +0.206
     - +0.197
     - +0.039
   * - hold, fast (ns)
     - +0.081
     - +0.078
     - +0.052
   * - clock-pin slew, typical (ps)
     - 117
     - 123
     - 130
   * - port-register skew (ps)
     - 190
     - 188
     - 364
   * - clock latency (ns)
     - 2.66
     - 2.65
     - 3.81
   * - placed cells
     - 61,786
     - 61,275
     - 63,167
   * - tree buffers (buf_2, buf_4, buf_8, buf_16)
     - 0, 0, 57, 1,552
     - 892, 85, 492, 28
     - 756, 70, 1,009, 44
   * - clock gates
     - 10
     - 10
     - 116
   * - tree levels
     - 24
     - 23
     - 35
   * - tree stage delay buffers
     - 36
     - 25
     - 157
   * - clock wire (um)
     - 219,623
     - 210,613 (routed, before the ECO)
     - 243,122

The tree-alone figures for buffers and levels are from its routed database
before the ECO.

What the gates cost the tree
----------------------------

The tree builder takes each clock gate's clock pin as a macro sink and
balances the registers' tree against the gated branches, whose gate and leaf
buffer add two stages. With 106 new gates it inserted 157 delay buffers, and
the deepest branch grew from 23 to 35 levels. Clock arrival at the registers
now spans 0.31 to 2.86 ns at the typical corner (3.5 to 4.2 ns at the slow
corner for the port registers, against 2.5 to 2.7 ns in 1.0.1). Port-register
skew rose from 190 to 364 ps, inside the 500 ps bar. The clock network
still fell from 18.8 to 7.19 mW, and the registers from 14.8 to 8.59 mW.

Fewer levels and less insertion delay were not reached. The tree alone kept
23 levels and 2.65 ns of latency, because its 250 um trunk spacing and leaf
repeaters replaced levels of ``buf_16`` with levels of smaller buffers, and the
gates then added their own. We did not try, in a whole run, the tree
builder's options that drop or loosen the balancing against the gates.

Rebuilt on a replaced machine
-----------------------------

The machine of runs a and b was replaced. On its successor, run
``release-1.1-c`` built commit 5f4acf9 from a clean checkout at a
32-character path, beside the locked copy and from no build folder, with
``make signoff``: our own checks passed first (four-state reset, floorplan,
scan shift, views, each also failing on its planted faults), and sign-off
gave ``SIGNOFF PASS`` with rebuilt and record passing, so the committed views
and ``signoff.csv`` were reproduced there, and the figures equal those above
(power 17.357 mW, setup +0.039 ns, hold +0.052 ns). It took 176 minutes,
beside a CI run and the two decks of ``kit_decks.rst``.

``signoff run --release``, on release-1.1-c's build with an output folder of
its own, then gave ``SIGNOFF PASS lambro_ce: 31 passed; not applicable:
frozen, levels, faults`` in 29 minutes, with the same figures. It notes that
the kit's extra DRC rules were not run, since the release has over 10,000
cells.

Checked after the release runs
------------------------------

* The kit's density rules and a stricter antenna deck, on the GDS of
  release-1.1-c (``kit_decks.rst``). Density: 82 markers, every one a
  minimum, since the block has no fill. Antenna: four gates inside three
  SRAM macros at cumulative ratios of 201.7 to 208.7 against 200.
* Enable slack at each of the 116 clock gates after routing, on the final
  database of release-1.1-c (``clock_gating.rst``): all timed and positive,
  worst +0.349 ns (``u_interp.g_bank[0].u_gate``, a gate of 1.0.1) and
  +0.764 ns among the new gates.
