Lambro-CE integration notes
===========================

Lambro-CE is delivered as a hard macro for the demodulator's top level. It is
an L-shaped block of 2,128 by 1,596 um on IHP SG13G2, with its signal pins on
Metal2 and Metal3, its supply pins on TopMetal1, and TopMetal2 left to the
chip. These notes give what the chip team needs beyond the port list in the
interface document.

Outline and notch
-----------------

The block is the bounding rectangle less a north-east notch of 851.2 by
718.2 um, which holds the chip's deinterleaver RAM. The specification
(Floorplan) derives the outline.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding rectangle (LEF ``SIZE``)
     - 2,128 x 1,596 um, origin at the south-west corner
   * - notch
     - x = 1,276.8 to 2,128 um, y = 877.8 to 1,596 um
   * - L area
     - 2,784,956 um2 (82% of the rectangle)

The abstract gives the L as its ``OVERLAP`` obstruction, one polygon with these
vertices in order:

.. list-table::
   :header-rows: 1

   * - vertex
     - x (um)
     - y (um)
   * - 1
     - 0
     - 0
   * - 2
     - 2,128
     - 0
   * - 3
     - 2,128
     - 877.8
   * - 4
     - 1,276.8
     - 877.8
   * - 5
     - 1,276.8
     - 1,596
   * - 6
     - 0
     - 1,596

We read it as follows:

* The block occupies the L only. ``SIZE`` is the bounding rectangle because
  LEF has no other outline, and must not be taken as the footprint.
* The notch is open on every layer. The abstract has no pin or obstruction
  there, and the layout has no cell, wire or grid shape there.
* A placer that reads ``OVERLAP`` can put the RAM in the notch. A check that
  compares instance bounding boxes will report the RAM overlapping the block
  by up to 851.2 x 718.2 um. That report is expected, and must be cleared
  against the ``OVERLAP`` polygon rather than waived.
* Metal1 to TopMetal1 and the cuts Via1 to TopVia1 are obstructed over the L,
  except for one minimum spacing around each pin on its own layer, so the
  signal pins can be reached from the edge and the supply stripes from above.
  Chip wiring on these layers must stay out of the L.
* TopVia2 and TopMetal2 carry no obstruction. TopMetal2 is free over the whole
  rectangle, and every layer is free over the notch.

Pins
----

Every signal pin is 0.2 um wide and reaches 0.84 um into the block from its
edge, on the routing grid of its layer. The pins of an edge are spread evenly
over the stretch given below.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - pin shapes between
   * - west, lower arm
     - Metal3
     - ``sym_*``
     - 16
     - y = 319.94 and 770.38 um
   * - east, below the notch
     - Metal3
     - ``tap_*``
     - 33
     - y = 311.54 and 719.14 um
   * - south, east of the correlation buffers
     - Metal2
     - ``clk``, ``rst_n``, ``apb_*``, ``bist_*``, ``scan_*``
     - 328
     - x = 924.86 and 2,096.26 um
   * - north, and both faces of the notch
     -
     - none
     - 0
     -

The symbol interface is meant to abut the sync detector on the west, and the
tap link to face the equalizer on the east.

The LEF gives each signal pin antenna figures as a hard macro's pins have
them, from the final database: the metal and cut area of the pin's net
inside the block on each layer (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALCUTAREA``, summed over the wire and via shapes, overlaps
counted twice, so an upper bound), the diffusion of the drivers and antenna
diodes on the net (``ANTENNADIFFAREA``), and under ``ANTENNAMODEL OXIDE1``
the gate area of the cell inputs that the net reaches (``ANTENNAGATEAREA``,
with no layer, so that it counts on every layer). The LEF gives no
cumulative ratio inside the block (``ANTENNAMAXAREACAR``). Of the 377 signal
pins, the 147 outputs carry a diffusion area, the 219 wired inputs a gate
area (each drives one cell inside, a buffer or a hold delay cell), 22 of
those inputs also a diode's diffusion, and the 11 unread inputs nothing.
Most inputs have no diode beside their gate, so a long wire of the chip's on
a lower metal into such a pin can break the kit's antenna rule: let the
chip's antenna repair read these figures, or put a diode on such a wire at
the chip's side. The kit's antenna deck on the chip's flat GDS sees the
gates in any case.

