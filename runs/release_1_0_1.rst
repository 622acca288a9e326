Release 1.0.1
=============

Release 1.0 was signed off only in the folder whose synthesis gave its
committed Liberty views. Release 1.0.1 removes the path dependence, closes the
one netlist that results, and settles four findings about the flow's
constraints and reports. The RTL is unchanged.

What changed, and why
---------------------

* Synthesis no longer follows the checkout's path. ``splitnets`` ordered its
  new wires by memory address; ``sort`` after each ``splitnets`` puts them in
  name order. The record is ``synthesis_repeat.rst``, and CI runs the
  two-path check (``make synthesis-repeat``). The new netlist has 105,366
  cells (103,691 for release 1.0's netlist in the working checkout, a 10-character path).
* Every net has a 1.0 ns transition limit at both corners, an eighth of the
  core period rounded down (Lambro-CE specification, Timing budgets). The
  library's 2.5 ns limit had let a ``sg13g2_nor4_2`` on the worst path of
  release 1.0 slew at 2.22 ns.
* The flow's constraints bound ``scan_en`` and ``scan_mode`` by the shift
  clock's edge, 40 ns after the clock edge that launches them at a 10 ns input
  delay, instead of by the functional period. The specification's new Scan
  test section states the capture clocks and how ``scan_en`` settles. Release
  1.0's flow had reported a 0.5 ns miss on that path, which no mode times.
* Eight reset pins of one register share a tie-high cell. With a cell per pin
  the new netlist had reached 52.2% of the L at global route (run ``tie-per-pin``
  below), above the 52% target.
* The ECO round checks placement right after legalization. In both new runs
  the legalizer left a resized flop overlapping a locked neighbour without
  reporting a failure; the round now legalizes again with every cell free when
  the check fails, and routes the moved cells' nets again.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it showed
   * - ``tie-per-pin``
     - dcd5f2b, working checkout (10 characters)
     - Global route at 52.2% of the L, setup -0.127 ns. The first ECO round
       stopped at its final placement check: ``u_solver.g_lane[0].u_lane.result[9]_reg_4194
       (sg13g2_tiehi) overlaps u_solver.g_lane[0].u_lane.result[9]_reg
       (sg13g2_sdfrbpq_2)``. Stopped there.
   * - ``shared-ties``
     - 21e1b6e, working checkout (10 characters), build folder ``build/tieshare``
     - Global route at 50.9%, setup +0.053 ns, hold +0.022 ns, no router
       violation. The first ECO round's new check caught the overlap at once
       (``u_solver.g_lane[0].u_lane.result[12]_reg (sg13g2_sdfrbpq_2) overlaps
       place18487 (sg13g2_buf_1)``), and the free legalization moved one cell
       by 0.5 um. Final: 51.1% of the L, 61,786 cells.

Release runs
------------

Two clean clones of commit 250e1bc, each beside the locked copy of the limits
and with no ``build/`` folder, ran ``make signoff`` side by side; release-1
with ``SIGNOFF_FLAGS=--record`` and then ``make update-views``:

.. list-table::
   :header-rows: 1

   * - run
     - checkout path
     - verdict
   * - release-1
     - clean checkout at a 12-character path
     - ``SIGNOFF PASS lambro_ce: 30 passed; not applicable: frozen, levels,
       faults, record`` (lock 2 of 2, rebuilt 3 of 3); ``git status`` clean
       after the record and ``make update-views``, so its figures and views
       are those committed from shared-ties
   * - release-2
     - clean checkout at a 45-character path
     - ``SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels,
       faults`` (lock 2 of 2, rebuilt 3 of 3, record 17 of 17), without
       ``update-views``

Afterwards ``signoff run signoff/lambro_ce.toml -j 8 --release`` on
release-2's build, in its clean checkout, gave ``SIGNOFF PASS lambro_ce: 31
passed; not applicable: frozen, levels, faults``.

Each ran our own checks on its build first: ``reset_x_check: PASS``,
``FLOORPLAN CHECK PASS`` (51.1% over the L), ``scan_shift_check: PASS`` and
``VIEWS CHECK PASS``, and each of those checks failed on its planted faults.
``make signoff`` took 4,976 s and 4,981 s, 45 minutes of it the flow to GDS.

Every file that the flow writes was the same in release-1, release-2 and
shared-ties. The databases, DEF, netlists, LEF, Liberty and SDC files were
equal byte for byte (``cmp``); the table gives the first 16 characters of the
sha256 of each file read with any line that starts with ``*DATE`` left out,
which only the SPEF files have, so these differ from the raw hashes in the
synthesis record:

.. list-table::
   :header-rows: 1

   * - file
     - sha256, all three builds
   * - ``1_synth.v``
     - b55986a4c1daeb0e
   * - ``2_floorplan.odb``
     - d7d6ff8f4a59e1fe
   * - ``3_scan.odb``
     - fdc823ef3a98cceb
   * - ``4_pdn.odb``
     - 896838864881518c
   * - ``5_1_place_global.odb``
     - 7f6f636c01a83b50
   * - ``5_place.odb``
     - a0311bb8f7938aeb
   * - ``6_cts.odb``
     - b8e9cb7b69a5a7e7
   * - ``7_route_global.odb``
     - 75735462668b4a7d
   * - ``8_route.odb``
     - f8206557c7f70c8b
   * - ``objects/8_route_slow.spef``
     - 19880e25e10561a9
   * - ``9_1_eco.odb``
     - 955a82abee180953
   * - ``9_eco.odb``
     - 0f6cc5188252f9e3
   * - ``final.odb``
     - 260a05515a679978
   * - ``final.def``
     - f4874e7c5e439069
   * - ``final.v``
     - a511965e493340cb
   * - ``views/lambro_ce.lef``
     - a8a83b4fad202099
   * - ``views/lambro_ce_slow.lib``
     - 38d74134aed17980
   * - ``views/lambro_ce_fast.lib``
     - 0f3392bce5d620ec
   * - ``views/lambro_ce_slow.spef``
     - 8af83cc906e22ea3
   * - ``views/lambro_ce_func.sdc``
     - 5c2ff791ce60fff5
   * - ``final.gds``
     - babb018972294037 with the dates of its library and structure
       records set to zero; the raw files differ only there

The three sign-off reports held the same 90 figures, except the RTL
simulation's run time (10.9 s, 8.9 s and 10.9 s). The figures in the README
are release-1's. The timing excerpts and the tie
count below were read on shared-ties, whose final database is the same file.

Data transitions (R4-3)
-----------------------

``make timing-excerpt`` (``scripts/timing_excerpt.tcl``) reads the final
database with the hand-off SPEF at the slow corner, in each mode's
constraints, and lists the load pins outside the clock network by their
transition. On release 1.0's closure build it read 560 data pins over 1.0 ns
and 1,704 over 0.75 ns, the worst at 2.221 ns (``_118932_/A_N``, driven by
the ``sg13g2_nor4_2`` of the worst path). On ``shared-ties``:

.. code-block:: text

   mode func, slow corner, final database with the views' extracted parasitics
   data pins 135028, over 1.00 ns 0, over 0.75 ns 78
   slowest data pins (ns):
     0.981 place19403/A
     0.980 place19404/A
     0.978 place19402/A
   worst setup slack 0.253 ns (slow), worst hold slack 0.081 ns (fast)

The shift mode reads the same transitions, since only the periods and the
case analysis differ.

Worst setup path, ``func`` (clock tree lines left out):

.. code-block:: text

   Startpoint: tap_valid_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_interp.g_bank[1].u_gate.u_cell
   Path Group: clk
                     0.04    0.00    2.80 ^ tap_valid_reg/CLK (sg13g2_sdfrbpq_2)
        4    0.08    0.24    0.55    3.35 v tap_valid_reg/Q (sg13g2_sdfrbpq_2)
        ...  23 stages, none slewing over 0.54 ns
        1    0.05    0.54    0.46    9.27 v _168087_/Y (sg13g2_o21ai_1)
                     0.54    0.01    9.28 v u_interp.g_bank[1].u_gate.u_cell/GATE (sg13g2_slgcp_1)
                     0.10    0.04   10.15 ^ u_interp.g_bank[1].u_gate.u_cell/CLK (sg13g2_slgcp_1)
                            -0.26    9.89   clock uncertainty
                            -0.35    9.54   library setup time
                                     0.25   slack (MET)

Worst setup path, ``shift``, the reset's bounded arrival (``path delay``
group); the worst ``clk`` path, from ``scan_in[13]``, has 27.88 ns:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: pick_lag[55]_reg (rising edge-triggered flip-flop clocked by clk)
        1    0.01    0.04    0.01    0.01 ^ rst_n (in)
        1    0.01    0.08    0.22    0.40 ^ _195110_/X (sg13g2_mux2_1)
        ...  eight buffers of the reset tree
                     0.39    0.01    3.71 ^ pick_lag[55]_reg/RESET_B (sg13g2_sdfrbpq_1)
                             8.00    8.00   max_delay
                            -0.35    7.65   library recovery time
                                     3.95   slack (MET)

