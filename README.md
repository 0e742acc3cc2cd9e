# showerhead-GSU

showerhead-GSU is the range-filtered graph search unit of a vector search
accelerator. It takes one query at a time, searches an attribute-range segment
graph held in HBM, and returns the 16 nodes nearest to the query vector whose
attribute lies inside the query's interval. Eight copies of one hardened beam
partition (`beam_partition`) each run a beam search from their own entry
point; the top (`gsu_top`) removes duplicate expansions across the beams,
merges the results and fans four HBM3 pseudo-channels out to the partitions.
The block is built in ASAP7 for 800 MHz with OpenROAD-flow-scripts.

![Routed beam partition](runs/beam_partition_routed.png)

The picture is the routed partition of run p5 (SRAMs on the west and east
edges, pins on the north edge, signal wiring on M2 to M6). The design is
**not signed off**. The partition is routed to GDS, and its whole sign-off run
s4 ends OPEN with only `mutants` and `rtl` open (`signoff/pending`); s5,
on the same layout rebuilt in a new build folder (p6), gave the same figures.
The top is routed to GDS on the partition's final views (run t9, 669.6 by
360.72 um, pin strips along its north and south edges, its own clock trunk,
H-tree and register taps), with 9 detailed-route markers left, and its
first whole sign-off run (s6) ends SIGNOFF FAIL; every miss stands in
`signoff/pending`. Since s6, the top's structure, crossings and gate-level
checks pass on t9, and t10 and t11 rebuild the top with the one RTL change
after freeze and a repaired tree stage (`runs/top_layout.rst`).

The picture below is t11's routed top, finished without the ECO (the
flow's final report; the white cross marks its three markers).

