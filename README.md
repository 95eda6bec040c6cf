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
macros in all. Every level's base layout carries spare cells
(`doc/spares.rst`). It is delivered in two revisions: the base revision, and
the ECO revision, whose walker adds the hairpin rule by a metal-only ECO on
the base walker's spare cells (`doc/eco.rst`).

![Top level after routing](runs/mre_top_final.png)

## Work since release 1.3: the 1.0 GHz speed grade

The engine gains a 1.0 GHz speed grade of the same layouts (Kasungu-MRE
specification, Speed grades): every level is signed off at 850 MHz and at
1.0 GHz, with five `_1ghz` configurations beside the 850 MHz ones. The
commits after release 1.3 rebuild every level at the 1.0 ns period and are
not yet a release, so the figures below are still release 1.3's. What was
found and changed is in `runs/2026-12-21-1ghz-baseline.rst` and
`runs/2026-12-21-1ghz-closure.rst`. `runs/signoff.csv` is emptied for the
next release run, which records every configuration's figures.

## Release 1.3

Release 1.3 is commit bc4026a. Its figures are those of one `make signoff`
run from a fresh checkout of that commit with an empty build folder
(`runs/2026-12-21-release-1.3.rst`, 141 minutes), which built both
revisions to GDS and hand-off views and ran the sign-off command and the
project's 18 own checks, all passing, on every level. Later commits add only
records and documents, and the picture above is the release's top
(`make run-picture`).

| Level | Base revision | ECO revision |
|---|---|---|
| `mre_walker` | SIGNOFF PASS | SIGNOFF PASS (`mre_walker_eco`), metal only |
| `mre_slice` | SIGNOFF PASS | same layout as the base |
| `mre_top` | SIGNOFF OPEN: 29 checks pass, IR drop open | SIGNOFF OPEN (`mre_top_eco`): 29 checks pass, IR drop open |

**The top is not signed off in either revision.** Its static IR drop item
fails in the sign-off command and stands in `signoff/pending` with a reason
that starts with `tool:`. The command draws each hardened partition's whole
current at one node tied to the centre of each of its supply pin shapes, so
the walker's 68 mA enters on one line down its middle, and it reads
2.28% on VDD and 3.17% on VSS against the top's 2%, as in releases 1.1
and 1.2. The project's own check `scripts/ir_partitions.tcl`, with a point
every 5.4 um along each pin, where the partitions' own straps feed their
pins, reads 0.51% on VDD and 0.75% on VSS, and with the worst partition's
own drop added 1.22% and 1.36% against the specification's 3%
(`runs/2026-12-21-top-grid-walker.rst`, and again in the release run).
Every other check of the top passes.

### Changes since release 1.2

- Every level's base layout carries spare cells, inserted after global
  placement (`flow/lib/spares.tcl`, `doc/spares.rst`): groups of
  inverters, a buffer, NAND, NOR, AOI, OAI, XOR, XNOR, an AO22 for a mux and
  a scan flop on the clock tree, all held by a tie cell of their own. The
  walker has 9 regular and 6 node-read groups (264 cells, 33.9 um2, 1.86% of
  its standard-cell area, every register within 32.6 um of a group), the
  slice 16 groups (288 cells, 1.08%, within 23.2 um) and the top 15 groups
  and a `clk_fabric` flop (271 cells, 2.50%, within 52.5 um). Pictures:
  `runs/mre_walker_spares.png`, `runs/mre_top_spares.png`. The outline, die
  areas, partition pins and pin order are unchanged.
- The hairpin ECO is a metal-only change: 37 gates and 2 flops of the rule,
  written against the base netlist's nets (`eco/mre_walker_hairpin_gates.txt`),
  are mapped onto the nearest free spares, in place of the 124 cells that the
  cone copy of releases 1.0 to 1.2 added. No cell is added, moved, removed or
  resized; the sign-off configuration freezes `base_layers` and bounds every
  cell count to none. The new flops join chain 3 (`node_data[51]`) and chain
  0 (`error_bits[3]`) after a flop on their own clock leaf, and the node
  groups keep enough spares of every type for a second change of the same
  size.
- The route, final and ECO stages extract the routed wires as the sign-off
  command does and read the constraints again afterwards. The router's own
  extraction read 9.6% more capacitance, and with the constraints read
  before extraction the flow read the top's `desc_data` hold path 5 ps
  better than sign-off; with the spares the top's sign-off hold at FF would
  have been -8.2 ps (`runs/2026-12-21-top-hold-port-path.rst`). The top now
  reads +5.2 ps in both. The top's hold buffers rose from 308 to 417 (168 on
  partition paths, 2.53% of its area, within the 500 and 4% budgets), because
  the partitions' views carry the new parasitics.
