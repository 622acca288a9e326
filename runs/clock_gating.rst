Clock gating for power
======================

Release 1.0.1 took 35.1 mW on the bench's workload, against a goal of at most
28.0 mW. Its sign-off run showed 2,483 flops on ``clk`` clocked in every cycle
without a gate, each taking about 5 uW of internal power plus its share of the
clock tree, while most of them loaded a new value in well under 1% of cycles.
The clock tree (18.8 mW) and the flops (14.8 mW) made up most of the total.

Enable slack
------------

``scripts/enable_slack.tcl`` lists every ungated bank on ``clk`` with its flop
count and the worst setup slack at its D pins, on the 1.0.1 database with its
slow-corner parasitics. The banks we gated, with the measured power and load
fraction from the same run:

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - D slack (ns)
     - power (mW)
     - loads in
   * - ``u_bist`` port and macro-side registers, ``bist_dout``
     - 342
     - 3.1 to 7.7
     - 1.70
     - no cycle (``bist_en`` low)
   * - memory output registers (five wrappers)
     - 192
     - 1.2 to 2.6
     - 0.87
     - 0.2% to 7.9% (reads)
   * - ``u_gram.store_din``, ``u_solver.store_din``
     - 128
     - 1.35, 2.65
     - 0.63
     - 0.12%, 0.6%
   * - interpolator set-up data
     - 168
     - 2.1 to 5.0
     - 0.73
     - at most 2.4%
   * - interpolator slope queue
     - 120
     - 0.27 to 0.29
     - 0.49
     - about 0.3%
   * - pivot multiplier pipeline
     - 126
     - 1.7 to 7.7
     - 0.54
     - at most 0.8%
   * - reciprocal and slope divider datapaths
     - 137
     - 1.9 to 3.6
     - 0.62
     - about 0.3%
   * - segment counters
     - 67
     - 3.1 to 5.5
     - 0.32
     - 0.011%
   * - ``tap_entry``, ``window_data``
     - 60
     - 2.1, 3.6
     - 0.26
     - 0.08%

The D slack is not the enable's slack. Every enable here comes from flops
through a few gates, or from ``bist_en``, the store write conditions and the
segment strobe, whose paths into existing registers had 3.1 ns or more. The slope queue's pops come from
``tap_ready``, so its gates open on ``tap_valid`` instead. The gates and their
enables are listed in the specification's clocking section.

Together the gated banks took 6.2 mW in 1.0.1. The 106 new gates in the
netlist cost about 1.7 uW each, and the five new read flags about 5 uW each.
Every gated register keeps its load condition, which adds a hold multiplexer
per flop.

Results
-------

All runs are at commit 6a12aa6.

.. list-table::
   :header-rows: 1

   * - check
     - 1.0.1
     - gated
   * - bench, 16 runs
     - pass
     - pass
   * - coverage, lines and branches
     - 99.4%, 98.1%
     - 99.2%, 96.6%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 30 of 30, 16 of 20
   * - reset check (four-state)
     - pass
     - pass
   * - gatesim on the synthesized netlist
     - pass
     - pass
   * - synthesized cells without buffers
     - 50,706
     - 51,790
   * - flops, clock gates
     - 6,911, 10
     - 6,916, 116
   * - clock tree stage: cells, utilization
     - 61,205, 50.8%
     - 62,807, 51.9%
   * - clock tree stage: setup WNS, hold WNS
     - -0.004, +0.068 ns
     - +0.112, +0.065 ns
   * - ungated tree: buffers and inverters, sinks
     - 836, 2,503
     - 596, 1,274
   * - worst gate enable slack, new gates (clock tree stage)
     -
     - +1.03 ns (``u_solver.g_din``)

The uncovered branches are the else arms of the load conditions, which a gated
register cannot reach while its gate is closed. Control mutant 95
(``next_before_k`` never reset), proved equivalent in 1.0.1, now survives
because its proof ran out of time. The scan shift check passed on all 16
chains of the clock tree database.

One of the five ``tap_entry`` gates drives only bits that nothing reads, so
synthesis removes it with its flops, as it did those flops in 1.0.1. Every
other gate in the RTL is an sg13g2_slgcp_1 in the netlist.

Routed run
----------

The flow, still with release 1.0.1's clock tree settings, then ran on to the
final database at the same commit. The second ECO
round started from setup +0.029 ns and hold +0.030 ns with one electrical
violation, and ended at 63,533 cells and 52.3% utilization over
the L (1.0.1: 61,786 cells). On that database the sign-off command gave:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1
     - gated
   * - ``power_mw``
     - 35.09
     - 25.64
   * - ``clock_power_mw``
     - 18.76
     - 15.31
   * - ``sequential_power_mw``
     - 14.78
     - 8.73
   * - ``combinational_power_mw``
     - 1.40
     - 1.45
   * - equivalence of the final and synthesized netlists
     - pass
     - pass

Not yet checked
---------------

Only the equivalence and power checks ran on that routed database, which was
built with release 1.0.1's clock tree. With the tree of release 1.1 the same
RTL went through the whole flow and sign-off as run work-1.1
(``release_1_1.rst``): 17.36 mW, setup and hold met, 50.2% of the L.

Enable slack at each gate after routing
---------------------------------------

``make enable-slack`` on the final database of run ``release-1.1-c``
(commit 5f4acf9, whose flow inputs equal fb4ecfb's), with the slow corner's
hand-off SPEF, wrote the setup slack at the enable pin of every clock gate.
All 116 gates are timed, all on ``clk``, and every slack is positive:

.. list-table::
   :header-rows: 1

   * - enable slack, slow corner
     - gates
   * - under 0.5 ns
     - 1
   * - 0.5 to 1 ns
     - 4
   * - 1 to 2 ns
     - 6
   * - 2 ns and more
     - 105

The eleven gates under 2 ns:

.. list-table::
   :header-rows: 1

   * - gate
     - slack (ns)
   * - ``u_interp.g_bank[0].u_gate``
     - +0.349
   * - ``u_interp.g_bank[1].u_gate``
     - +0.547
   * - ``u_solver.g_din[7].u_din_gate``
     - +0.764
   * - ``u_solver.g_din[2].u_din_gate``
     - +0.908
   * - ``u_solver.g_din[5].u_din_gate``
     - +0.933
   * - ``u_solver.g_din[1].u_din_gate``
     - +1.137
   * - ``u_solver.g_din[0].u_din_gate``
     - +1.228
   * - ``u_solver.g_din[3].u_din_gate``
     - +1.234
   * - ``u_solver.g_din[4].u_din_gate``
     - +1.454
   * - ``u_solver.g_din[6].u_din_gate``
     - +1.456
   * - ``u_bist.u_din_port.g_group[2].u_gate``
     - +1.874

The two interpolator bank gates were in release 1.0.1 already. Of the new
gates the solver's input gates are the closest, +0.764 ns at the worst, against
+1.03 ns at the clock tree stage.
