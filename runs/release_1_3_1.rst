Release 1.3.1
=============

Release 1.3.1 mends three faults of release 1.3's tap link and late set-up,
all in the interpolator, and lays the block out once more from the RTL.
Every target and figure of releases 1.3 and 1.2 is held. The flow is release
1.3's, with one setting changed (the ECO rounds' setup margin, below).

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - bench check, and what it printed on release 1.3's RTL
   * - After a ``tap_ready`` stall over strobes K - 2 to K the link sent no
       burst for five to seven fields; a late estimate whose set-up ended
       during such a stall did the same. A field of exactly K segments
       stopped the link in the same way.
     - Once strobe K waited, or once strobe K - 1 was over, the slope queue
       was turned over to the pending pair while the current pair still
       owed a step (from a strobe that met the held burst, or from the
       field-sync strobe that followed strobe K - 1). Its step pass needs
       its own slopes, so it never ran, and the link never opened again
       while the current pair was valid.
     - The pending pair takes the queue only once the current pair has made
       its steps, and a current pair left owing a step without its slopes
       gets the queue back first.
     - ``compressed``: ``no burst for strobe 52 of field 4, 412 cycles
       after tap_ready rose: expected pair (3, 4) segment 2 after tap_ready
       was low over strobes 48 to 51``; ``reset_apb`` (late variant, K =
       40): ``no burst for strobe 48 of field 2 ... expected pair (1, 2)
       segment 8``; ``missed`` (a field of 50 segments at K = 50): ``field 4
       after a field of exactly K = 50 segments: 59 of its 60 strobes
       without 16 words starting within 4 cycles, the first strobe 1 sends
       nothing``.
   * - After a core reset with segment strobes before the first field sync,
       field 0's estimate never completed, and no later field was captured.
     - Strobes were counted from the reset, so one before field 0 (the 5th,
       with K at its reset value) was taken as strobe K with field 0's
       slot. Field 0's late set-up then waited on a target that field 0's
       own strobe K moved below the set-up's index.
     - Strobes before the first field sync after a reset belong to no
       field, so none is strobe K or K - 1. A late set-up whose pair a
       later strobe K has overtaken, or whose target has fallen below its
       index, completes at once and its pair is never sent.
     - ``reset_core``: ``no apb_irq for field 0 within 27000 cycles of its
       last captured symbol, after a core reset with 47 strobes before
       field 0 (K = 45): STATUS 0x00000101, ESTIMATE_CYCLES 0``.
   * - A strobe K that switched in a pair with an invalid estimate set
       ``STATUS.OVERRUN``.
     - The overrun term took the old pair's validity, while the burst
       decision at a switch takes the new pair's.
     - The term takes the pair that the strobe serves.
     - ``missed``: ``STATUS 0x00041704 after strobe 50 of field 4: OVERRUN
       set, though pair (3, 4) switched in with field 3 missed, sent
       nothing and met no burst``.

Each check was run on release 1.3's RTL (commit 49236e4) and fails there, and
passes on commit deb0d14's RTL. A scratch probe with K = 50, 512-symbol
segments and fields of 60, 120, 60, N and 60 segments showed the field of
exactly K segments: on release 1.3 the field-sync strobe after it repeated
strobe 49's words and no burst followed for the rest of fields 4 to 7, with
``STATUS.OVERRUN`` at every strobe; fields of 49 and 47 segments followed the
specification on both RTLs. On the mended RTL the field-sync strobe repeats
strobe 49's words and strobes 1 to 49 carry the pair one segment behind,
which the specification now states (Timeline); the ``missed`` check holds
that repeat and that bursts go on.

The RTL gained one flop in the interpolator (``field_seen``); the bench
gained the four checks above.

Function
--------

Run ``function-1.3.1`` (commit f733148, ``signoff run --only
lock,design,bench,coverage,mutants``): bench 16 of 16, coverage 99.7% of lines
and 97.4% of branches, mutants 30 of 30 and 17 of 20 in control, with the
survivors of release 1.3 (93, 95 and 102, ``mutant_survivors.rst``). The
longest estimate on the workload is 21,955 cycles and the mean 21,828, as in
release 1.3. The twelve runs took 26.0 s of simulation together. The run
before the check of a field of exactly K segments (commit 68003bc) left the
new branch that gives the current pair its queue back uncovered (99.5% of
lines, 97.3% of branches); that check covers it.

