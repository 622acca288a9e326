The kit's density and stricter antenna decks
============================================

Run ``release-1.1-c`` (``release_1_1.rst``) built the final GDS of commit
5f4acf9, whose flow inputs equal those of the release commit fb4ecfb.
``scripts/kit_decks.sh`` (``make kit-decks``) ran on that GDS, at 4 threads
for each deck, beside the run's own sign-off:

* the kit's density rules, ``run_drc.py --density_only``, 17 minutes;
* a copy of the kit's antenna deck, made at run time, that counts a diffusion
  as a diode of a gate's net only on the layers that already join the two,
  20 minutes. The kit's own deck also counts a driver that only a higher
  metal joins.

Neither deck is part of sign-off, and neither judges this block's release;
the counts below are what they found. ``build/lambro_ce/kit_decks/counts.txt``
holds the counts of a run.

Density
-------

Every marker is a minimum-density rule. No maximum was exceeded and no slit
rule fired. The block's GDS has filler cells but no metal or Activ fill.

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - kit's minimum
     - markers
   * - Activ
     - 26.74%
     - 35% global (AFil.g), 25% in any 800 x 800 um window (AFil.g2)
     - 1 global, 5 windows
   * - GatPoly
     - 19.50%
     - 15%
     - 0
   * - Metal1
     - 20.66%
     - 35% global (M1.j), 25% in any window (M1Fil.h)
     - 1 global, 9 windows
   * - Metal2
     - 9.88%
     - 35%, 25% in any window
     - 1 global, 15 windows
   * - Metal3
     - 12.64%
     - 35%, 25% in any window
     - 1 global, 15 windows
   * - Metal4
     - 9.75%
     - 35%, 25% in any window
     - 1 global, 15 windows
   * - Metal5
     - 7.43%
     - 35%, 25% in any window
     - 1 global, 15 windows
   * - TopMetal1
     - 4.74%
     - 25% (TM1.c)
     - 1
   * - TopMetal2
     - 0.00% (left to the chip)
     - 25% (TM2.c)
     - 1

82 markers in all. The block meets the kit's density rules only once fill is
added over it, by the block or by the chip; fill over the block also adds
coupling that the block's SPEF does not hold.

Stricter antenna deck
---------------------

36 markers, all of rule Ant.b (cumulative ratio of metal area to gate area)
and none of Ant.a (a single layer's ratio). They are eight gate polygons,
two each under four input pins of three SRAM macros, repeated once for each
layer from the one at which the ratio first passes 200 up to TopMetal2:

.. list-table::
   :header-rows: 1

   * - macro instance
     - gate location (um)
     - cumulative ratio
     - from layer
   * - ``u_corr_buf0.u_macro``
     - 32.7, 217.5 to 220.1
     - 201.7 to 206.2
     - Metal3
   * - ``u_history.u_macro``
     - 1,611.8, 731.1 to 733.6
     - 208.5
     - Metal3
   * - ``u_matrix_store.u_macro``
     - 1,210.4, 1,449.3 to 1,451.8
     - 205.4
     - Metal4
   * - ``u_matrix_store.u_macro``
     - 858.5, 1,482.9 to 1,485.4
     - 208.7
     - Metal4

The kit's limit is 200, and the ratios lie 1 to 5% over it. The gates are
inside the macros; sign-off's ``antenna`` check passed on the same GDS. We did
not trace which pin of each macro the four nets enter, nor why the flow's
antenna repair (OpenROAD's, on the macros' LEF antenna values) left them, and we
did not repair them.

On release 1.2's filled GDS (run strict-1.2)
--------------------------------------------

``scripts/kit_decks.sh`` (the body of ``make kit-decks``) on run
release-1.2-b's ``final.gds``, 2 threads a deck, with the flows of runs
release-1.2-c and release-1.2-d beside it. Its density half read the GDS
without the L as boundary and is not used; ``make density`` is the density
reading of the release.

The stricter antenna deck gave 64 markers, all Ant.b: 14 gate polygons,
two each of seven gates inside three SRAM macros, repeated on each layer
from the one where the ratio first passes 200 up to TopMetal2. Each gate has
0.180 um2 of gate area. The macro pin named is the one nearest the gate (the
deck reports the gate, not the pin, and the nets were not traced through
the macros' own wiring, so the name is a guess):

.. list-table::
   :header-rows: 1

   * - macro instance
     - gate location (um)
     - cumulative ratio
     - from layer
     - nearest macro pin
   * - ``u_corr_buf0.u_macro``
     - 32.7, 217.5 to 220.1
     - 208.3
     - Metal3
     - ``A_DIN[0]`` (7.2 um)
   * - ``u_history.u_macro``
     - 1,479.0, 768.9 to 771.5
     - 206.1
     - Metal3
     - ``A_BIST_ADDR[3]`` (44 um)
   * - ``u_matrix_store.u_macro``
     - 809.5, 1,445.1 to 1,447.7
     - 201.8
     - Metal2
     - ``A_BIST_BM[30]`` (1.9 um)
   * - ``u_matrix_store.u_macro``
     - 533.1, 1,449.3 to 1,451.8
     - 209.2
     - Metal4
     - ``A_DIN[6]`` (6.4 um)
   * - ``u_matrix_store.u_macro``
     - 791.6, 1,449.3 to 1,451.8
     - 206.6
     - Metal4
     - ``A_DIN[29]`` (6.4 um)
   * - ``u_matrix_store.u_macro``
     - 804.4, 1,449.3 to 1,451.8
     - 205.0
     - Metal4
     - ``A_BIST_DIN[30]`` (6.4 um)
   * - ``u_matrix_store.u_macro``
     - 1,210.4, 1,449.3 to 1,451.8
     - 205.4
     - Metal4
     - ``A_DIN[60]`` (6.4 um)

So release 1.2 has seven such gates against release 1.1's four (the ECO
rounds rerouted nets into the macros), at 201.8 to 209.2 against 200; the
highest, 209.2, is under the 220 that sign-off's guidance for this kit lets
stand. Sign-off's ``antenna`` check passed on this GDS. They were not repaired.
