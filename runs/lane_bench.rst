Partition testbench as the partition's own bench
================================================

A release counts no extra bench. Up to the release run on e9b3530 the partition's design
description named the top's testbench, which tests ``u_lane0`` in place, and the partition
testbench stood in the sign-off configuration as an extra bench. In that run's mutant list five
of the 30 mutants were caught by the partition testbench alone and one survived both, so under the
release bars the partition stood at 24 of 30 (80%, against 85%).

``signoff run --release`` refuses ``--only`` ("a release runs every check: drop --only", exit 2),
so the release count cannot be taken for mutants alone. The partition now has no extra bench, and
a plain mutants run counts exactly the benches that a release counts.

Change
------

- The partition testbench (``tb/lane/pte_lane_tb.sv``) is the bench in ``designs/pte_lane.json``,
  with its cases in ``tests/cases/lane``. The extra bench is gone from ``signoff/pte_lane.toml``.
  The top's testbench is unchanged and still drives all eight partitions in place.
- A new run, ``workload``, sends 4,000 ns of DisplayPort traffic at 405 MHz (``lane_clk`` 2.469
  ns, 8.1 Gb/s) with descrambling and ten slots enabled, and makes no register access while the
  traffic runs. ``[power]`` takes its activity from the first lane word to the last required
  record, which the run prints as ``traffic_start_ns`` and ``traffic_end_ns``. It also prints
  ``lane_rate_mbps`` as the top's workload does.
- The survivors of the partition testbench got better tests, listed below. The RTL and the layout
  are unchanged.

Survivors and their tests
-------------------------

With the old cases, the partition testbench alone caught 25 of 30 and 18 of 20.

.. list-table::
   :header-rows: 1
   :widths: 8 40 40 12

   * - mutant
     - change
     - new test
     - caught by
   * - 15
     - reset value of the status snapshot, bit 7 (error counter bit 1)
     - ``LANE_STATUS`` read right after every ``rec_reset`` falls, all fields 0
     - ``request_held``
   * - 16, 93
     - training run counter never reaches 7, so ``rec_train`` never rises
     - ``rec_train`` compared with the model's training rows
     - ``ctrl_running``
   * - 104
     - lock synchronizer input stuck at 0, so ``rec_locked`` never rises
     - ``rec_locked`` compared with the model's lock rows
     - ``request_held``
   * - 20
     - slot 8 takes its compare result from slot 12, which does not exist
     - slots 8 to 11 enabled with patterns that hit
     - ``usb_traffic``
   * - 25
     - K30.7 loses its K bit in symbol 0 of a word
     - every K code in both symbols of a word and at both disparities
     - ``usb_traffic``
   * - 8
     - reset value of the record stage's held ``scr_active`` inverted
     - none, see below
     - survives

Mutant 8 sets ``rec_data[40]`` in the first cycle after a datapath reset, while ``rec_valid`` is
low. A few cycles later the idle pipeline sets the same bit in the design as written, with data FF
and a running time field, so ``rec_data`` has no defined value between records. The interface
defines ``rec_data`` only with ``rec_valid``, and the top takes only valid records. A check that
``rec_data`` stays zero from a reset until the first record was tried. The design as written fails
it in every run, so it was dropped.

``rec_train`` and ``rec_locked`` must each match the model's level in one of the last 10 rows
sent. The cases ran with windows of 2 to 7 rows: 6 fails at a lock drop in ``lock_loss``
(250 MHz), and 7 passes everywhere. The new checks were also seen to fail on bad cases. With the
training run of ``dp_traffic`` removed the run gives ``rec_train high, but not in segment 0 rows 7
to 16``, and with its lock moved 40 rows later ``rec_locked high, but not in segment 0 rows -6 to
3``. With the expected error count of ``lock_loss`` changed from FF to FE the run gives
``LANE_STATUS 00ff0b01, expected 00fe0b01``. ``tests/model/test_lane_cases.py`` fails on the case
without the training run and on a workload at 250 MHz.