Layout
------

Two clean checkouts of 3552d90, whose RTL is release 1.3.1's, at a 10- and a
48-character path, each beside the locked copy of the limits and each with
``build/`` a link to a new, empty folder, ran ``make views`` side by side on
8 threads each. The flow is release 1.3's with one change: the ECO rounds
repair setup to 0.2 ns, not 0.1 ns, on the slow corner's extraction with
fill (commit 3552d90), because release 1.3's bound missed on ``tap_ready``
paths whose port budget follows the reference register's clock, which the
fill delays by 0.14 ns on the late side only. From an empty ``build/`` to
the views took 2 hours 18 minutes; detailed routing ended with no violation
after one round of antenna repair in 37 minutes, and the three ECO rounds
took 36, 21 and 24 minutes with their extractions and fill. The two builds
were equal byte for byte at every checkpoint, the filled GDS and every view
(the SPEFs but for their date line).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization (%)
     - setup WNS (ns)
     - hold WNS (ns)
   * - placement
     - 61,723
     - 49.0
     - +0.093
     - -0.229
   * - tree and repair
     - 64,538
     - 50.8
     - +0.063
     - +0.076
   * - global route, before repair
     - 64,538
     - 50.8
     - -0.632
     - -0.047
   * - global route, after repair
     - 64,776
     - 50.9
     - +0.012
     - +0.045
   * - detailed route, extracted with fill
     - 64,794
     - 50.9
     - -0.494
     - -0.006
   * - first ECO round
     - 65,040
     - 51.1
     - +0.159
     - +0.063
   * - second ECO round
     - 65,047
     - 51.1
     - +0.193
     - +0.071
   * - third ECO round, final (3552d90)
     - 65,052
     - 51.1
     - +0.341 (sign-off)
     - +0.078 (sign-off)

The routed and ECO figures are the next round's own reading before its
repair, setup on the slow corner's extraction with the metal fill on both
sides of each check.

Sign-off on that layout
~~~~~~~~~~~~~~~~~~~~~~~

``release-1.3.1-a`` ran ``make update-views`` and ``make signoff
SIGNOFF_FLAGS=--record``. Our own checks passed, and sign-off gave:

::

   SIGNOFF PASS lambro_ce: 30 passed; not applicable: frozen, levels, faults, record

