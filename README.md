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

## Release 1.1

Release 1.1 is commit af2465a. Its figures are those of one `make signoff`
run from a fresh checkout of that commit with an empty build folder
(`runs/2026-12-21-release-1.1.rst`), which built both revisions to GDS and
hand-off views and ran the sign-off command and the project's own checks on
every level. Later commits add only records and documents.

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
VDD and 3.17% on VSS against the top's 2%. The project's own check
`scripts/ir_partitions.tcl`, given the same centre points, reads 2.51% and
3.49%; with a point every 5.4 um along each pin, where the partitions' own
straps feed their pins, it reads 0.55% on VDD and 0.77% on VSS, and with the
worst partition's own drop added 1.25% and 1.38% against the specification's
3% (`runs/2026-12-21-top-grid-walker.rst`). Every other check of the top
passes.

### Changes since release 1.0

- The top's power grid has M8 over the walker. The grid tool had cut the M8
  straps out there, so the walker's current reached the bumps only along the
  M9 straps above its pins. `flow/mre_top/grid.tcl` draws each strap again
  across the walker, narrowed to keep 1.0 um from the via stacks' M8 pads,
  and joins it to every M9 strap of its rail (`doc/floorplan.rst`, Grid over
  the walker; review row R15). The sign-off command's drop fell from 7.16% and
  6.55% to 2.28% and 3.17%, the project's from 1.84% and 1.62% to 0.55% and
  0.77%. The partitions are unchanged, and the top's timing and DRC stay
  closed.
- The two `tool:` rows in `signoff/pending` give the figures on the
  completed grid, and what part of the difference comes from the command's
  model of a partition's current.
- `scripts/ir_partitions.tcl` also judges the top's drop with the worst
  partition's own drop against 3%.
- `make signoff` runs the floorplan check and the layout figures on the ECO
  walker too.
- `make grid-picture` draws the grid over the walker's corner
  (`runs/mre_top_grid_walker_corner.png`).

Release 1.0 is commit 5b2e373, recorded in
`runs/2026-12-21-release-1.0.rst`; `make signoff` in a checkout of that
commit builds it.

## Targets and results

Figures are from the release run unless the source says otherwise. Timing
and power that rest on the typical-only SRAM views are estimates.

| Target (specification) | Base revision | ECO revision | Source |
|---|---|---|---|
| `clk_core` 850 MHz at SS, 0.63 V, 100 C, 35 ps setup uncertainty | setup +20.1 ps walker, +21.8 ps slice, +70.8 ps top; flat across the levels +56.2 ps | setup +20.4 ps walker, +70.8 ps top; flat +57.2 ps | whole sign-off runs, `make flat-timing`, `make eco-flat-timing` |
| hold, 8 ps uncertainty, every mode and corner | +8.9 ps walker, +8.4 ps slice, +8.4 ps top; flat +8.6 ps | +8.9 ps walker, +8.4 ps top; flat +8.6 ps | same |
| `clk_fabric` 400 MHz, scan shift 100 MHz | met | met | same |
| port budgets, port registers within 30 ps of their mean | met | met | top sign-off `sdc`, `clocks` |
| SLVT at most 25% of cells | walker 18.7%, slice 2.3%, top 4.6% | walker 18.6% | `scripts/layout_figures.tcl` |
| walker 1 node per cycle | 1,000 nodes per 1,000 cycles | 1,000 | walker bench |
| 128 copies in 16 cycles for 8 interfaces | 8,000 copies per 1,000 cycles, all splits | same | top bench `+test=workload` |
| node-loop slack kept for the ECO, at least 30 ps | +395.4 ps after routing | +390.5 ps | `scripts/loop_slack.tcl` |
| ECO adds or moves at most 200 cells, clock tree frozen | | 124 added (2 flops on existing leaves and chain 3), 0 moved, 9 removed, 0 resized | sign-off `frozen`, `goals` |
| die area goals: walker 26,400, slice 16,100, top 150,000 um2 | 26,157, 15,957 and 148,795 um2 | same | sign-off `goals` |
| utilization 50% walker, 54% slice at the start | 52.1% and 59.8% placed | walker 52.2% | sign-off `placement` |
| outline about two to one, channels at most 12 um | 575.86 x 258.39 um (2.23 to 1), channels 10.8 um | same | top floorplan |
| static IR drop 1% per partition, 2% at the top, 3% in all | walker 0.33%, slice 0.70%; top 2.28% VDD and 3.17% VSS in the sign-off command (open, above), 0.55% and 0.77% in the project's check, 1.25% and 1.38% with the slice's own | walker 0.33%; top 2.28% and 3.17% in the command, 0.55% and 0.77% in the project's check | sign-off `ir`, `make ir-partitions` |
| about 118,000 placed cells (plan) | 85,540 placed: walker 12,402, slices 4 x 15,285, top 11,998 | walker 12,517 | sign-off `placement` |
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
