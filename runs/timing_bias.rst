Flow timing against sign-off (R5-2)
===================================

On the 1.0.1 database (``shared-ties``) the flow's timing excerpt read
+0.253 ns of worst setup slack in ``func`` at the slow corner, and sign-off
read +0.206 ns. We put the two worst paths side by side and then switched one
difference at a time in a scratch copy of the excerpt's session, until every
endpoint agreed.

Cause
-----

The two figures came from different paths. Sign-off's worst path starts at
``tap_ready`` and the flow's is a clock gate's enable
(``tap_valid_reg`` to ``u_interp.g_bank[1].u_gate.u_cell``), which both read
at +0.2530 ns. On the ``tap_ready`` path every cell and wire delay, every slew,
the capture clock (11.2230 ns at the register), the uncertainty and the setup
time (0.334 ns) agreed to 0.1 ps. Only the start of the input delay differed:

.. code-block:: text

   flow, constraints read before the parasitics
                    0.0372    0.0011    2.7289 ^ u_interp.bank_second[11]_reg/CLK (sg13g2_sdfrbpq_1)
                              4.8000    7.5289 ^ input external delay
                                        0.2728   slack (MET)

   sign-off
                    0.0379    0.0005    2.7961 ^ u_interp.queue[0][63]_reg/CLK (sg13g2_sdfrbpq_1)
                              4.8000    7.5961 ^ input external delay
                                        0.2056   slack (MET)

The port delays refer to the register whose clock arrives nearest the mean of
all registers, and the constraints choose that register as they are read.
The excerpt read them before the SPEF. Without wires the mean was 2.142 ns and
``u_interp.bank_second[11]_reg`` lay nearest it (2.134 ns). On the extracted
wires the mean is 2.663 ns, that register's clock comes at 2.599 ns, and
``u_interp.queue[0][63]_reg`` lies on the mean. With the late derate the
launch differs by 67.2 ps. Every input path therefore read 67 ps better and
every output path 67 ps worse than at sign-off, 543 setup endpoints in all.
The headline figure moved by only 47 ps because the clock gate's enable, which
has no port, became the flow's worst path.

We ruled out the other differences on the same database. The excerpt's SPEF
files are byte for byte sign-off's apart from the date line, since both
extract with the same rules and scale capacitance alone, and the technology
LEF's cut resistances equal the ones that sign-off sets. Both read the same
mode constraints (``constraints/func.sdc``), so derates, port loads and
driving cells are the same. The gating check and the recovery checks are on
in both sessions and read the same slack, and the reconvergence credit
agrees on every path we compared. The SRAM timing views have the same content.

Fix
---

``scripts/timing_excerpt.tcl`` now reads the SPEF of both corners ahead of the
constraints, as ``flow/mode_sdc.tcl`` already does, and it then chooses
``u_interp.queue[0][63]_reg`` as sign-off does. With both corners loaded the
APB reference register and the fast corner's choice differ slightly from
sign-off's, which loads one corner a session. That leaves at most 0.9 ps of
difference on an APB port path at the slow corner and 1.3 ps on a port hold
path at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - excerpt before
     - excerpt after
   * - worst setup, ``func``, slow (ns)
     - +0.206
     - +0.253
     - +0.206
   * - ``tap_ready`` to ``u_interp.slope_head[20]_reg`` (ns)
     - +0.2056
     - +0.2728
     - +0.2056
   * - clock gate enable, ``u_interp.g_bank[1]`` (ns)
     - +0.2530
     - +0.2530
     - +0.2530
   * - worst hold, ``func``, fast (ns)
     - +0.081
     - +0.081
     - +0.081
   * - worst setup, ``shift``, slow (ns)
     - +3.945
     - +3.945
     - +3.945
   * - setup endpoints more than 0.5 ps from sign-off (of 16,842)
     -
     - 543, up to 67.2 ps
     - 101, up to 0.9 ps
   * - hold endpoints more than 0.5 ps from sign-off (of 16,828)
     -
     - 371, up to 27.1 ps
     - 290, up to 1.3 ps

The repair stages
-----------------

The ECO rounds and the clock tree stage read the constraints in the same
order, so their repairs saw the same bias. We did not change them in this run.
Timed as the ECO reads it, the routed database gave +0.258 ns, and +0.205 ns
with its SPEF read first. On the clock tree stage's database with placement
estimates the figures were +0.080 ns as the stage reads it and -0.0005 ns with
the estimate made first, a bias of 80 ps there. The change in each is to
make the parasitics before the constraints:

* ``flow/eco.tcl``: the loop under ``EXTRACTED PARASITICS`` moves up to follow
  ``load_checkpoint $start``, ahead of ``set ::clock_tree_built 1`` and
  ``read_constraints``.
* ``flow/cts.tcl``: under ``CONSTRAINTS WITH THE TREE``, ``detailed_placement``
  and ``estimate_parasitics -placement`` move ahead of
  ``set ::clock_tree_built 1`` and ``read_constraints``.

Until then the setup repair needs a margin of 0.08 ns to cover paths from the
input ports.

Not checked
-----------

We did not rerun sign-off, and compared against the existing sign-off run on
the same database. The fixed excerpt ran in our own OpenROAD session at four
threads, not through ``make timing-excerpt``, whose prerequisites would have
rebuilt the database. The typical corner was not compared. The two changes to
the repair stages were timed in scratch sessions only, not run through the
flow. ``flow/route_global.tcl`` also reads the constraints before any
parasitics exist and its figures were not measured.