with setup +0.341 ns (func, slow corner), hold +0.078 ns and 17.81 mW on the
workload. The timing bound with fill (``make fill-timing``'s recipe, run on
the other checkout's equal build) read:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, plain (ns)
     - setup, late with fill (ns)
     - hold, plain (ns)
     - hold, late with fill (ns)
   * - func, slow
     - +0.341
     - +0.117
     - +0.157
     - -0.027 (2 endpoints)
   * - func, fast
     - +2.341
     - +2.271
     - +0.078
     - +0.033
   * - shift, slow
     - +3.323
     - +3.179
     - +0.157
     - -0.027 (2 endpoints)
   * - shift, fast
     - +6.193
     - +6.152
     - +0.078
     - +0.033

Setup now held, but hold at the slow corner did not: at
``solver_store_din[21]_reg/SCD`` (-0.027 ns) and
``u_solver.stage[1][3]_reg/D`` (-0.000 ns). The first one's capture clock
comes through the clock gate of ``u_solver.g_din[2]``, whose output carries
0.08 pF at 0.48 ns of slew, so the fill, which the bound counts on the late
capture clock only, delays it most. The ECO rounds repair hold only at the
fast corner, and time the slow corner with the fill on both sides of each
check, which hides this case.

Commit a3924bc makes the third round read the slow corner's extraction with
fill as its maximum and the one without fill as its minimum, as the bound
does. A scratch session with that model on the second round's database read
setup +0.087 ns and hold -0.027 ns at the slow corner, the bound's own
figures, where the round's old model had read +0.193 ns. Both checkouts
pulled the commit and reran only the third round and the stages after it
(about 30 minutes); the round repaired setup to +0.191 ns and hold to +0.080
ns on its model (8 cells resized, 10 hold buffers), and the two builds were
equal again at every checkpoint, the filled GDS and every view.

Sign-off of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``release-1.3.1-b`` ran ``make update-views`` and ``make signoff
SIGNOFF_FLAGS=--record``; its views, ``runs/signoff.csv`` and the layout
pictures of its build are commit 8c142c7. Our own checks passed, and
sign-off gave:

::

   SIGNOFF PASS lambro_ce: 30 passed; not applicable: frozen, levels, faults, record

with setup +0.356 ns (func, slow corner) and +5.27 ns (shift), hold +0.078
ns (both modes, fast corner), port-register skew 469 ps, clock-pin slew
121 ps, IR drop 0.08% (VDD), 17.81 mW on the workload, 65,060 placed cells,
0 DRC markers with the kit's extra rules (the deck ended 2,869 s into the
run) and a clean LVS. The timing bound with fill on its build:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, plain (ns)
     - setup, late with fill (ns)
     - hold, plain (ns)
     - hold, late with fill (ns)
   * - func, slow
     - +0.356
     - +0.152
     - +0.209
     - +0.047
   * - func, fast
     - +2.340
     - +2.269
     - +0.078
     - +0.039
   * - shift, slow
     - +3.323
     - +3.179
     - +0.209
     - +0.047
   * - shift, fast
     - +6.193
     - +6.152
     - +0.078
     - +0.039

The density deck over the L (``make density``'s script on the same build)
gave no marker of the block; 8 windows of the block that cross the notch's
edge pass over the L, and 13 markers are the chip's. ``make kit-decks``'
script on the same GDS ran the stricter antenna deck: 32 markers, all Ant.b,
from Metal4 up, on four gates inside two SRAM macros, each with two gate
polygons:

.. list-table::
   :header-rows: 1

   * - macro instance
     - gate location (um)
     - cumulative ratio
   * - ``u_matrix_store.u_macro``
     - 838.6, 1,487.1 to 1,489.7
     - 228.9
   * - ``u_matrix_store.u_macro``
     - 1,188.0, 1,449.3 to 1,451.8
     - 205.4
   * - ``u_matrix_store.u_macro``
     - 793.2, 1,449.3 to 1,451.8
     - 205.4
   * - ``u_history.u_macro``
     - 1,623.1, 731.1 to 733.6
     - 205.8

The one at 228.9 is over the 220 that sign-off's guidance for this kit lets
stand. Sign-off's ``antenna`` check passed on the same GDS. The nets were
not traced through the macros and not repaired.

``release-1.3.1-c``, the other checkout, pulled a3924bc, reran the third
round and the stages after it, pulled 8c142c7 and ran ``make signoff``
without ``--record``, so that sign-off compares the figures with the
committed record and rebuilds the views against the committed ones. Our own
checks passed, and sign-off gave:

::

   SIGNOFF PASS lambro_ce: 31 passed; not applicable: frozen, levels, faults

with rebuilt (6 of 6) and record (17 of 17) passed, goals 3 of 3, and
``git status`` clean afterwards. Its figures equal release-1.3.1-b's.

Not done
--------

* The 24 VSB mode bits of the reference have not been compared with
  A/53, whose text is not on this machine.
* The bench does not pin the interface's overrun window or its step-pass
  rules exactly, and does not model the capture ring's re-arming at
  completion.
* After a field of exactly K segments the next field's strobes 1 to K - 1
  carry the pair one segment behind, as the specification now states; only
  the repeat at its field-sync strobe and the bursts are checked by the
  bench, the index was shown by a scratch probe.
* The stricter antenna deck's gate at 228.9 inside ``u_matrix_store`` is
  not repaired.
* The first two ECO rounds keep the old model of the slow corner (fill on
  both sides); only the third round times it as the bound does.