Power
-----

The block's supply pins are its TopMetal1 stripes, which run north to south.

.. list-table::
   :header-rows: 1

   * - pin
     - LEF use
     - layer
     - stripe width
     - stripes (west edge)
   * - ``VDD``
     - POWER
     - TopMetal1
     - 2.2 um
     - x = 65.2 + 75.6 k um
   * - ``VSS``
     - GROUND
     - TopMetal1
     - 2.2 um
     - x = 27.4 + 75.6 k um

The stripes up to x = 1,239.2 um run from y = 11 um to 1,584 um, and those
from x = 1,274.8 um on end at y = 876.16 um, below the notch. A few short TopMetal1 pieces next
to the macros belong to the same pins.

The chip feeds the block through TopMetal2 straps that cross the stripes. The
static IR-drop limit of 3% per rail is shared between the levels, and the
block's own drop is judged with feed points at these straps, as the
specification (Power grid) derives them:

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - direction
     - width
     - pitch per net
     - centre lines, block coordinates
   * - ``VDD``
     - TopMetal2
     - east to west
     - 10 um
     - 150 um
     - y = 75 + 150 k um (75 to 1,575 um)
   * - ``VSS``
     - TopMetal2
     - east to west
     - 10 um
     - 150 um
     - y = 150 + 150 k um (150 to 1,500 um)

The feed points are at every crossing of a strap with a stripe of its own net,
through TopVia2. A chip grid with a wider pitch, narrower straps or missing
vias raises the block's drop above the figure that was signed off. The chip's
own grid has what is left of the 3%.

On the bench's workload at the typical corner with extracted parasitics the
block takes 17.5 mW (run release-1.2-a), of which 7.2 mW is its clock network
and 8.6 mW its registers. Most of the block's registers are behind clock gates
that open only while their unit works, so the figure holds for that workload's
mix of activity and idle cycles.

Clocks
------

``clk`` runs at 115 MHz (8.695 ns) and ``apb_clk`` at 50 MHz (20 ns), and the
two are asynchronous. The block synchronizes everything that crosses between
them. In the shift mode both run at 25 MHz (40 ns).

The port registers are the registers whose D pin an input port reaches, or
whose output reaches an output port, through combinational cells only. Their
clock insertion delay is the arrival of the rising edge at the clock pin from
the clock port, midway between the early and the late arrival, so that the 5%
derates cancel. The skew is the spread of that delay over the registers of one
interface. ``scripts/port_register_clocks.tcl`` (``make
port-register-clocks``) measures both on the final database with the views'
extracted parasitics at each corner. The figures below are from the final
database of release 1.2's run release-1.2-b, commit 4de906f, whose build is
equal byte for byte to that of run release-1.2-a. The clock gates of release
1.1 deepened the tree, so insertion on ``clk`` is about 1.3 ns longer than in
release 1.0.1 (2.47 to 2.72 ns at the slow corner); release 1.2 keeps 1.1's
tree:

