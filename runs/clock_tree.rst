Clock tree trials
=================

We judged each tree setting at the clock-tree stage, from release 1.0.1's
detailed placement (run shared-ties, commit 21e1b6e), with placement
parasitics, the typical corner and the workload activity of 1.0.1's sign-off
run (``scripts/clock_tree_power.tcl``). New clock buffers take activity
propagated from the clock, and every register keeps its own. On 1.0.1's final
database with its extracted parasitics the same script reads 35.0 mW, against
sign-off's 35.09 mW, and on 1.0.1's own tree stage 35.1 mW, so the tree stage
predicts the routed figure closely.

What the tree builder chose
---------------------------

With a buffer list of ``buf_4``, ``buf_8`` and ``buf_16`` and nothing else
named, the tree builder characterized ``buf_16`` and used it for the root, the
trunk and every leaf (``CTS-0051 Sink buffer is sg13g2_buf_16``). A leaf
drives 8 flops of 2.98 fF each, so a ``buf_16`` with 17 fF of input drove less
than twice its own input capacitance. Its 100 um spacing between trunk
buffers put up to 24 buffers between the clock port and a flop.

Trials
------

Runs t0 to t6 used the stage as it was, which read the constraints before the
placement parasitics, and their setup figures carry that bias (``runs`` record
of the timing bias). Runs t7 to t12 used the present stage, with the clock-pin
slew repair. Cluster size is 8 in every run.

.. list-table::
   :header-rows: 1

   * - run
     - leaf, trunk, root
     - cluster diameter, buffer distance (um)
     - other
     - tree buffers (buf_2, buf_4, buf_8, buf_16)
     - worst clock-pin slew, typical (ns)
     - clock arrival, typical (ns)
     - setup after repair (ns)
     - clock network (mW)
     - block (mW)
   * - t0
     - 16, 16, 16 (as 1.0.1)
     - 60, 100
     -
     - 0, 0, 55, 1,552
     - 0.443
     - 0.30 to 2.42
     - -0.004
     - 18.8
     - 35.1
   * - t1
     - 4, 8, 16
     - 60, 100
     -
     - 0, 1,038, 409, 164
     - 0.399
     - 0.34 to 2.42
     - +0.036
     - 10.2
     - 26.3
   * - t2
     - 4, 8, 16
     - 100, 250
     -
     - 0, 957, 159, 208
     - 0.213
     - 0.32 to 1.96
     - +0.055
     - 8.7
     - 24.8
   * - t3
     - 2, 8, 16
     - 100, 250
     - no wire repair
     - 958, 0, 159, 208
     - 0.320
     - 0.32 to 1.95
     - +0.075
     - 7.7
     - 23.7
   * - t4
     - 4, 8, 16
     - 60, 250
     -
     - 0, 1,065, 193, 224
     - 0.376
     - 0.32 to 1.93
     - +0.018
     - 9.3
     - 25.4
   * - t5
     - 4, 8, 8
     - 100, 250
     -
     - 0, 957, 349, 16
     - 0.213
     - 0.37 to 1.94
     - +0.120
     - 8.2
     - 24.3
   * - t6
     - 4, 8, 16
     - 100, 150
     -
     - 0, 945, 291, 162
     - 0.213
     - 0.31 to 2.38
     - +0.027
     - 9.3
     - 25.4
   * - t7
     - 4, 8, 8
     - 100, 250
     - slew repair
     - 0, 904, 391, 27
     - 0.170
     - 0.37 to 1.88
     - +0.122
     - 8.3
     - 24.4
   * - t8
     - 2, 8, 8
     - 100, 250
     - slew repair
     - 812, 95, 390, 27
     - 0.167
     - 0.37 to 1.87
     - +0.024
     - 7.4
     - 23.4
   * - t9
     - 4, 8, 8
     - 60, 250
     - slew repair
     - 0, 1,016, 421, 45
     - 0.415
     - 0.37 to 1.89
     - +0.034
     - 8.9
     - 25.1
   * - t10
     - 2, 8, 8
     - 100, 250
     - slew repair, repeaters at 300 um
     - 892, 85, 492, 28
     - 0.120
     - 0.37 to 2.10
     - +0.084
     - 7.9
     - 23.9
   * - t11
     - 4, 8, 8
     - 100, 250
     - slew repair, repeaters at 300 um
     - 15, 963, 492, 28
     - 0.119
     - 0.37 to 2.17
     - +0.044
     - 8.8
     - 25.0
   * - t12
     - 2, 8, 8
     - 100, 250
     - slew repair, repeaters at 200 um
     - 1,039, 108, 547, 19
     - 0.119
     - 0.21 to 2.73
     - +0.013
     - 8.2
     - 24.3