Tie cells (R4-4)
----------------

``make tie-loads`` (``scripts/tie_loads.tcl``) counts the tie cells of the
final database by the kind of pin that each drives. On release 1.0's closure
build it found 4,934 tie-high cells: 4,926 on flop ``RESET_B`` pins, 5 on the
SRAMs' ``A_DLY`` and 3 on flop ``D`` pins, and 5 tie-low cells on SRAM
``A_DIN`` bits. On ``shared-ties``:

.. code-block:: text

   sg13g2_tiehi      791 cells
   sg13g2_tielo        5 cells

   pins driven, by kind
   sg13g2_tiehi   A_DLY of SRAM                     5 pins
   sg13g2_tiehi   D of flop                         3 pins
   sg13g2_tiehi   RESET_B of flop                4926 pins
   sg13g2_tielo   A_DIN of SRAM                     5 pins

   tie cells, by the kinds of pin that each drives
   sg13g2_tiehi   A_DLY of SRAM                                 5 cells
   sg13g2_tiehi   D of flop                                     3 cells
   sg13g2_tiehi   RESET_B of flop                             783 cells
   sg13g2_tielo   A_DIN of SRAM                                 5 cells

The 4,926 reset pins belong to the flops that have no reset in the RTL, which
every flop of the kit needs tied. The 3 ``D`` pins take a constant one: the
first stages of the two reset synchronizers (``u_core_reset.meta_reg``,
``u_apb.u_reset_sync.meta_reg``) and ``u_apb.settle[0]_reg``. The tie-high
SRAM pins are each macro's ``A_DLY``, which the macros' datasheet asks to be
tied to 1, and the tie-low pins are bits 26 to 30 of the history macro's write
data, which the history words leave at 0 (Lambro-CE specification, Echo
history). The count fails, as it must, on a copy with one tie cell
disconnected (``make tie-loads-fault``).

Scan controls in the flow (R4-5)
--------------------------------

With the bound from the shift clock, the flow's worst path from ``scan_en``
on the routed database of ``tie-per-pin`` read 21.89 ns of slack (arrival
17.68 ns including the 10 ns input delay, required 39.57 ns), and the one from
``scan_mode`` to a reset pin about the same. In ``shared-ties`` the flow's
ECO report had no miss left: its second round started from one endpoint at
-0.176 ns (a clock gate's enable, after the first round's repairs were timed
on estimated wires), which it resized to +0.253 ns, with no violating
endpoint left.
