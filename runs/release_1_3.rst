Release 1.3
===========

Release 1.3 mends eight faults that release 1.2 shows at its ports and lays
the block out once more from the RTL. Every target and figure of release 1.2
is held. The flow, its scripts and its settings are those of release 1.2.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - bench check, and what it printed on release 1.2's RTL
   * - The field sync was not the one that ATSC A/53 transmits: a clean path
       at lag 0 came out at lag -13 with 5,497.
     - The reference table took the PN generators' pre-load values as their
       first output bits, so PN511 started 13 bits and PN63 12 bits early.
     - The first bits of the table, the model's generators and the RTL's
       end-of-sequence windows (``PN511_END``, ``PN63_END``); a model test
       holds the first 40 bits of each to those that A/53 Part 2 prints.
       The five bench cases are regenerated from the corrected model.
     - ``singular``: a field sync built by the bench from the table, its
       first bits checked against A/53's, a clean path of 0.5 at lag 0:
       ``strongest tap at lag -13 with 5497, expected lag 0 with 8192``
       (release 1.2's constants in a scratch copy). Every case-driven run
       also fails on the regenerated cases.
   * - Bursts came up to 7 cycles after their strobe, after close strobes,
       stalls and runs of overruns.
     - The burst was decided at the strobe, but its start then waited for
       the end of the previous burst, for the accumulators to catch up and
       for a full slope queue.
     - The decision at the strobe is final: a registered ``link_open``,
       taken a cycle ahead, says whether the link and the accumulators are
       ready, and a strobe that finds them not ready counts as an overrun.
       A burst no longer waits for a full queue. Step passes and the window
       of 4 cycles after a burst's last word are stated at the pins
       (interface, Tap link and Skipped segments).
     - ``backpressure``: ``strobe 136 (field 2, m 6) ... first tap word ...
       7 cycles after it``, then 6 and 5 cycles 19 and 20 cycles apart, 7
       and 6 cycles at stalls, 5 to 7 cycles in a run 14 to 34 cycles apart.
   * - The first burst of a pair after a late estimate came up to 15 cycles
       after its strobe.
     - The pair's segment index was taken at the end of the sort; repeats
       after that left the new pair behind, to be stepped after the switch.
     - While the old pair repeats, the new pair's values are stepped to the
       next strobe's index by passes of their own, and a late set-up
       completes once that is done.
     - ``late``: ``strobe 182 (field 2, m 52) ... first tap word ... 10
       cycles after it`` and ``strobe 246 (field 3, m 52) ... 6 cycles after
       it``.
   * - Slopes used the segment count of the newest field.
     - The set-up took N when it started, not at the field sync that began
       its estimate.
     - N is taken at the field sync that starts the capture and goes with
       that estimate.
     - ``singular``: ``16 slopes differ from 128 d / 60 ..., the first tap 0
       (lag 0) reads -64565, expected -12913``.
   * - An estimate could be built with two LOADING values.
     - Every field sync copies staging to the active LOADING, and the Gram
       builder read the active value at each diagonal entry.
     - The Gram builder keeps the active value of the field sync that
       started its capture.
     - ``singular``: ``... 19721 cycles after position 1535: 16 picks off
       ..., the first pick 0 at lag 0 with 2139`` and the same 5,000 cycles
       after it, with 1590.
   * - A history slot whose field came round again during its estimate was
       set valid and paired.
     - The flag was set at the end of the set-up without regard to a field
       sync of that slot, and pairs were matched by their 3-bit slot number
       alone. A second field sync right after the captured one also gave the
       estimate the next field's slot.
     - The set-up records a field sync of either of its two slots since the
       capture and then leaves the slot invalid and the pair unused; a
       pending or current pair is dropped at a field sync of one of its
       slots. The estimate still completes as usual.
     - ``missed``: ``STATUS 0x00000108: slot-valid flags 0x01 ...`` and
       ``tap_valid high for 96 cycles: the pair (8, 9) starts from slot 0``.
   * - A HISTORY read that met ``bist_en`` returned another word.
     - The window answered an abandoned read with the macro wrapper's held
       output.
     - The answer carries an error flag through the crossing, and the APB
       half ends the read with ``apb_pslverr`` and ``apb_prdata`` 0.
     - ``bist``: ``HISTORY read of word 34 with bist_en high ends without
       apb_pslverr, data 0x494a900a``.
   * - BIST reads with no macro selected did not return 0.
     - The read flag was set only when a macro's ``A_BIST_MEN`` rose.
     - The read flag is set by any access that reaches the macro side.
     - ``bist``: ``BIST read with bist_sel 5: bist_dout 0x0000000012345678
       ... expected 0``, and the same for 6 and 7.

Each check above was run on release 1.2's RTL with the corrected reference
(commit 497000a), so that it fails for its own fault and not for the first
one. The check of the least strobe spacing (24 cycles) never failed on
release 1.2; it was seen to fail on a scratch copy whose overrun window was
widened to 6 cycles (``no burst for strobe 148 ..., 24 cycles after the
previous strobe with tap_ready high``).

The RTL gained 48 flops: 22 in the interpolator's output stage, 8 for the
slot and segment-count rules and the error flag, 17 in the Gram builder for
the estimate's LOADING and one in the BIST port.

Function
--------

Run ``function-1.3`` (commit c5b3bd9, whose RTL and bench are those of
61b52e8, ``signoff run --only lock,design,bench,coverage,mutants``): bench 16
of 16, coverage 99.7% of lines and 97.4% of branches, mutants 30 of 30 and 17
of 20 in control. The longest estimate on the workload is 21,955 cycles and
the mean 21,828, since the estimate times changed with the reference;
release 1.2 read 21,956 and 21,851. The twelve runs took 24.4 s of simulation
together.

The run before it, on 6644157, left a fourth control survivor, 91, in the
stale-pair rule: with it, a pending pair is dropped at every field sync, not
only at one of its own slots. The ``odd_start`` run now brings strobes 5 to 7
of field 1 before that field's completion, so that the next field sync is
the first strobe after it, and checks that it sends pair (0, 1) at segment
3 by c + 4. On a scratch copy with the term forced to 1 it printed ``no burst
for strobe 17 (field 2, m 0) ... expected pair (0, 1) segment 3``, and the
mutants check now counts 91 as caught. The survivors are 93 (``capture_done``
in the sequencer), 95 (``next_before_k`` without reset) and 102
(``held_index`` without reset), release 1.2's 92, 95 and 100
(``mutant_survivors.rst``).

Not done
--------

* The 24 VSB mode bits of the reference have not been compared with
  A/53, whose text is not on this machine.
* The bench tests an even field's clean path only, so the inverted middle
  PN63 is not exercised by that check.
* The bench does not pin the interface's overrun window or its step-pass
  rules exactly: a strobe up to 4 cycles after a burst's last word may go
  either way, and every strobe must send its burst by c + 4 or none. The
  strobe 2 cycles after ``apb_irq`` may carry the repeat or the new pair.
* The bench does not model the capture ring's re-arming at completion, so
  no run brings a field sync within 512 symbols of a completion.
* In a field with no strobe K, the burst of the next field's field-sync
  strobe repeats the last one, and the segment index then runs one behind
  for each such field. This was found with a scratch test and was not
  changed in this release.
* The strobe that meets the field sync clearing one of the current pair's
  slots still sends its burst, because the flag clears at the end of that
  cycle. The specification does not decide it.
* At K = 0, a stale pending pair can keep ``STATUS.LATE`` from being set at
  the field-sync strobe.
* A late set-up now completes, and ``apb_irq`` rises, once the new pair has
  been stepped, about 17 cycles a pass later than before.