.. list-table::
   :header-rows: 1

   * - clock
     - interface
     - corner
     - registers
     - insertion min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - ``clk``
     - ``sym_*``
     - slow
     - 16
     - 3.579
     - 3.596
     - 3.673
     - 0.094
   * - ``clk``
     - ``sym_*``
     - fast
     - 16
     - 1.491
     - 1.498
     - 1.529
     - 0.037
   * - ``clk``
     - ``tap_*``
     - slow
     - 156
     - 3.624
     - 3.878
     - 4.113
     - 0.490
   * - ``clk``
     - ``tap_*``
     - fast
     - 156
     - 1.506
     - 1.613
     - 1.690
     - 0.184
   * - ``clk``
     - ``bist_*``
     - slow
     - 208
     - 3.590
     - 3.920
     - 4.105
     - 0.515
   * - ``clk``
     - ``bist_*``
     - fast
     - 208
     - 1.496
     - 1.645
     - 1.694
     - 0.198
   * - ``clk``
     - ``scan_*`` (chains 0 to 14)
     - slow
     - 15
     - 3.555
     - 3.876
     - 4.176
     - 0.621
   * - ``clk``
     - ``scan_*`` (chains 0 to 14)
     - fast
     - 15
     - 1.485
     - 1.607
     - 1.711
     - 0.225
   * - ``clk``
     - all port registers
     - slow
     - 392
     - 3.555
     - 3.888
     - 4.176
     - 0.621
   * - ``clk``
     - all port registers
     - fast
     - 392
     - 1.485
     - 1.625
     - 1.711
     - 0.225
   * - ``apb_clk``
     - ``apb_*``
     - slow
     - 96
     - 0.472
     - 0.482
     - 0.493
     - 0.021
   * - ``apb_clk``
     - ``apb_*``
     - fast
     - 96
     - 0.194
     - 0.198
     - 0.203
     - 0.009
   * - ``apb_clk``
     - ``scan_*`` (chain 15)
     - slow
     - 1
     - 0.491
     - 0.491
     - 0.491
     - 0.000
   * - ``apb_clk``
     - ``scan_*`` (chain 15)
     - fast
     - 1
     - 0.201
     - 0.201
     - 0.201
     - 0.000
   * - ``apb_clk``
     - all port registers
     - slow
     - 96
     - 0.472
     - 0.482
     - 0.493
     - 0.021
   * - ``apb_clk``
     - all port registers
     - fast
     - 96
     - 0.194
     - 0.198
     - 0.203
     - 0.009

The Liberty models carry the whole tree's insertion delay on ``clk`` and
``apb_clk`` as their clock tree path arcs, and fold it into every setup, hold
and clock-to-output arc.

Port budgets
------------

The budgets are the delay outside the block. Input and output delays count
from the mean clock arrival at the block's registers (each mode's SDC names a
register near the mean as its reference pin), so a budget starts at the clock
edge as it reaches the registers, not at the clock pin. Timed with the Liberty
models, the insertion delay is already in the arcs. The minimum delays are
0 ns, so the block meets hold even when the logic outside adds no delay. The
sign-off holds the SDC to the locked limits of the block, which give the same
figures.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - in, max (ns)
     - out, max (ns)
     - driver
     - load (fF)
   * - ``sym_*``
     - ``clk``
     - 3.5
     -
     - sg13g2_buf_4
     -
   * - ``tap_ready``, ``tap_*`` outputs
     - ``clk``
     - 4.8
     - 4.8
     - sg13g2_buf_4
     - 30
   * - ``apb_*``
     - ``apb_clk``
     - 8.0
     - 9.0
     - sg13g2_buf_4
     - 20
   * - ``bist_*``
     - ``clk``
     - 3.5
     - 3.5
     - sg13g2_buf_4
     - 20
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``, ``scan_mode``
     - ``clk``
     - 25% of the period
     - 25% of the period
     - sg13g2_buf_4
     - 20
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 25% of the period
     - 25% of the period
     - sg13g2_buf_4
     - 20
   * - ``rst_n``, ``apb_rst_n``
     - none
     - 8.0 (asynchronous)
     -
     - sg13g2_buf_4
     -
   * - ``clk``, ``apb_clk``
     -
     -
     -
     - sg13g2_buf_8
     -

The figures in nanoseconds are the same in both modes, and only the periods
change:

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``apb_clk``
     - ``scan_en``, ``scan_mode``
     - scan ports on ``clk``
     - scan ports on ``apb_clk``
   * - ``func``
     - 8.695 ns
     - 20 ns
     - 0 by case analysis
     - 2.174 ns
     - 5.0 ns
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1 by case analysis
     - 10.0 ns
     - 10.0 ns

