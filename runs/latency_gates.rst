Trigger latency on the routed netlists
======================================

The latency target must hold on the routed database, so ``make latency-gates``
(``scripts/latency_gates.sh``) runs the latency probe of ``make latency`` in a gate-level
simulation of both levels. The top's ``6_final.v`` is simulated with its eight ``pte_lane``
instances taken from the partition's ``6_final.v``, under the top's bench, in all twelve bench
runs. The figures below come from the routed netlists of the release run on e9b3530 (see Release
runs: make signoff from a clean checkout), and the scripts ran on a working copy of bccdb05.

Build
-----

The simulator and its options are those of the sign-off gate simulation: Verilator with
``--timing``, zero delay, ``--x-initial unique`` and ``--x-assign unique``, and each run started
from random register values (``+verilator+rand+reset+2``, seed 1). The SRAMs are the models in
``models/``.

The cell models are written at build time by ``scripts/liberty_cells.py`` from the functions in
the kit's typical Liberty files: combinational functions as assignments, flops with their clear
and preset, and the clock gates as a latch on the low clock phase. Cells that it can't model
(latches with clear or preset, other statetables, three-state outputs) stop the build. The kit's
Verilog cell models were tried first. Verilator took 8 minutes to convert them and 5 more to
compile, and the workload run then failed with 42 errors, such as a trigger with no pattern
complete on the enabled lanes, after 440 s of simulation. With the Liberty models the same run
passes in 13 s.

Probe
-----

The probe's own bind names RTL signals that the netlist no longer has.
``scripts/probe_netlist_bind.py`` copies the probe without its bind and binds an adapter into
the netlist's ``pte_top``. The adapter takes each probe input from a cell that keeps its RTL
instance name:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - probe input
     - netlist source
   * - ``root_clk``, ``match_clk``
     - ``CLK`` and ``GCLK`` of ``u_match_gate.u_icg``
   * - ``lane_clk[N]``
     - ``GCLK`` of ``u_lane_gateN.u_icg``
   * - ``timestamp``, ``deskew_group``
     - inverted ``QN`` of the flops ``u_timestamp.timestamp[i]`` and ``u_regs.deskew_group[i]``
   * - register file ports
     - pins of ``g_band[N].u_deskew_rf.u_macro``
   * - ``trig_out``, ``trig_time``
     - the top's ports

A missing instance or pin, or a probe whose ports differ from that list, stops the build. At
zero delay the clock nets of the netlist switch in different delta cycles, and a probe on them
races the registers. In a first build the shortest deskew stay came out as 1 cycle where RTL
gives 2. The adapter therefore hands the probe its clocks 50 ps late and its data 100 ps late,
which gives it the values from before each edge, as in RTL. It also holds the probe's clocks
until the first core reset has been released, because reads from the random start state had
given a stay of 1 cycle at 1 ns. A polarity check counts the cycles in which the timestamp taken
from the netlist rose by one (``FIGURE netlist_timestamp_steps``), and the script fails a run
where that is not the majority.

Each run must print ``BENCH PASS``, every figure that the script reads, a shortest stay equal to
the probe's, and ``trigger_latency_less_field_wait_cycles`` at most 16. The probe is given the
same limit (``+latency_limit=16``) as in ``make latency``, and any ``LATENCY over`` line that it
prints fails the run. ``PROBE=FILE`` runs another version of the probe.

Results
-------

``make latency-gates`` ends with ``GATE LATENCY FAIL``::

    run           triggers  records  latency  less wait  less field wait  seconds  verdict
    usb_training        23       23       34         15               18       14  over the limit of 16
    dp_training        103      100       18         15               18       16  over the limit of 16
    skew_sweep          32       32       15         15               15       21  pass
    two_links           34       34       15         15               15       22  pass
    fallback            25       21       18         15               18       18  over the limit of 16
    lock_loss           24       22       15         15               15       18  pass
    lane_resets         35       32       15         15               15       51  pass
    core_reset           8        8       15         15               15       16  pass
    ahb_reset           83       83       15         15               15        9  pass
    random_reset         7        6       15         15               15       14  pass
    config               8        7       15         15               15       32  pass
    workload            76       76       15         15               15       22  pass
    build 432 s, runs 253 s

Every bench run passes on the netlists. Every ``FIGURE`` line of the probe is the same as in the
RTL run of the same release (``make latency``), in all twelve runs. Latency less the deskew wait
is at most 15 cycles. Counted with the time fields alone, three runs give 18 cycles, each on one
trigger on a held column: the first column after an alignment, which the specification
(Latency) already lists with the same three runs. This probe judges that column by its time
fields, so the target check fails on it. That verdict stands until the probe counts the hold of
that column.

The whole target took 11.4 minutes on the shared machine, beside another build: 7.2 minutes to
build and 4.2 minutes for the twelve runs, the longest being ``lane_resets`` (51 s) and
``config`` (32 s). An earlier run of the same script took 10.4 minutes. All twelve runs are therefore kept.

The script was seen to fail on bad inputs: a top netlist with ``u_match_gate.u_icg`` renamed (no
build, ``no instance u_match_gate.u_icg in the netlist``), a probe without the time-field figure
(``a figure is missing``) and a run name that the bench doesn't know (``the run did not pass``).
The three runs above fail on the limit.

Not checked
-----------

- The simulation has no delays. Timing is left to the static checks, and the clock network's
  ordering of delta cycles is Verilator's, as in the sign-off gate simulation.
- One seed of random start values. The sign-off gate simulation also runs all ones and two more
  seeds.
- The polarity of ``deskew_group`` is not checked on its own. It rests on the same inverted
  ``QN`` as the timestamp and on the figures that match the RTL run.
- The cell models come from the Liberty functions, not from the kit's Verilog models.

Release 1.0
-----------

In the Release 1.0 run on 329477d (run record ``release_1_0``), with the probe that judges each
trigger by its time-field offset, every run passed on the routed netlists of both levels. The
figures equal those of the RTL probe.

.. code-block:: text

   run           triggers  records  latency   offset  less offset     over  seconds  verdict
   usb_training        23       23       32       17           15        0       13  pass
   dp_training        103      100       15        0           15        0       11  pass
   fallback            46       21       15        0           15        0       25  pass
   workload            76       76       15        0           15        0       18  pass
   build 384 s, runs 245 s

The other eight runs give 15 cycles at an offset of 0. The 18-cycle triggers of the earlier
release, on the first column after an alignment, are gone with the C3 change.
