Trigger latency and the full deskew memory
==========================================

Two faults of the top's deskew, findings C3 and C4 of the Sloop-PTE design review, were found
after the RTL freeze. Both were shown to fail on the frozen RTL (commit bccdb05) with a changed
check, and both were fixed in ``pte_top_deskew_write`` and ``pte_top_deskew_ctrl``. The
partition's RTL did not change.

Latency of the first column after an alignment
----------------------------------------------

The latency limit is 16 cycles from the EB read plus the deskew offset, which is the record's
distance from the latest time field of its column. The probe used to subtract the record's
whole stay in the deskew memory instead. That stay also counted 3 cycles for which the group held
its first column after each alignment. The marker flag was written a cycle after its record, the
lane then passed from seek to hold, and the group from hold to run, before the first read was
decided.

The probe now judges every trigger by the time-field offset. On bccdb05 with only the probe
changed, ``make latency`` failed in three runs:

.. code-block:: text

   usb_training: worst latency 34 cycles, worst offset 17 cycles, worst latency less offset 18 cycles (latency 34, offset 16; limit 16)
   LATENCY over 16 plus offset: latency 34, offset 16, stay 21 at 9120000, trig_time 10165
   dp_training: worst latency 18 cycles, worst offset 0 cycles, worst latency less offset 18 cycles (latency 18, offset 0; limit 16)
   LATENCY over 16 plus offset: latency 18, offset 0, stay 5 at 4672000, trig_time 5172
   fallback: worst latency 18 cycles, worst offset 0 cycles, worst latency less offset 18 cycles (latency 18, offset 0; limit 16)
   LATENCY over 16 plus offset: latency 18, offset 0, stay 5 at 6726000, trig_time 7485
   TRIGGER LATENCY FAIL

Each marker flag is now written on the edge that writes its record, and a lane whose marker has
just reached the head of its memory counts as holding. The read of the first column is decided
on the edge after its last record is written, as for any later column, so the first column needs
no hold of its own.

Read and write of one entry at a full memory
--------------------------------------------

The read side moves a lane's read pointer on the edge that decides a read, and the register file
reads the entry on the next edge. With 64 records, the write side saw 63 after the decision and
wrote the head's address on the edge that read it. The macro's views state no read-during-write
behaviour, and the old model returned the old word.

The model of ``fakeregfile_64x64`` now gives unknown data and an assertion error when one
address is read and written on one edge, whichever port the simulator takes first. Because
``random_reset`` meets the case by chance, ``fallback`` gained a step that runs lane 0 at 405 MHz
against lane 1 at 270 MHz in one group, first with markers and then with programmed offsets.
Lane 0 overflows every few hundred nanoseconds while columns are still read. With the new model
and bench on the RTL of bccdb05, sign-off's bench check failed both runs:

.. code-block:: text

   fail run/test=fallback: %Error: fakeregfile_64x64.v:63: Assertion failed in pte_tb.dut.g_band[0].u_deskew_rf.u_macro: fakeregfile_64x64: address 20 read and written on one edge
   fail run/test=random_reset: %Error: fakeregfile_64x64.v:63: Assertion failed in pte_tb.dut.g_band[5].u_deskew_rf.u_macro: fakeregfile_64x64: address 56 read and written on one edge

A memory is now full at 63 records, on the write side and in the controller alike, so the entry
of a read in flight is never written. The 54 records that deskew needs still fit. The write side
keeps the write pointer plus one in a register of its own, so that the full compare is as short
as before.

Before and after
----------------

The latency rows come from ``make latency``. The worst case is the trigger with the largest
latency less offset, and every other run gave 15 cycles at an offset of 0 both before and after.

.. list-table::
   :header-rows: 1

   * - run
     - before: latency / offset
     - after: latency / offset
     - limit 16 plus offset
   * - ``usb_training``
     - 34 / 16
     - 15 / 0 (largest latency 32 at offset 17)
     - met after
   * - ``dp_training``
     - 18 / 0
     - 15 / 0
     - met after
   * - ``fallback``
     - 18 / 0
     - 15 / 0
     - met after
   * - other nine runs
     - 15 / 0
     - 15 / 0
     - met

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``make latency``
     - FAIL, 3 triggers over the limit
     - PASS, no trigger over 15 plus its offset
   * - triggers on a column held beyond its offset
     - 3
     - 0
   * - sign-off bench, ``pte_top``
     - ``random_reset`` and ``fallback`` fail on the model's check
     - 12 of 12 runs pass
   * - sign-off coverage, lines / branches
     - 98.888% / 97.862%
     - 98.892% / 97.862%
   * - sign-off mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - partition bench through the top
     - pass
     - pass

The coverage, mutant and partition figures before are the release run's, on the same RTL. After
the fix the surviving mutants are the same six as in that run, all outside the deskew logic. The
model's two read-during-write branches are excluded from coverage, since only a design fault
reaches them.

Not checked
-----------

- The top was not laid out again, so the timing of the changed paths on the routed database is
  not known. The start of the first column now goes from each member's marker flag, selected
  by its read pointer, through the group's AND to the read enable and the read pointers in one
  cycle, where it used to start from the lane states alone.
- As a first look, the top was synthesized from both RTL versions with ``tools/synth.tcl`` and
  two more path reports, against the released partition's slow view. Before any repair the
  worst deskew controller endpoint has -55.8 ps before and -56.2 ps after, the deskew write side
  -40.5 ps and -11.0 ps. The synthesis estimate of the layout meets the 888 ps clock with 13 ps
  to spare before and 9 ps after. The first version of the fix, without the separate write
  pointer register, gave -68.6 ps on the write side and 3 ps to spare.
- The partition's layout and abstract are unchanged, and no gate-level simulation was run.
- The model's check has been seen to fire only on this design's two memory clocks, which come
  from one root. For clocks from different roots it would report a read within the high phase
  that follows a write of the same address.