The resets are asynchronous inputs, so their arrival is bounded from the port
without the clock latency, and they have no hold requirement. Paths between
``clk`` and ``apb_clk`` inside the block are bounded at 8 ns the same way. The clock uncertainty is 0.26 ns for setup and 0.05 ns for hold on
``clk``, and 0.6 ns and 0.05 ns on ``apb_clk``, with 5% derates on cells and
nets, early and late.

Resets, BIST and scan
---------------------

* ``rst_n`` and ``apb_rst_n`` may assert asynchronously at any time, in either
  order, and each is released inside the block through its own synchronizer.
  No port accepts a transfer while the logic behind it is in reset. The
  interface document (Resets alone) says what each reset does alone.
* An access to a core-domain register that meets a core reset, or starts
  before the APB side has seen the core leave it, ends with ``apb_pslverr``.
* The BIST port reaches the five macros and is synchronous to ``clk``. Set
  ``bist_sel`` first, then raise ``bist_en``, and change ``bist_sel`` only
  while ``bist_en`` is low. With ``bist_en`` high from cycle r, an access
  presented in cycle r + 2 or later is taken, and one in r or r + 1 is
  dropped. The block inserts the idle cycle that the macros need on each side
  of a ``bist_en`` change itself.
* While ``bist_en`` is high the estimator is frozen, an estimate in progress is
  abandoned with ``STATUS.ABANDONED``, and the tap link stays idle. All
  history slots are invalidated, so taps are sent again only after two new
  estimates.
* In functional use ``scan_en`` and ``scan_mode`` must be tied or driven low,
  and ``scan_out`` is to be ignored.
* In the shift mode both clocks run at 25 MHz with ``scan_en`` and
  ``scan_mode`` high. ``scan_mode`` drives the flops' resets straight from the
  reset ports, and ``scan_en`` also opens every clock gate. Chains 0 to 14 are
  clocked by ``clk`` and chain 15 by ``apb_clk``, and each runs from
  ``scan_in[n]`` to ``scan_out[n]``.
* Scan test has no at-speed capture. The capture pulse comes on each
  domain's own clock at the 40 ns test period (``clk`` for chains 0 to 14,
  ``apb_clk`` for chain 15), with ``scan_en`` low and ``scan_mode`` high.
* Drive ``scan_en`` and ``scan_mode`` at most 10 ns after a ``clk`` edge in
  test. The block lets each settle at every flop, clock gate and reset bypass
  by the next edge, 40 ns after the first, and the flow closes them to that
  bound. Sign-off's modes hold both by case analysis, so neither the shift
  mode's SDC nor the timing models time a change of either: the chip's scan
  timing should bound them the same way.

Cycles per estimate
-------------------

The bench's sustained workload run times each estimate from the last
captured symbol of its field to ``apb_irq``. In the closure run's bench
(commit 7059d12) and in release 1.0's run (commit 94b0a06) its six estimates
took 21,535, 21,920, 21,956, 21,867, 21,872 and 21,954 cycles, a mean of
21,851 and a maximum of 21,956, against the limit of 25,000. The bench runs on
the unchanged RTL, and release 1.0.1's sign-off runs (shared-ties and
release-1) recorded the same longest and mean counts. The run alternates the field polarity, so both
polarities of the reference's middle PN63 are among them. ``ESTIMATE_CYCLES``
gives each estimate's count in the chip, 11 or 12 cycles less, because it
stops at completion in the core domain and ``apb_irq`` follows through the
crossing.

Tap delay register K
--------------------

The equalizer runs one field plus K segments late, and K is the configuration
field ``CONFIG.K`` (bits [5:0] at offset 0x004, reset value 5). The chip must
set K, and the equalizer's field delay, from the segment length that the
demodulator actually delivers. With S core cycles a segment and Q symbols a
segment, K must satisfy

.. math::

   K \ge \left\lceil \frac{1535\,S/Q + 25000 + 2000}{S} \right\rceil

