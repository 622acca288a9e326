Mutant survivors
================

The mutants run on the frozen RTL
(``signoff run --only lock,design,bench,coverage,mutants``) passed, but left
six survivors, and the control share was 75% against its bar of 70%:

.. code-block:: text

   note: survivor 17 (all): rtl/lce_sram_512x32.sv:25: 'men && !func_hold' stuck at 1, in the logic of u_acorr_table.macro_dout
   note: survivor 92 (control): rtl/lce_sequencer.sv:135: the case match for 'if (capture_done) begin' stuck at 1 in 'if (capture_done) begin', in the logic of u_sequencer.correlate_start
   note: survivor 100 (control): rtl/lce_interp.sv:846: u_interp.held_index is never reset
   note: survivor 101 (control): rtl/lce_interp.sv:925: '!freeze' stuck at 1 in '!freeze && (word_taken || (pass_active && queue_count != '0))', in the logic of u_interp.current_rotate
   note: survivor 104 (control): rtl/lce_interp.sv:624: 'setup_state == SETUP_GATHER_START' stuck at 0 in 'setup_state == SETUP_GATHER_WAIT || setup_state == SETUP_GATHER_START', in the logic of u_interp.next_key
   note: survivor 109 (control): rtl/lce_sync.sv:14: u_apb.u_core.u_core_down_seen_sync.meta is never reset

We went through each one against the RTL. Two of them change the ports in
cases that no run reached, and the bench now covers both. The other four
cannot be judged from the documents, and stay listed below as weaknesses. The
RTL and the draw are unchanged.

Caught
------

Mutant 104 drops the end estimate's amplitude when its history read returns
while the set-up still waits to issue the start estimate's read. The link's
slope reads have priority on the history port, so this needs a burst whose
slope reads hold the port for the two cycles after the set-up's first read.
In every run the bursts fell outside the set-ups' gather phase (about 310
cycles, against 512 cycles between strobes in the short case). The
backpressure run now holds the next strobe from 3,000 cycles before the
expected completion of fields 2 and 3 until the first new slope reads back
through ``HISTORY``, then releases it and takes the burst with ``tap_ready``
high two cycles in three. The mutant then writes wrong slopes:

.. code-block:: text

   BENCH FAIL test backpressure at 790863.3 ns, cycle 90946: HISTORY slot 2 tap 3 word 1: expected 0x00000232, read 0x00ffed40
   BENCH FAIL test backpressure at 860099.6 ns, cycle 98907: strobe 187 (field 2, m 57) word 3: expected index 3 delay -20 amp 2404 last 0, seen index 3 delay -20 amp 2363 last 0

Mutant 109 lets the core half come up one ``clk`` cycle early after a core
reset. Without its reset, the synchronizer's first stage goes on sampling the
APB half's sign through the reset, and the second stage takes it at the first
edge after the release. The interface document only said that the APB side
sees the core leave reset "a few" ``apb_clk`` cycles later, so no test could
judge that cycle. It now gives the edge (Lambro-CE interface, Transfers). The
``apb_phases`` run ends with eight releases of ``rst_n`` at phases swept across both clocks,
each with one ``STATUS`` read on the last ``apb_clk`` edge that must still see
the core in reset or on the first that must not. Three of the early reads
have an ``apb_clk`` edge between the fourth and fifth ``clk`` edges, where the
mutant answers them:

.. code-block:: text

   BENCH FAIL test apb_phases at 1171923.3 ns, cycle 134766: release 12: STATUS read at apb_clk edge 2 after clk edge 5 is answered (an apb_clk edge lies between clk edges 4 and 5)

Weaknesses
----------

* Mutant 92 (sequencer). The sequencer leaves IDLE only on ``capture_done``,
  and ``capture_done`` always finds it in IDLE. A capture starts only from an
  armed ring, and the ring is armed at reset, at ``freeze`` (which also sends
  the sequencer to IDLE), and by ``ring_release``, which the sequencer raises
  at the edge that returns it to IDLE. A capture then takes at least 1,536
  symbols. The IDLE term is therefore redundant and forcing it changes no
  output. The proof did not finish within its minute.
* Mutant 100 (interpolator, ``held_index`` without reset). ``held_index`` is
  loaded with the pending index at every pair switch. After a core reset, and
  at power-on, every slot-valid flag is clear, so the first pair that switches
  in lacks its start estimate and sends no burst. A stale ``held_index`` only
  stops the slope queue from being filled ahead of that silent pair's strobe
  K, and the queue is filled at the switch instead, well before a step pass
  needs it. No output reads the queue's fill time.
* Mutant 101 (interpolator, current bank turned under ``freeze``). In the first
  cycle of ``freeze``, ``tap_valid`` is still high, and a word taken then (or
  a step pass) turns the current bank one more place. The pair in that bank
  has just lost its slot-valid flags to BIST, so it never sends a burst again
  (the next pair is built in the other bank). Only ``TAP`` reads between BIST
  and the next switch see the extra turn, and the interface document defines
  ``TAP`` only as the word held for the next burst, which does not exist
  then. A test needs that document to state what ``TAP`` reads while no pair
  is valid.
* Mutant 17 (acorr table wrapper, ``A_MEN`` not gated by ``func_hold``).
  ``func_hold`` and ``freeze`` rise together, but the correlator's table write
  request is a register, so one write can reach the macro pins in the first
  cycle of ``freeze``. The wrapper drops it and the mutant passes it on. With
  ``bist_sel`` on the table that write falls in the cycle before
  ``A_BIST_EN`` rises, which the datasheet forbids, but the behavioral macro
  model performs it without complaint. The next estimate rewrites every table
  entry before the Gram builder reads one, so the function never sees it. It
  shows only in a BIST read of the table before BIST writes it, and neither
  document says which entries an abandoned estimate has written. A check of
  the datasheet rule at the macro pins would catch it, and the bench sees only
  the ports.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs
     - 11
     - 12 (``apb_phases`` added), 7 to 10 s of simulation, 24 s with the build
   * - all mutants caught
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - control mutants caught
     - 15 of 20 (75%)
     - 17 of 20 (85%)
   * - line coverage
     - above 90%, figure not kept
     - 99.4% (1,871 of 1,883)
   * - branch coverage
     - above 90%, figure not kept
     - 98.1% (775 of 790)

Gate-level simulation (``signoff gatesim``) was not run with the new checks.
The ``apb_phases`` release probes and the gather burst depend on exact
synchronizer and set-up timing in cycles, which the netlists keep, but that
has not been shown.
