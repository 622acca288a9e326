Closure at the frozen outline
=============================

The frozen pass had met setup at 2,128 x 1,596 um and failed on DRC, LVS,
slew at SRAM inputs, one hold miss and the record, with its IR drop fed over
whole TopMetal1 stripes. We put every fix that the reports justified into one
pass from an empty ``build/``, judged it with a whole sign-off run (full1),
mended the one fault that run found, and ran ``make signoff`` with
``--record`` on the result (closure).

Fixes in the pass
-----------------

* DRC and LVS. The grid stage cuts the rows, and so the Metal1 follow-pin
  rails and their via stacks, around each macro and its keep-out. Before the
  whole run we streamed the grid stage's database and ran the kit's Metal1
  table on it. The four M1.b markers it gave lay in the core's south-west
  corner, on the cells that are not placed yet at that stage, and none at a
  macro edge. The kit's Metal1 table on the final GDS found nothing.
* Slew at SRAM inputs. The ECO stage runs twice, each round on parasitics
  extracted from its own start, because the first round's repairs are timed
  on new wires without parasitics. Each round sizes up the smallest buffers
  that drive an SRAM input, and gives a hold delay cell that drives one a
  buffer of its own, before and after hold repair. The first round did this
  for 290 buffers and 157 delay cells.
* Hold. The margin of hold repair went from 0.03 to 0.08 ns, in the clock
  tree stage and in both ECO rounds.
* Clock-pin slew. Each ECO round gives a register whose clock pin is over
  150 ps a leaf buffer of its own. The first round found 3, the second none.
* IR drop. ``scripts/feed_points.tcl`` writes the feed points where the chip's
  TopMetal2 straps (10 um wide, 150 um pitch per net) cross the block's
  TopMetal1 stripes, 254 for VDD and 229 for VSS.

The first whole run
-------------------

full1 passed DRC, LVS, slack, slew and clock-pin slew, but every check that
reads the final netlist stopped in Yosys:

.. code-block:: text

   ERROR rtl  0 of 1 items passed, 6 s
          error run: yosys exited with 1: .../layout/final.v:102: ERROR: syntax error, unexpected TOK_CONSTVAL
    wire 9_1_eco_sram_input_0_2421972;

The ECO named its cells and nets after its round (``9_1_eco_...``), and the
netlist writer does not escape a name that begins with a digit. The names now
begin with a letter (``sram_input_9_1_eco_0_...``). The ECO rounds ran again
on the same routed database and gave the same repairs.

Results
-------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS lambro_ce: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - frozen pass
     - closure
   * - DRC markers
     - 82,604 (M1.b, M1.e)
     - 0
   * - LVS
     - shorts at all five macros
     - clean
   * - worst SRAM input slew, slow corner (limit 0.595 ns)
     - 2 pins over
     - 0.415 ns
   * - hold slack, fast corner
     - -0.006 ns
     - +0.080 ns
   * - setup slack, slow corner
     - +0.168 ns
     - +0.148 ns
   * - worst clock-pin slew, typical corner (limit 150 ps)
     - met
     - 106 ps
   * - IR drop, VDD and VSS
     - 0.18% (fed over whole stripes)
     - 0.13% and 0.11% (fed at the straps)
   * - placed cells, cell area
     - 63,882, 1,012,660 um2
     - 64,616, 1,022,315 um2
   * - utilization over the L
     - 51.6%
     - 51.9%
   * - power, workload
     - 35.7 mW
     - 35.4 mW

The project's own checks passed on the closure build: the four-state reset
check, the floorplan check (51.9% over the L, lane registers 0 rows from
their sites), the scan shift check through all 16 chains, and the views
check, and each failed on its planted faults.

Release run from a clean checkout
---------------------------------

``make signoff`` from a clean checkout of 94b0a06 in another folder rebuilt
every stage. Its synthesis gave another netlist (104,647 cells against
103,686, see the record on synthesis repeatability), and its first whole run
failed one check:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 0 s

The LEF equalled the committed one, and both Liberty models did not, because
their arcs follow the other netlist. The project's own checks had passed on
that build (floorplan 52.0% over the L, all 16 chains, reset and views
checks). We ran ``make update-views`` there, committed its two models, and
ran the whole sign-off again on the same build with ``--record``:

.. code-block:: text

   SIGNOFF PASS lambro_ce: 29 passed; not applicable: lock, frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - closure
     - release
   * - setup slack, slow corner
     - +0.148 ns
     - +0.165 ns
   * - hold slack, fast corner
     - +0.080 ns
     - +0.081 ns
   * - placed cells, cell area
     - 64,616, 1,022,315 um2
     - 65,169, 1,023,347 um2
   * - utilization over the L
     - 51.9%
     - 52.0%
   * - clock-pin slew, typical corner
     - 106 ps
     - 115 ps
   * - IR drop, VDD and VSS
     - 0.13% and 0.11%
     - 0.16% and 0.13%
   * - power, workload
     - 35.4 mW
     - 35.0 mW

``runs/signoff.csv`` now holds the release run's figures. The closure run's
figures lie within 2% of them, but its Liberty models do not match the
committed ones, so a whole run in the working checkout would fail
``rebuilt``.

Not checked: layer density (the sign-off DRC notes that it was not checked),
the kit's stricter antenna deck, and the inside of the macros, which DRC and
LVS take as black boxes.
