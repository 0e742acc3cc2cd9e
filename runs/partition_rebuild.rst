====================================================
Partition rebuilt with the RTL's register names (p7)
====================================================

Sign-off's ``rtl`` check pairs the final netlist's flip-flops with the RTL's
registers by name. On p6 it left 2,400 of 8,455 registers and 392 of 591
SRAM inputs unmatched (runs s2 and s5), and ``points.txt`` in the check's
folder showed why: for an unpacked array that the logic reads whole, such as
``u_distance.query_word`` (16 words of 64 bits), the netlist held flip-flops
named ``query_word[0][0]`` to ``query_word[1][511]``, where the RTL has
``[0][0]`` to ``[15][63]``. Yosys had taken each such array as a memory,
joined its read ports into wide ones (``memory_share``), widened its words
to match (``opt_mem_widen``), and only then mapped it to flip-flops, which
took their names from the wide rows. The check then paired bits of the same
name that were different registers (206 pairs differed, among them
``u_visited.sram_wdata``, ``u_visited.decide_word`` and
``u_distance.query_word``).

Fix
===

``flow/synth.tcl`` now runs ``proc``, ``memory_collect`` and ``memory_map``
right after elaboration, before ``synth`` reaches its memory passes, so
every array is mapped one word at a time and each flip-flop keeps the RTL's
name (``array[word][bit]``). The partition's synthesized netlist has 48,635
cells against 51,162 before (Yosys's own count), and 9,684 um2 of cell area
against 9,874.

The partition was built again in its own build folder (p7), so that the
top's routing of t11, which reads p6's views, was left alone. The ``rtl``
check alone, on p7's floorplan database (scan flops in, chains not yet
stitched) through a configuration that points at p7's files:

::

   PASS  rtl          6 of 6 items passed, 956 s
         note: compared only with scan_en = 0, test_mode = 0
         note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

``scripts/check_floorplan.py`` passes 21 of 21 on p7's placed database
(chains of 1,290 and 1,291 flops).

p7 also takes the clock gate change of the tree stage (every gate
``ICGx4_ASAP7_75t_SL`` in place of ``ICGx1_ASAP7_75t_R``, 71 gates). In the
tree stage's own report, against p6:

::

                                      p6        p7
   registers' median clock arrival    273.4     258.3 ps
   report_clock_skew (three lines)    162.6 / 178.3 / 197.4    155.5 / 175.9 / 194.9 ps
   worst setup / hold after repair    +154.9 / +9.1    +187.1 / +8.7 ps

A probe of p7's tree database (placement estimate, SS) put the registers at
223 to 284 ps (5th to 95th percentile 240 to 273 ps) over 72 clock gates.

Route, final stage and views of p7
==================================

p7's detailed route ran at eight threads from its global route (1 hour 45
minutes, 19.6 GB at its peak). Violations after each iteration::

   18,355  2,665  2,017  75  6  6  0

The session that started it ended after the router had written its database
and before the stage's fill and report steps, so the route stage's stamp was
missing. Those steps (``do-5_3_fillcell do-5_route do-5_route.sdc``) ran
alone under the stage runner with the route stage's own inputs, which had
not changed, and the final stage and the three views followed
(``make beam_partition-views-final``, each corner's view in a session of its
own).

A probe of p7's final database with its extracted parasitics at SS, the one
that read p6, gives each register's clock arrival:

::

                                   p6 (final)    p7 (final)
   registers                       10,366        10,326
   min / p5 / median / p95 / max   226/237/253/266/276   207/230/245/262/274 ps
   mean                            252.3         245.0 ps

For p6, sign-off's mean clock arrival was 246.7 ps (run s2), 5.6 ps below
the probe. The top's tree stage balances to the partition's arrival
(``PARTITION_CLOCK_LATENCY``), which is now 239.4 ps for p7, p6's sign-off
figure moved by the difference between the two probes.

Whole sign-off of p7 (p7s)
==========================

``signoff run`` of the partition, every check, on p7's final files through a
configuration that points at p7's build folder (three threads, 2 hours
8 minutes). Its verdict lines:

