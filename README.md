# Kasungu-MRE

Kasungu-MRE is the multicast replication engine of one packet pipe of a
51.2 Tb/s routing switch. It takes a 64-bit descriptor that names a multicast
group, walks the group's linked list of L3 interfaces at one node a cycle,
and sends one 96-bit copy for every port that each interface reaches, on
eight copy lanes with 64 per-port ready bits. The buffer manager gets one
36-bit release with the copy count of each packet. Software fills the group
head, node and interface tables over a 32-bit AHB-Lite slave.

The engine is built in three levels for ASAP7 at 850 MHz: the walker
partition (`mre_walker`, 12 SRAM macros), the port slice partition
(`mre_slice`, 5 macros, placed four times) and the top (`mre_top`), 32
macros in all. It is delivered in two revisions: the base revision, and the
ECO revision, whose walker adds the hairpin rule by a functional ECO on the
base walker's routed layout (`doc/eco.rst`).

![Top level after routing](runs/mre_top_final.png)

## Release 1.2

Release 1.2 is commit 8a7596f. Its figures are those of one `make signoff`
run from a fresh checkout of that commit with an empty build folder
(`runs/2026-12-21-release-1.2.rst`, 95 minutes), which built both revisions
to GDS and hand-off views and ran the sign-off command and the project's 18
own checks, all passing, on every level. Later commits add only records and
documents. The same sources (commit 2de9f53) were built and signed off again
on a new machine with the sign-off command at version 1.6d: the layouts are
byte for byte the same, and every verdict and figure, the IR item included,
is unchanged (same record, Run again on a new machine).

| Level | Base revision | ECO revision |
|---|---|---|
| `mre_walker` | SIGNOFF PASS | SIGNOFF PASS (`mre_walker_eco`) |
| `mre_slice` | SIGNOFF PASS | same layout as the base |
| `mre_top` | SIGNOFF OPEN: 29 checks pass, IR drop open | SIGNOFF OPEN (`mre_top_eco`): 30 checks pass, IR drop open |

**The top is not signed off in either revision.** Its static IR drop item
fails in the sign-off command and stands in `signoff/pending` with a reason
that starts with `tool:`. The command draws each hardened partition's whole
current at one node tied to the centre of each of its supply pin shapes, so
the walker's 68 mA enters on one line down its middle, and it reads 2.28% on
VDD and 3.17% on VSS against the top's 2%, as in release 1.1. The project's
own check `scripts/ir_partitions.tcl`, given the same centre points, reads
2.51% and 3.49%; with a point every 5.4 um along each pin, where the
partitions' own straps feed their pins, it reads 0.55% on VDD and 0.77% on
VSS, and with the worst partition's own drop added 1.25% and 1.38% against
the specification's 3% (`runs/2026-12-21-top-grid-walker.rst`, and again
in the release run). Every other check of the top passes.

### Changes since release 1.1

- The top's hold buffers fell from 2,621 (12.5% of its standard-cell area)
  to 308 (1.8%), and those on partition paths from 2,240 to 104. The route
  stage's hold repair now pads only the ends under the top's 5 ps margin;
  the router had also padded ends that already met it, which turned 269
  ends under the margin into 2,604 buffers. The margins, constraints,
  uncertainties, derates and port budgets are as released, and the
  partitions' layouts and views are byte for byte those of release 1.1. The
  top has 9,685 placed cells (11,998), 1,333.6 um2 of standard cells
  (1,496.6), its own cells draw 4.46 mW on the workload (4.54), and its
  setup slack rose to +91.4 ps; its hold slack at the fast corner is +2.7 ps
  (+8.4), on the `desc_data[0]` input path.
- The cause was measured before the change (`make hold-paths`,
  `runs/2026-12-21-top-hold-recovery.rst`): across each partition boundary
  the 5% derates on the unshared clock paths take 18 to 37 ps at the fast
  corner and the skew -26 to +38 ps, and the data paths cover both. A branch
  of the top's clock for each partition, with and without early registers,
  was built and judged: it needed 871 and 844 hold buffers and put the port
  registers 31 to 36 ps from their mean. The released single tree stays
  (`doc/clocking.rst`, Balancing the top and Structures judged; review row
  R16).
- `make hold-buffers` joins the project's own checks in `make signoff` and
  fails over 500 hold buffers on the top's partition paths or over 4% of its
  cell area. `make hold-ends`, `make hold-paths`, `make clock-trial` and
  `make clock-picture` (`runs/mre_top_clock_tree.png`) report the top's hold
  ends, boundary paths, clock stage and tree; `TOP_CLOCK_BRANCHES` builds the
  judged branch structures again.
- `runs/signoff.csv` holds the new top's figures, written by the sign-off
  command's record option. The documents and records read without a
  warning, and the run records give the platform as
  `$FLOW_HOME/platforms/asap7`.

Release 1.1 is commit af2465a (`runs/2026-12-21-release-1.1.rst`) and
release 1.0 commit 5b2e373 (`runs/2026-12-21-release-1.0.rst`); `make
signoff` in a checkout of either commit builds it.

## Targets and results

Figures are from the release run unless the source says otherwise. Timing
and power that rest on the typical-only SRAM views are estimates.