The second segment of ``lock_loss`` now has errors on two of every three data symbols to its end,
which holds the error counter at 255 where ``LANE_STATUS`` is read. This reaches the counter's
saturation, which no partition run reached before.

Results
-------

Runs on the RTL frozen at be2dbc7, with the changes above::

    signoff run signoff/pte_lane.toml --only design,bench,coverage --out build/so_fn -j 4
    PASS  design       14 of 14 items passed
    PASS  bench        12 of 12 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 26 s
          lines 98.446 % (697 of 708), branches 98.328 % (294 of 299)

    signoff run signoff/pte_lane.toml --only mutants --out build/so_mut -j 4
    PASS  mutants      2 of 2 items passed, 43 s
          all: 96.667 % (at least 85), 29 of 30 caught (2 set aside)
          control: 100 % (at least 70), 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - benches counted
     - mutants, all
     - control
     - lines
     - branches
   * - top's and partition's (release run, e9b3530)
     - 29 of 30
     - 20 of 20
     - 98.3%
     - 97.3%
   * - top's alone (from the same run's list)
     - 24 of 30
     - 19 of 20
     -
     -
   * - partition's alone, old cases
     - 25 of 30
     - 18 of 20
     - 97.7%
     - 95.7%
   * - partition's alone, new tests
     - 29 of 30
     - 20 of 20
     - 98.4%
     - 98.3%

The top's bench alone missed mutants 2, 3, 17, 23 and 29 and control mutant 95, and 8 survived
both benches. The draw is the same in every row.

Still not reached by the partition's bench: the read side's look-ahead in the elastic buffer
(``pick[2]``, ``pick[3]``, the fetch while the head stays, and the next word moving up), which the
top's bench never reached either, and the default arm of the 3b/4b decode.

The eight runs take 0.37 s of simulation together, 0.02 to 0.10 s each. The bench check takes
about 25 s, most of it the Verilator build.

Gate level and power
--------------------

These runs used a copy of the release layout of e9b3530 (``build/pte_lane``):

.. code-block:: text

   signoff run signoff/pte_lane.toml --only gatesim --out build/so_gs -j 4
   PASS  gatesim   16 of 16 items passed (every run on the synthesized and the final netlist,
                   from three random starts and from all ones)

   signoff run signoff/pte_lane.toml --only bench,power --record --out build/so_rec -j 4
   PASS  power     3.281 mW on the run test=workload, mode func, corner TT
                   100 % of 60396 pins annotated; counted from 1053.5 to 5187.7 ns
                   internal 2.101, switching 1.171, leakage 0.009 mW; clock 1.016 mW
   N/A   record    4 figures were written to runs/signoff.csv, not compared

   signoff run signoff/pte_lane.toml --only ir --out build/so_ir -j 4
   PASS  ir        drop/VDD 0.202 % (at most 1), 1.42 mV; drop/VSS 0.191 %

The release run gave 2.033 mW from ``u_lane0`` over the top's whole workload run (22,154 ns) and
an IR drop of 0.135%. The record now holds the partition's power at 3.281 mW and the workload's
window times. ``bench_lane_rate_mbps`` stays at 8100.4.

The top counts each partition at the power of the partition's own run, so its power rises by
about 8 x 1.25 mW, from 96.71 mW to about 106.7 mW. This is an estimate, and the top's power, IR
drop and record were not run again.

Top and CI
----------

The top's bench is unchanged and still passes (``signoff run signoff/pte_top.toml --only
design,bench --out build/so_top -j 4``: 24 of 24 items, 60 s, ``bench_lane_rate_mbps`` 8100.4).
``make ci`` gains ``ci-mutants-lane`` (about 45 s), and ``ci-function-lane`` now runs the partition
testbench (about 23 s). ``make ci-model`` (233 tests) and ``make ci-cases`` pass.

Not run
-------

- A whole ``--release`` run of either level.
- The top's power, IR drop, levels and record with the partition's new power.