- `runs/signoff.csv` holds the new figures of the slice, the ECO walker and
  the top, written by the sign-off command's record option; the ECO top's
  rows were written by the release run.

Release 1.2 is commit 8a7596f (`runs/2026-12-21-release-1.2.rst`), release
1.1 commit af2465a (`runs/2026-12-21-release-1.1.rst`) and release 1.0
commit 5b2e373 (`runs/2026-12-21-release-1.0.rst`); `make signoff` in a
checkout of any of them builds that release.

## Targets and results

Figures are from the release run unless the source says otherwise. Timing
and power that rest on the typical-only SRAM views are estimates.

| Target (specification) | Base revision | ECO revision | Source |
|---|---|---|---|
| `clk_core` 850 MHz at SS, 0.63 V, 100 C, 35 ps setup uncertainty | setup +16.8 ps walker, +24.8 ps slice, +92.4 ps top; flat across the levels +70.4 ps | setup +16.8 ps walker, +92.4 ps top; flat +70.1 ps | whole sign-off runs, `make flat-timing`, `make eco-flat-timing` |
| hold, 8 ps uncertainty, every mode and corner | +10.9 ps walker, +7.7 ps slice, +5.2 ps top; flat +5.0 (func) and +5.4 (shift) ps | +10.9 ps walker, +5.2 ps top; flat +5.0 ps | same |
| `clk_fabric` 400 MHz, scan shift 100 MHz | met | met | same |
| port budgets, port registers within 30 ps of their mean | met | met | top sign-off `sdc`, `clocks` |
| SLVT at most 25% of cells | walker 17.7%, slice 3.5%, top 6.2% | walker 17.7% | `scripts/layout_figures.tcl` (spares left out) |
| spare cells in every level's base layout | walker 264 (1.86% of its standard-cell area), slice 288 (1.08%), top 271 (2.50%) | 39 of the walker's used by the ECO | placement stage, `scripts/layout_figures.tcl` |
| walker 1 node per cycle | 1,000 nodes per 1,000 cycles | 1,000 | walker bench |
| 128 copies in 16 cycles for 8 interfaces | 8,000 copies per 1,000 cycles, all splits | same | top bench `+test=workload` |
| node-loop slack kept for the ECO, at least 30 ps | +411.0 ps after routing | +410.3 ps | `scripts/loop_slack.tcl` |
| ECO adds or moves at most 200 cells, clock tree frozen | | metal only: 0 cells added, moved, removed or resized, base layers frozen; 37 spare gates and 2 spare flops already on clock leaves, joined to chains 3 and 0 | sign-off `frozen`, `goals` |
| die area goals: walker 26,400, slice 16,100, top 150,000 um2 | 26,157, 15,957 and 148,795 um2 | same | sign-off `goals` |
| utilization 50% walker, 54% slice at the start | 52.2% and 60.2% placed | walker 52.2% | sign-off `placement` |
| outline about two to one, channels at most 12 um | 575.86 x 258.39 um (2.23 to 1), channels 10.8 um | same | top floorplan |
| static IR drop 1% per partition, 2% at the top, 3% in all | walker 0.25%, slice 0.70%; top 2.28% VDD and 3.17% VSS in the sign-off command (open, above), 0.51% and 0.75% in the project's check, 1.22% and 1.36% with the worst partition's own | walker 0.25%; top 2.28% and 3.17% in the command | sign-off `ir`, `make ir-partitions` |
| about 118,000 placed cells (plan) | 86,178 placed: walker 12,590, slices 4 x 15,901, top 9,984 (spares included) | walker 12,590 | sign-off `placement` |
| coverage and mutants | 100% lines and branches (walker, slice), 100% of mutants at both partitions, 100% of mutants and 95% of control mutants at the top | same on the ECO walker | sign-off `coverage`, `mutants` |
| scan chains never mix clock domains | 23 chains shifted in simulation | walker chains shifted, chain 0 holds 632 and chain 3 633 | `make scan-shift`, `make eco-scan-shift` |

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
| `make spares-picture` | each level's registers and spare cells, with the ECO's spares marked on the walker, in `build/spares` |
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
- `doc/spares.rst`: the spare cells of every level, their mix, count and places
- `doc/eco.rst`: the metal-only hairpin ECO, how it is built and signed off
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of layout and sign-off runs and a record of each run
  that decided something
- `signoff/`: the sign-off configurations, the locked limits and the list of
  open items (`signoff/pending`)
- `tools/`: the team's tools, their versions and the steps they run