Cause of the slow clock pins
----------------------------

In t8 the pins left over the bar sat behind leaf buffers already sized to
``buf_16``. Their own input was slow: one solver leaf stood 850 um from its
parent, at the die's top edge, and its input slew was 0.41 ns while the
parent's output slew was 0.03 ns. At the clock wire's 2.5 ohm and 0.145 fF per
um, 850 um is 2.1 kOhm and 123 fF, so the wire alone made that edge. The tree
builder's own wire repair left such leaf wires alone, so the stage now runs
``repair_clock_nets`` at 300 um after the tree. Repeaters every 200 um (t12)
added 150 buffers and 0.6 ns of insertion for no gain in slew.

Choice
------

We took t10: ``buf_2`` leaves, ``buf_8`` trunk and root, 100 um clusters,
250 um between trunk buffers and repeaters at 300 um, with leaf drivers sized
up at the tree stage where a clock pin exceeds 0.12 ns at the typical corner.
Its clock network takes 7.9 mW against 18.8 mW, and the block 23.9 mW at the
tree stage. Registers now take 14.4 mW of the 23.9, so the remaining lever is
what stays clocked (``power_1_0_1.rst``).

Not checked here: routing and extraction of each trial (only t10's settings
went on to a whole run), and hold repair's cost at the routed stage.

Gated branches and their delay buffers (release 1.2)
----------------------------------------------------

Release 1.1's tree reached 35 levels and 3.81 ns of latency, with 157 delay
buffers. The tree builder reports the gates as a tree of their own::

    [INFO CTS-0011]  Clock net "clk" for macros has 116 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1148 sinks.

It builds the register tree and the gates' tree from the root, counts the
gated branch below each gate as that sink's insertion delay, and then holds
back the shorter side until the two match. The gated branch adds the gate
and its own leaf level, so every ungated register was held back with delay
buffers. We tried two tree options from the placed database of run work-1.2,
in tree-stage runs of their own (the tree, its slew repair, then setup and
hold repair), and compared them with the tree of 1.1's settings on the same
placement:

.. list-table::
   :header-rows: 1

   * - tree stage
     - cells
     - setup, tree alone (ns)
     - hold, tree alone (ns)
     - setup after repair (ns)
     - hold after repair (ns)
     - register clock arrival, slow corner, median and latest (ns)
   * - 1.1's settings
     - 63,580
     - +0.027
     - -0.296
     - +0.046
     - +0.070
     - 3.06, 3.56
   * - ``-delay_buffer_derate 0``
     - 63,580
     - +0.027
     - -0.296
     - +0.046
     - +0.070
     - 3.06, 3.56
   * - ``-no_insertion_delay``
     - 63,686
     - -0.424
     - -0.873
     - +0.073
     - +0.072
     - 1.86, 2.68

The delay-buffer derate changed nothing in this version of the tree builder.
Without the gates' insertion delay the tree lost about 155 delay buffers and
1.2 ns of median latency. The gated registers now come later than the ungated
ones by their branch, so the tree alone reads worse, and hold repair added
about 260 delay cells (1,022 against 763). After repair setup gained 27 ps at
the tree stage, and the 5% derate on the clock paths now applies to 1.2 ns
less. ``-no_insertion_delay`` was taken into run work-1.2, whose partial
sign-off then failed the port-register skew bar: 0.89 ns against 0.5 at the
slow corner, 64 of 403 port registers over, because most port registers sit
behind gates and now came up to a nanosecond after the ungated ones. The
change was undone (commit 26aea8e), and run work-1.2b's tree, built with 1.1's
settings, gave the same tree-stage figures as the first row above and 0.354 ns
of port-register skew at sign-off (``release_1_2.rst``). Driving the gates
from a level nearer the root, or delaying only the ungated port registers,
was not tried.