::

   PASS  crossings, equiv, power, routing, macros, coverage, bench, electrical, parasitics,
         corners, slack, ir, exceptions, clocks, constrained, sdc, gatesim, drc, and the rest
   FAIL  rtl          6 of 7 items passed, 6758 s
         fail pending/*: nothing fails under the pending row beam_partition:rtl: remove the row
   OPEN  mutants      1 of 2 items passed, 7642 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   FAIL  record       12 of 15 items passed, 0 s
         fail power_mw: 45.969, recorded as 47.035 (within 0.941)
         fail synth_cells: 48629, recorded as 51156 (within 1.02e+03)
         fail wire_length_um: 2.6989e+05, recorded as 2.8051e+05 (within 5.61e+03)

The ``rtl`` check now passes in full on the final netlist, so its pending
row goes once the hand-off moves to p7, and the recorded figures of
``runs/signoff.csv`` are p6's. ``scripts/record_figures.py`` writes a
level's rows from a sign-off report; given p7's report for ``gsu_top`` it
stopped, as it must, on the other level's report. What is left open on p7 is
the mutant score, as on p6.

p7's figures at SS in the functional mode: setup +175.2 ps, hold +36.6 ps
(+1.6 ps at FF, the worst corner), clock skew 64.4 ps, port skew 29.1 ps,
clock slew 44.8 ps at TT, 0 router and 0 DRC violations, IR drop 0.33%, and a
mean clock arrival at the port registers of 228.7 ps at SS. The top's tree
stage for t12 had been balanced to 239.4 ps, an estimate from the probe of
all registers above, so t12's own registers are clocked about 11 ps later
than p7's port registers would want; the next tree takes 228.7 ps.

p7's whole sign-off run again (p7s2)
====================================

A whole ``signoff run signoff/beam_partition.toml`` on p7's final database,
views and netlist, with the project at 9e2a6a0 (five cores, 57 minutes),
ended::

   PASS  lock, placement, design, size, structure, grid, equiv, lvs, crossings, electrical,
         parasitics, corners, slack, bench, macros, power, coverage, exceptions, constrained,
         clocks, sdc, routing, drc, ir, gatesim, rtl, record
   OPEN  mutants      1 of 2 items passed, 3435 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF OPEN beam_partition (not signed off): 27 passed; open: mutants

So the ``rtl`` and ``record`` misses of p7s are gone, and the partition's
only open item is the mutant score, which stays in ``signoff/pending``. The
figures are p7s's: setup +175.2 ps, hold +1.6 ps (FF), 48,629 cells at
synthesis, 20,632 um2 of die. This report is the one that the top's
sign-off reads for the partition.

Partition rebuilt for the interval load (p8)
============================================

The partition was built again from synthesis at 2f5057a, on a new build
folder, because ``fetch_sequencer`` now loads the query's interval at
broadcast word 2 (see the specification's "Changes after freeze"). The flow
is p7's, run at twelve threads (``make beam_partition-abstract
NUM_CORES=12``), 67 minutes in all:

::

   synth 132 s, floorplan 68 s, place 323 s, cts 107 s, grt 302 s,
   route 2,855 s, final 241 s, then the three views, each corner alone

Detailed route violations after each iteration::

   18,649  2,690  2,017  84  4  4  0

.. list-table::
   :header-rows: 1

   * - Figure
     - p7
     - p8
   * - cells at synthesis (logic cells)
     - 48,629
     - 49,571 (44,309)
   * - cells as placed, taps aside
     -
     - 46,320
   * - cells in the final database, taps and fill aside
     -
     - 50,802

The placed-design check (``make beam_partition-placed-checks``) now fails on
every unconstrained endpoint, scan inputs included. ``check_setup`` lists
none on p8's placed database, nor on its floorplan database, which is taken
before the chains are stitched and on which every scan input is still looped
to its own flop's output. The 15 unconstrained scan inputs of
``u_visited`` in the first placement were on a flow that stitched the chains
only after placement. That database no longer exists, and their cause was
not found.

Whole sign-off of p8 (p8s)
==========================

A whole ``signoff run signoff/beam_partition.toml -j 5`` on p8's final
database, views and netlist, with the project at a7c196a (five cores, 48
minutes), ended::

   PASS  lock, placement, design, grid, size, structure, equiv, lvs, crossings,
         electrical, parasitics, corners, slack, bench, power, ir, routing,
         exceptions, clocks, constrained, sdc, macros, coverage, drc, gatesim,
         rtl, record
   OPEN  mutants      1 of 2 items passed, 2884 s
         fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   SIGNOFF OPEN beam_partition (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - p7 (p7s)
     - p8 (p8s)
   * - setup at SS, func
     - +175.2 ps
     - +164.7 ps
   * - hold at FF (at SS)
     - +1.6 ps (+36.6 ps)
     - +1.2 ps (+38.5 ps)
   * - clock skew, port skew
     - 64.4 ps, 29.1 ps
     - 48.4 ps, 14.9 ps
   * - mean clock arrival at SS
     - 228.7 ps
     - 230.3 ps
   * - clock slew at TT
     - 44.8 ps
     - 39.9 ps
   * - IR drop, power
     - 0.33%, 46.0 mW
     - 0.334%, 46.0 mW
   * - router and DRC violations
     - 0, 0
     - 0, 0

The mutant survivors are p7's by place (``all`` 2, 19, 24, 25, 27 and 32,
control 93, 96 and 109, where 109 was numbered 108), each traced in
``runs/bench_coverage.rst``. ``runs/signoff.csv`` now holds p8s's figures
(``scripts/record_figures.py``). The top's tree stage balances to 228.7 ps
(``PARTITION_CLOCK_LATENCY``), 1.6 ps below p8's mean arrival, which was
left as it is.
