Power of release 1.0.1
======================

Release 1.0.1 takes 35.09 mW on the bench's workload at the typical corner
with extracted parasitics. We read where it goes from the per-instance power
and the pin activity of the sign-off run on the working build shared-ties
(commit 21e1b6e), whose databases equal release-1's byte for byte
(``release_1_0_1.rst``), and from its final database. The split by group is
sign-off's. The clock network is taken apart by
``scripts/clock_tree_power.tcl``, which reads the same database, parasitics and
activity and gives 35.0 mW, and the registers and banks by
``scripts/power_by_unit.py``.

By group
--------

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share
   * - clock network
     - 18.76
     - 53%
   * - registers
     - 14.78
     - 42%
   * - combinational
     - 1.40
     - 4%
   * - macros
     - 0.16
     - 0.4%
   * - leakage (in the above)
     - 0.015
     -
   * - block
     - 35.09
     -

Clock network
-------------

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - mW
   * - ``sg13g2_buf_16``, root, trunk and every leaf
     - 1,552
     - 18.39
   * - of these, clocked in every cycle
     - 641
     - 16.17
   * - ``sg13g2_buf_8`` (repair and ECO)
     - 57
     - 0.20
   * - dummy-load inverters left by the tree builder
     - 346
     - 0.14
   * - clock gates ``sg13g2_slgcp_1``
     - 10
     - 0.02

The same 18.8 mW split by kind is 12.6 mW of the buffers' internal power and
6.2 mW of switching, of which 2.35 mW charge the clock wire, 2.37 mW the
buffers' own inputs (17 fF each for ``buf_16``) and 1.47 mW the clock pins of
registers and macros. The tree has 1,486 nets and 219,623 um of routed wire.
Its 24 levels hold 1,077 cells at levels 22 and 23, and clock arrival at the
registers runs from 0.30 to 1.99 ns at the typical corner.

The tree builder added 36 delay buffers to balance the clock gates' branches
against the free registers, and 461 dummy loads, of which 346 remained. The
ECO gave 2 registers a ``buf_8`` of their own for clock-pin slew. The macros'
clock pins each hang on a leaf buffer beside the macro, a sibling of a
register leaf, with no delay chain.

The sinks are 6,911 flops and 10 macro clock pins, 20.6 pF in all. The plan's
estimate of about 30,000 sinks and 90 pF was four times too high, so the tree's
floor is about 870 leaf nets, not 3,750.

Registers by unit
-----------------

A register clocked in every cycle takes about 4.5 uW of internal power on this
workload, whether or not its value changes, against well under 0.1 uW behind
a gate that is mostly closed. The four correlator groups are open in 27% of
cycles.

.. list-table::
   :header-rows: 1

   * - unit
     - free flops
     - mW
     - gated or on ``apb_clk``
     - mW
   * - correlator
     - 197
     - 0.95
     - 1,500
     - 2.80
   * - interpolator
     - 766
     - 3.47
     - 1,152
     - 0.04
   * - solver
     - 376
     - 1.72
     - 760
     - 0.07
   * - BIST
     - 301
     - 1.50
     - 0
     -
   * - top level
     - 217
     - 0.99
     - 464
     - 0.08
   * - capture
     - 145
     - 0.74
     - 0
     -
   * - Gram builder
     - 140
     - 0.68
     - 68
     - 0.00
   * - register file
     - 0
     -
     - 193
     - 0.66
   * - macro wrappers (five)
     - 192
     - 0.87
     - 0
     -
   * - sequencer and reset
     - 38
     - 0.18
     - 0
     -
   * - picker
     - 0
     -
     - 402
     - 0.02

Free-running banks
------------------

Output changes per cycle are the Q pins' transitions per clock cycle on the
workload, for the busiest bit and summed over the bank's bits. A bank loads a
new value in at least the first and at most the second fraction of cycles.
Enable slack is the worst setup slack at the bank's D pins at the slow corner
on 1.0.1's final database, which bounds the slack of its load enable from
below.

``scripts/enable_slack.tcl`` (``make enable-slack``) found 2,483
free-running flops on ``clk`` in 279 banks. The banks below were the candidates for gating, with the flops'
1.0.1 power and the fraction of cycles in which they load.

.. list-table::
   :header-rows: 1

   * - bank
     - flops
     - worst D slack (ns)
     - mW
     - loads in
   * - BIST port and macro-side registers, ``bist_dout``
     - 342
     - 3.07 to 7.54
     - 1.70
     - no cycle (``bist_en`` low)
   * - memory output registers, five wrappers
     - 192
     - 1.21 to 2.58
     - 0.87
     - 0.2% to 7.9% (reads)
   * - matrix store write data, Gram builder and solver
     - 128
     - 1.35, 2.65
     - 0.63
     - 0.12%, 0.6%
   * - interpolator set-up data
     - 168
     - 2.1 to 5.0
     - 0.73
     - at most 2.4%
   * - interpolator slope queue (``queue``, ``slope_head``)
     - 120
     - 0.21 to 0.23
     - 0.49
     - about 0.3%
   * - pivot multiplier pipeline
     - 126
     - 1.68 to 7.7
     - 0.54
     - at most 0.8%
   * - reciprocal and slope divider datapaths
     - 137
     - 1.91 to 4.16
     - 0.62
     - about 0.3%
   * - segment counters
     - 67
     - 3.1 to 5.5
     - 0.32
     - 0.011%
   * - ``tap_entry``, ``window_data``
     - 60
     - 2.10, 3.57
     - 0.26
     - 0.08%

The script first read its constraints ahead of the parasitics, which put
the port budgets' reference register 67 ps off. The table is from the
corrected script. Against the first reading, 22 of the 279 banks moved, all
fed from ports, each by 64 ps (the BIST ports and the slope queue here).

Every other free-running bank takes under 0.15 mW, or loads in more than a
few percent of cycles (``u_capture.request0`` and ``request1``, 0.28 mW,
change in 3% of cycles and more; ``u_capture.symbol_data`` in half).

The slope queue's D pins had under 0.25 ns because its pop follows
``tap_ready`` within the cycle, so its gates open on ``tap_valid`` and a pop
burst instead, which come from flops. Every other enable comes from flops
through a few gates, or from ``bist_en``, the store write conditions or the
segment strobe, whose paths into the existing registers had 3.1 ns or more.

Expected savings
----------------

- The tree (``clock_tree.rst``): buffers sized by load, fewer levels and
  repeaters on long leaf wires. At the tree stage this took the clock network
  from 18.8 to 7.9 mW and the block to 23.9 mW.
- The ECO's clock-slew repair: to sign-off's bar at the typical corner less
  20 ps, by sizing the leaf driver before adding a buffer. A ``buf_8`` clocked
  in every cycle costs about 8 uW, so this matters only if a leaner tree trips
  it widely, as the slow-corner test would have.
- Gating: a bank of n flops that loads in a fraction f of cycles saves about
  n x 4.5 uW x (1 - f), plus its leaves' share of the tree, less the gate.
  The banks above took 6.2 mW, and their gates, about 1.7 uW each, and five
  new read flags take about 0.2 mW back, so we expected about 5.9 mW less,
  plus leaves that no longer switch.

Not checked: the bank's load fraction is bounded from the Q pins, not counted
from its enable, and the per-flop figure is a mean over the workload.