![Routed top](runs/gsu_top_routed.png)

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core`, partition | 800 MHz at SS, 5% OCV, 35 ps setup uncertainty, all four modes | routed: setup +160 ps at SS, hold +5.4 ps at FF, in func, shift, loc and bist | s4, s5 |
| Clock `clk_core`, top | as above | routed t11, no ECO: setup -147 ps (func, SS) and -176 ps (shift, SS), hold -155 ps (func, FF) and -346 ps at `scan_out[8]` (shift), missed; t9 had setup -341 ps and hold -142 ps (func) | t11s, s6 |
| Throughput | at least 700 distances a kcycle | 455.9 (k = 8.14), missed | s4 |
| Ordered mode | exact against the reference model | exact on every ordered case | s4 |
| Bench coverage | 90% of lines and branches | top 99.6% of lines and 99.2% of branches, partition 99.8% and 99.2%; run in CI since RTL freeze | cov1 |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 24 of 30 and 17 of 20, missed; top 24 of 30 and 15 of 20, missed | s4, b5 |
| Partition cells | planned 24,000 (limit 1.5 times) | 51,156 at synthesis | s4 |
| Top cells | planned 12,000 (limit 1.5 times) | 63,611 at synthesis, over the limit | t1 |
| Partition outline | near square, 54% utilization | 143.64 um square (20,632 um2 die, 20,017 um2 core), 54.7% | s4 |
| Die area and utilization | reported at RTL freeze | partition 20,632 um2 die, 55% of the core in the flow's final report; top 241,538 um2 die, 73% of the core with the eight partitions counted as cells (flow's placement report) | p6, t8 |
| Top outline | rectangular, channels at most 12 um, pin strips of at least 4 um | 669.6 x 360.72 um (241,538 um2 die), channels 10.78 to 10.82 um, pin strips 5.4 um; `scripts/check_floorplan.py` passes 24 of 24 on the placed top | t7 |
| Clock insertion and skew | at most 595 ps and 100 ps through the hierarchy | partition 243.7 ps and 48 ps alone; through the hierarchy on the final netlists 655.9 to 1,025.1 ps and 369.2 ps of skew, missed; port skew at the top 186 ps (at most 62.5) | s4, t9, s6 |
| Clock slew | at most 60 ps at TT | partition 51.4 ps; top 112 ps at `u_tap/test_mode`, missed | s4, s6 |
| Static IR drop | partition 0.4%, top 2.0% (at workload power) | partition 0.334%; top 1.22% on VDD and 1.06% on VSS | s4, s6 |
| Power | reported | partition 47.0 mW, top 399.2 mW at the workload (TT) | s4, s6 |
| Scan | 8 chains a partition, 4 at the top, within 2% | partition 1,295 to 1,296 flops; top 4,285 to 4,286 | p5, t7 |
| Chain flush on netlists | pass | partition final netlist: pass; top final netlist (12 chains): pass | p5, t7, t9 |
| BIST on netlists | pass, and report a planted fault | partition gate-level runs with planted faults pass (s4 gatesim); 48 SRAMs through the TAP on the top's final netlist, clean and with planted faults | s4, t7, t9 |
| Gate-level bench | every run on the synthesized and final netlists, three random starts and all ones | partition: pass; top: pass (96 runs) | s4, gatesim_t9 |
| Four-state after reset | no unknown control output | partition final netlist of p5: pass; top final netlist: pass | p5, t7, t9 |
| SLVT share | at most 28% of cells | 19.3% partition, 12.6% top, 18.3% over the whole design (final netlists) | p6, t9 |

The figures come from the runs listed in [runs/runs.rst](runs/runs.rst) and
the records beside it. The partition's p5 and s4 were built from commit
74dca6e (RTL of a620e82), the top's t7 from 88694c8 onward, t9 and s6 from
07ce751, gatesim_t9 from 977a751 (on t9's netlists), and t10 from e4e81d8 onward.

## What is open

- The top's sign-off (s6 on t9, SIGNOFF FAIL). Still failing there: slack
  (setup -341 ps in func at SS, hold -142 ps at FF and -500 ps in shift),
  clocks (port skew 186 ps against 62.5, clock slew 112 ps at
  `u_tap/test_mode`), electrical (2,537 slew misses on the copied clock
  gates' test enables, one unbuffered scan input), routing (9 markers),
  drc (32 markers beside the double-width clock nets, in the 496 windows
  that the run read) and exceptions (6 exceptions that match no path, since
  fixed, see t11s below). The ECO stage, which repairs slew, capacitance, setup and hold against
  the routed database's own parasitics, has not yet completed a run (t11
  below). Structure, crossings and the
  gate-level runs pass on t9 since s6.
- The clock tree through the hierarchy: 655.9 to 1,025.1 ps of insertion
  and 369.2 ps of skew on t9's final netlists, against 595 and 100. The
  four west partitions are clocked about 85 ps after the four east ones.
  Part of it came from one H-tree root net that the clock net repair split
  unevenly; with a root buffer for each half, a tree-stage trial puts the
  eight pins within 3 ps of one another in the placement estimate, and in
  t11's global route the west pins are still 27 to 35 ps late (t10: about
  70). The trunk alone
  reaches the H-tree root later than the plan's 320 ps for the whole way to
  the partition pins. The top's own
  registers sit 3 to 5 buffer levels below their register taps, and the
  fabric's gated data registers need about 11,000 hold buffers after the
  change after freeze. The flat timing script fails with them (func SS:
  setup -451 ps at the top, partition to partition -63 ps).
- t11 (the top rebuilt from the tree stage with a root buffer for each
  H-tree half) routed to 3 markers with no global overflow, but its ECO's
  detailed route met the old wires over 7,430 new cells (1.5 million
  violations a third of the way through its first pass) and was stopped.
  The ECO stage now reroutes every net from its guides, which has not run
  yet, and t11 was finished without the ECO. Its tree leaves one copied
  clock gate (`u_merge/g_entry[36].u_gate/u_icg_copy_0`) with its clock pin
  unconnected, so 28 registers of the merge have no clock: the flat timing
  script reports them on t11's final netlists. The tree-stage trial ctsk
  shows the same fault on another copy (`g_entry[24]`), and all clock gates
  are connected until `clock_tree_synthesis` runs. The tree stage now puts
  such a gate back on its tree and stops if any gate or register is left
  without a clock; t11 keeps the fault. A sign-off
  run of t11 (slack, clocks, electrical, routing, exceptions; t11s) puts
  setup at -147 ps (t9: -341), hold at -155 ps at FF, 1,292 slew misses at
  SS (t9: 2,537), 3 routing markers (t9: 9) and port skew at 167 ps (t9:
  186), and its exceptions check passes, so the constraints of the TAP
  crossings and shift synchronizers now match paths in every mode.
- The next top build has its tree stage changed and tried on t11's
  placement: a register tap for each kind of sink and every clock gate
  ICGx4 SLVT (5th to 95th percentile of the top's registers 72 ps apart
  against 121, 9,451 hold buffers against 11,023), and the trunk and
  H-tree globally routed on M6 and M7 (95th percentile 914 ps against 981
  with global routes). It has not been built.
- The partition's `rtl` check: 2,400 of 8,455 registers are not matched
  between the RTL and p6's final netlist, because synthesis named some
  unpacked arrays as wider rows. Synthesis now maps them word by word, and
  the check passes (6 of 6) on the partition rebuilt with it (p7, checked on
  its floorplan database). The hand-off and the top still use p6 until
  both levels are rebuilt.
- Mutants at both levels are below the bar of 26 of 30 (24 of 30 each; the
  top's draw was run again after the change after freeze with the same
  result). Each survivor is traced in `runs/bench_coverage.rst`.
- Throughput is 455.9 distances a kcycle against the goal of 700, and the
  top's synthesized cell count is over the limit.
- `signoff/pending` lists each miss with its figure.

## RTL freeze

The RTL is frozen at commit a620e82, the last commit that changed `rtl/`
(doc/specification.rst, "RTL freeze"). Both levels were built from it to
GDS. A later RTL change needs a reason from a report, a review finding or a
failing test, and its commit names the reason. Coverage joined the CI runs at
freeze. Two changes followed, in `read_fabric` (the first response stage's
clock gate enables, for the setup miss of sign-off run s6) and in the core
reset (a registered copy of the synchronized reset for each group of loads,
for the setup misses of sign-off run t11s), listed under "Changes after freeze"
in the specification.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(`signoff help` describes it), together with OpenROAD, OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7
platform. `make model` needs Debian's `rumur`, which `.ci/run` installs.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs) |
| `make beam_partition-place`, `make gsu_top-place` | synthesis, floorplan and placement of a level |
| `make beam_partition-abstract` | the partition's LEF and Liberty views for the top |
| `make bench` | the testbench on RTL through `signoff` at both levels |
| `make model` | the Murphi models of the read fabric and the visited pipeline |
| `make beam_partition-final`, `make gsu_top-final` | clock tree, routing, fill, extraction and GDS of a level |
| `make gsu_top-eco` | the top's ECO on its routed database: repairs slew, capacitance, setup and hold against the extracted routed wires, buffers unbuffered input ports, and reroutes the nets that it changed and those that the router left with markers; `make gsu_top-final TOP_ECO=0` builds the final stage on the route stage's own database instead |
| `make chain-flush`, `make gate-bist`, `make four-state` | gate-level simulations of the final netlists |
| `make final-checks` | flat timing, clock tree, and the final design's SLVT share, chains and outline |
| `make top-grid-ir` | the top's grid-only IR run and the sign-off bump sources |
| `make cases`, `make cases-check` | regenerate the bench's cases, and check the reference model against them |
| `make floorplan-check` | hold the placed levels to the floorplan and scan targets |

`build/` holds every generated result and is never committed; a stage is
redone when the content of its inputs changes.

## Documents

- [doc/specification.rst](doc/specification.rst): function, algorithm, floorplan, clocking, resets, power and test, with the derivations of the main sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers, data formats and the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): hand-off views and integration notes.
- [doc/design_review.rst](doc/design_review.rst): the review table.
