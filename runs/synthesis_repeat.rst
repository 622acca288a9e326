Synthesis repeatability
=======================

A whole ``make signoff`` from a clean checkout in another folder was meant
to repeat the closure build. Its synthesis gave another netlist, and every
stage after it differed:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - buffers
   * - closure build (checkout in ``/work/main``)
     - 103,691
     - 53,821
   * - clean checkout in another folder
     - 104,652
     - 54,302
   * - a third run in ``/work/main``, another build folder
     - 103,344
     - 53,647

The logs are equal up to the technology mapping of the adders, where the same
templates are applied in another order:

.. code-block:: text

   < Using template $paramod\_90_lcu_brent_kung\WIDTH=32'00000000000000000000000000000011 for cells of type $lcu.
   ---
   > Using template $paramod\_90_lcu_brent_kung\WIDTH=32'00000000000000000000000000010000 for cells of type $lcu.

read_slang on one thread wrote the same RTLIL twice, but the design after
``synth -flatten -noabc`` already differed between two runs. Yosys 0.69 runs
some passes on a thread pool (``YOSYS_MAX_THREADS``), and an order that
follows memory addresses would explain the rest. With ``YOSYS_MAX_THREADS=1`` and ``setarch -R``
the generic netlist was equal byte for byte in two runs, and the whole
synthesis gave the closure build's netlist (103,691 cells) four times in
``/work/main``, in build folders of different names. The make file now runs
synthesis so.

In the other folder it still gave the 104,652-cell netlist, twice. The
netlist therefore repeats exactly for a checkout at the same path, and a
checkout elsewhere can give another one. We take this to be the same
address order, moved by the path's length, but did not trace it inside
Yosys. The release run from a clean checkout in that other folder is the
evidence that such a netlist also closes.