At the nominal S = 8,890 and Q = 832 this gives K = 5, the reset value. K is
at most 63, so with one symbol a cycle a segment must hold at least 453
symbols. If K is too small for the segments that arrive, the estimate is late
at strobe K. The block then repeats exactly the words that strobe K - 1 sent,
or would have sent had the link been free, sets ``STATUS.LATE``, and it never reads a half-written history slot. The
specification (Timeline, Late estimate) gives the full rule.

Hand-off views
--------------

``make views`` builds every view from the final database. The abstract, the
four timing models and the spare cell list are committed under ``views/`` with
a first line that names the target that made them. ``make update-views`` checks the built views and
copies them there, and every whole sign-off run compares the committed copies
with the views just built.

.. list-table::
   :header-rows: 1

   * - view
     - built as
     - committed
   * - GDS, with the block's fill
     - ``build/lambro_ce/final.gds``
     - no
   * - LEF abstract
     - ``build/lambro_ce/views/lambro_ce.lef``
     - ``views/lambro_ce.lef``
   * - Liberty, slow corner
     - ``build/lambro_ce/views/lambro_ce_slow.lib``
     - ``views/lambro_ce_slow.lib``
   * - Liberty, fast corner
     - ``build/lambro_ce/views/lambro_ce_fast.lib``
     - ``views/lambro_ce_fast.lib``
   * - Liberty, scan shift, slow corner
     - ``build/lambro_ce/views/lambro_ce_shift_slow.lib``
     - ``views/lambro_ce_shift_slow.lib``
   * - Liberty, scan shift, fast corner
     - ``build/lambro_ce/views/lambro_ce_shift_fast.lib``
     - ``views/lambro_ce_shift_fast.lib``
   * - spare cell clusters
     - ``build/lambro_ce/views/lambro_ce_spares.tsv``
     - ``views/lambro_ce_spares.tsv``
   * - gate netlist, without fill
     - ``build/lambro_ce/views/lambro_ce.v``
     - no
   * - SPEF, slow and fast extraction
     - ``build/lambro_ce/views/lambro_ce_slow.spef``, ``_fast.spef``
     - no
   * - SDC, functional and shift modes
     - ``build/lambro_ce/views/lambro_ce_func.sdc``, ``_shift.sdc``
     - no

Note the following about the timing models:

* Each is written in an OpenROAD session of its own with only its corner
  loaded. The slow model uses the standard cells at 1.08 V and 125 C and the
  SRAMs at 1.08 V and 125 C. The fast model uses the standard cells at 1.32 V
  and -40 C and the SRAMs at 1.32 V and -55 C.
* The functional models are written from the functional constraints and the
  shift models from the shift mode's, every port undriven, because a driving
  cell on a port would be counted into every arc from it, and on a clock port
  into every arc of the block. The chip times its own drivers.
* The shift models hold ``scan_en`` and ``scan_mode`` at 1 by case analysis,
  as sign-off's shift mode does, so that they time the chains' shift paths
  and the scan ports against both clocks at the 40 ns test period.
* They carry no derate, port delay or load, which the chip sets itself.
* ``VDD`` and ``VSS`` are supply pins (``pg_pin``), so the models' ports are
  exactly the netlist's.

The SPEF files come from the kit's nominal extraction rules, with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner. The
SDC files are the constraints of each mode as the flow reads them, written out
after the parasitics, so their reference registers are those of the final
layout.

``make check-views`` reads the abstract and the four models back. It fails on a
``SIZE`` other than the die, a pin on an edge other than its floorplan edge or
on a face of the notch, an ``OVERLAP`` polygon other than the L, a missing
obstruction or supply pin, an output without ``ANTENNADIFFAREA``, an input
wired inside without ``ANTENNAGATEAREA``, a partial area on a layer that the
block does not occupy, and a model port whose name, direction or bus range
differs from the RTL top. ``make check-views-fault`` plants such faults in
copies (eight of them) and must see the check fail on each.