| Target (specification) | Base revision | ECO revision | Source |
|---|---|---|---|
| `clk_core` 850 MHz at SS, 0.63 V, 100 C, 35 ps setup uncertainty | setup +20.1 ps walker, +21.8 ps slice, +91.4 ps top; flat across the levels +77.9 ps | setup +20.4 ps walker, +91.4 ps top; flat +78.8 ps | whole sign-off runs, `make flat-timing`, `make eco-flat-timing` |
| hold, 8 ps uncertainty, every mode and corner | +8.9 ps walker, +8.4 ps slice, +2.7 ps top; flat +4.3 ps | +8.9 ps walker, +2.7 ps top; flat +4.4 ps | same |
| `clk_fabric` 400 MHz, scan shift 100 MHz | met | met | same |
| port budgets, port registers within 30 ps of their mean | met | met | top sign-off `sdc`, `clocks` |
| SLVT at most 25% of cells | walker 18.7%, slice 2.3%, top 5.7% | walker 18.6% | `scripts/layout_figures.tcl` |
| walker 1 node per cycle | 1,000 nodes per 1,000 cycles | 1,000 | walker bench |
| 128 copies in 16 cycles for 8 interfaces | 8,000 copies per 1,000 cycles, all splits | same | top bench `+test=workload` |
| node-loop slack kept for the ECO, at least 30 ps | +395.4 ps after routing | +390.5 ps | `scripts/loop_slack.tcl` |
| ECO adds or moves at most 200 cells, clock tree frozen | | 124 added (2 flops on existing leaves and chain 3), 0 moved, 9 removed, 0 resized | sign-off `frozen`, `goals` |
| die area goals: walker 26,400, slice 16,100, top 150,000 um2 | 26,157, 15,957 and 148,795 um2 | same | sign-off `goals` |
| utilization 50% walker, 54% slice at the start | 52.1% and 59.8% placed | walker 52.2% | sign-off `placement` |
| outline about two to one, channels at most 12 um | 575.86 x 258.39 um (2.23 to 1), channels 10.8 um | same | top floorplan |
| static IR drop 1% per partition, 2% at the top, 3% in all | walker 0.33%, slice 0.70%; top 2.28% VDD and 3.17% VSS in the sign-off command (open, above), 0.55% and 0.77% in the project's check, 1.25% and 1.38% with the slice's own | walker 0.33%; top 2.28% and 3.17% in the command, 0.55% and 0.77% in the project's check | sign-off `ir`, `make ir-partitions` |
| about 118,000 placed cells (plan) | 83,227 placed: walker 12,402, slices 4 x 15,285, top 9,685 | walker 12,517 | sign-off `placement` |
| coverage and mutants | 100% lines and branches (walker, slice), mutants 30/30 and 20/20 at both partitions, 30/30 and 19/20 at the top | same on the ECO walker | sign-off `coverage`, `mutants` |
| scan chains never mix clock domains | 23 chains shifted in simulation | walker chains shifted, chain 3 holds 634 | `make scan-shift`, `make eco-scan-shift` |

The top's one surviving mutant (106, the bridge's busy synchronizer stuck at
0) needs a reset shorter than the 20 ns that the interface requires, so no
legal test can kill it.

## Using the repository

The test command, which continuous integration runs, is

    make test

It needs the sign-off command `signoff`, the team's synthesis, layout,
simulation and equivalence tools (listed with their versions and the steps
they run in `tools/README.rst`), OpenROAD, KLayout and Verilator, as
installed on the ASAP7 design machine. It runs, for every level, the
sign-off command's lock, design, bench, coverage and mutant checks, the
synthesis of every level, the walker through placement with its equivalence
proof, floorplan check and node-loop slack, and the sign-off command's early
checks of every level, and ends with a line `N passed, N failed`.

| Command | Result |
|---|---|
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of one level in `build/LEVEL` |
| `make gds` | every level of the base revision to a routed database and GDS, partitions first |
| `make eco-mre_walker`, `make eco-mre_top` | the ECO revision from the base walker's routed database and `eco/` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode, in `build/handoff/base` and `build/handoff/eco` |
| `make signoff` | both revisions from a clean checkout to GDS, then the sign-off command on every level and the project's own checks |
| `make hold-buffers`, `make hold-ends`, `make hold-paths` | the top's hold buffers by class against their budgets, its ends under the hold margin before the last repair, and its partition hold paths taken apart |
| `make clock-trial`, `make clock-picture` | the top's clock stage timed in both modes with the hold buffers that repair would add, and a picture of its tree |

`build/` is a link to a folder outside the checkout, made by hand, so that a
fresh checkout starts empty.

## Documents

- `doc/specification.rst`: the specification, with links to the interface,
  partition, walker, slice, top, floorplan, clocking and constraints
  documents
- `doc/interface.rst`: ports, formats, registers and tables, as verified
- `doc/integration.rst`: the hand-off views of both revisions and what the
  chip team must provide
- `doc/eco.rst`: the hairpin ECO, how it is built and signed off
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of layout and sign-off runs and a record of each run
  that decided something
- `signoff/`: the sign-off configurations, the locked limits and the list of
  open items (`signoff/pending`)
- `tools/`: the team's tools, their versions and the steps they run
