Synthesis repeatability
=======================

Release 1.0 repeated its netlist only in a checkout at the same path. A clean
checkout elsewhere synthesized another netlist, and every stage after it
differed:

.. list-table::
   :header-rows: 1

   * - synthesis at commit 94b0a06
     - cells
     - buffers
   * - closure build (working checkout, a 10-character path)
     - 103,691
     - 53,821
   * - clean checkout in another folder
     - 104,652
     - 54,302

Release 1.0 ran Yosys on one thread and without address randomization
(``setarch -R``), which made the netlist repeat at one path, and left the
path's part untraced. This record traces it.

Cause
-----

We synthesized from two clones of the same commit, at paths of 31 and 60
characters, and wrote the design as RTLIL after every command up to the generic
synthesis. The two were equal byte for byte after elaboration
(``read_slang``, ``hierarchy``), after ``setattr``, both ``opt_clean`` runs and
``techmap``, and first differed after ``splitnets``. The wires and cells had
the same names in both; only their order differed:

.. code-block:: text

   8994c8994
   <   wire offset 52 $108y[52]
   ---
   >   wire offset 42 $109y[42]

``splitnets`` (``passes/cmds/splitnets.cc`` in Yosys) collects the wires to
split in a ``std::map<RTLIL::Wire*, ...>``, keyed by the wires' addresses in
memory, and creates the single-bit wires in that order. Heap addresses follow
the sizes of earlier allocations, among them the process's environment and
the strings of the checkout's path, so two paths give two orders. Every later
pass visits wires and cells in the module's order, and ABC's input follows it,
so the mapped netlist differs. Address randomization moves the same addresses
from run to run, which is why release 1.0 needed ``setarch -R``.

Fix
---

``flow/synth.tcl`` runs Yosys's ``sort`` after each of its three
``splitnets``, which puts each module's wires and cells in name order. The
names are the same at any path, so the order is too. The single-thread setting
(``YOSYS_MAX_THREADS=1``), ``setarch -R`` and ``read_slang --threads 1`` were
then removed from the flow.

Experiments
-----------

Each run below synthesized with ``sort`` after every ``splitnets``. The first
five used a copy of ``flow/synth.tcl`` that also wrote RTLIL after some
commands (``write_rtlil`` does not reorder the design: the dumps after
``splitnets`` above differ in order); the last used the committed script of
commit 57fcfa1.

.. list-table::
   :header-rows: 1

   * - checkout path, build folder
     - Yosys settings
     - netlist
   * - 31 characters, ``build/lambro_ce``
     - one thread, ``setarch -R`` (release 1.0's settings)
     - sha256 b55986a4c1daeb0e, 105,366 cells
   * - 31 characters, ``build/aslr``
     - plain ``yosys``, address randomization on
     - equal byte for byte
   * - 60 characters, ``other_build/x``
     - one thread, ``setarch -R``
     - equal byte for byte
   * - 60 characters, ``other_build/aslr_threads1``
     - one thread, address randomization on
     - equal byte for byte
   * - 60 characters, ``other_build/slang_mt``
     - plain ``yosys``, ``read_slang`` on its default threads
     - equal byte for byte
   * - working checkout (10 characters) and a copy at 63 characters, by
       ``scripts/synthesis_repeat.sh``
     - plain ``yosys``
     - both equal to the above

Two clean clones of commit 02b6575, at a path of 32 characters (build folder ``build/lambro_ce``) and at a path of 72
characters (build folder ``placement_run/x``), each ran ``make place`` from an
empty build folder. Every database through detailed placement was equal byte
for byte, and equal to the working checkout's own build of the same commit
(build folder ``build/tieshare``):

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16), all three builds
   * - ``1_synth.v``
     - b55986a4c1daeb0e
   * - ``2_floorplan.odb``
     - e96cd2e275905afc
   * - ``3_scan.odb``
     - 34dd8e27611e3e2b
   * - ``4_pdn.odb``
     - a7fa85051429656f
   * - ``5_1_place_global.odb``
     - c69404eb5fe35b9b
   * - ``5_place.odb``
     - 8c250a0f9ea38299

The same experiment at commit dcd5f2b, before the tie cells were shared, had
also given equal databases through detailed placement at both paths.

The new netlist has 105,366 cells (54,660 of them buffers, which the
floorplan removes), against 103,691 for release 1.0's netlist in
the working checkout. It is the one netlist that the flow now closes.

The check in CI
---------------

``make synthesis-repeat`` (``scripts/synthesis_repeat.sh``) copies the files
that git tracks to a path at least 24 characters longer than the checkout's,
synthesizes there into a build folder of another name, and compares the two
netlists byte for byte. CI runs it after its own synthesis. On the flow as it
stood at release 1.0 (a clean clone of fb411c4, with the script copied in) it
failed, as it must:

.. code-block:: text

   synthesis_repeat: this checkout 43 characters, copy 96 characters
   synthesis_repeat: f05d3ff9346dcb5a build/lambro_ce/1_synth.v
   synthesis_repeat: 86fd33936cf04797 copy's netlist
   synthesis_repeat: FAIL, the netlists differ (104791 against 102296 cell instances)
