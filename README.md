# Kasungu-MRE

Kasungu-MRE is the multicast replication engine of one packet pipe of a
51.2 Tb/s routing switch. It takes a 64-bit descriptor that names a multicast
group, walks the group's linked list of L3 interfaces at one node a cycle,
and sends one 96-bit copy for every port that each interface reaches, on
eight copy lanes with 64 per-port ready bits. The buffer manager gets one
36-bit release with the copy count of each packet. Software fills the group
head, node and interface tables over a 32-bit AHB-Lite slave.

The engine is built in three levels for ASAP7, signed off at 850 MHz and in
a 1.0 GHz speed grade of the same layouts: the walker partition
(`mre_walker`, 12 SRAM macros), the port slice partition (`mre_slice`, 5
macros, placed four times) and the top (`mre_top`), 32 macros in all. Every
level's base layout carries spare cells (`doc/spares.rst`). It is delivered
in two revisions: the base revision, and the ECO revision, whose walker adds
the hairpin rule by a metal-only ECO on the base walker's spare cells
(`doc/eco.rst`).

![Top level after routing](runs/mre_top_final.png)

## Work toward release 1.5 (open)

The power recovery of release 1.5 is not finished and not signed off; the
released design is release 1.4 below, and every figure in this README is
release 1.4's unless it names another run. Commits after 62ea50e judge the
partitions' power over their traffic windows, gate the clocks of the
walker's and the top's seldom-loading registers, align the flow's reading
of output delays with sign-off's, and swap the top's SLVT cells back to LVT
on the routed wires. A development sign-off run on commit 2b3aef3 passed
the walker, the slice and the ECO walker at both grades and measured the
standard cells of the top with its partitions 10.4% (850 MHz) and 10.3%
(1.0 GHz) below the re-measured release 1.4 baseline, but the four tops
failed: setup at 1.0 GHz (-3.2 ps), the top's hold buffers over their
budgets, and the top's leakage and SLVT count above release 1.4's. The
later commits are judged by flow builds only, and the top's hold buffers
remain over budget. `runs/2026-12-22-power-recovery-progress.rst` gives the
baseline, the power breakdown (`runs/reports/power-1.4/`), the figures and
what is open.

## Release 1.4

Release 1.4 is commit aea704d. Its figures are those of one `make signoff`
run from a fresh checkout of that commit with an empty build folder
(`runs/2026-12-22-release-1.4.rst`, 91 minutes), which built both revisions
to GDS and hand-off views, ran the sign-off command on all ten
configurations, five at each grade, and ran the project's 24 own checks,
all passing, at both grades. Later commits add only records and documents,
and the picture above is the release's top (`make run-picture`). A grade is
a bin of the same silicon (Kasungu-MRE specification, Speed grades): every
level has one layout, judged at both periods.

850 MHz (`clk_core` 1.176 ns):

| Level | Base revision | ECO revision |
|---|---|---|
| `mre_walker` | SIGNOFF PASS | SIGNOFF PASS (`mre_walker_eco`), metal only |
| `mre_slice` | SIGNOFF PASS | same layout as the base |
| `mre_top` | SIGNOFF OPEN: 28 checks pass, IR drop open | SIGNOFF OPEN (`mre_top_eco`): 29 checks pass, IR drop open |

1.0 GHz (`clk_core` 1.0 ns):

| Level | Base revision | ECO revision |
|---|---|---|
| `mre_walker` | SIGNOFF PASS (`mre_walker_1ghz`) | SIGNOFF PASS (`mre_walker_eco_1ghz`), metal only |
| `mre_slice` | SIGNOFF PASS (`mre_slice_1ghz`) | same layout as the base |
| `mre_top` | SIGNOFF OPEN (`mre_top_1ghz`): 28 checks pass, IR drop open | SIGNOFF OPEN (`mre_top_eco_1ghz`): 29 checks pass, IR drop open |

**The top is not signed off in either revision at either grade.** Its static
IR drop item fails in the sign-off command and stands in `signoff/pending`
with a reason that starts with `tool:`. The command draws each hardened
partition's whole current at one node tied to the centre of each of its
supply pin shapes, so the walker's current enters on one line down its
middle, and it reads 2.28% on VDD and 3.18% on VSS at 850 MHz, and 2.67% and
3.72% at 1.0 GHz, against the top's 2%. The project's own check
`scripts/ir_partitions.tcl`, with a point every 5.4 um along each pin, where
the partitions' own straps feed their pins, reads 0.54% and 0.82% at
850 MHz and 0.63% and 0.96% at 1.0 GHz, and with the worst partition's own
drop added 1.24% and 1.43%, and 1.46% and 1.67%, against the specification's
3%. Every other check of the tops passes; each top names the partition runs
of its own grade and revision, and its levels check shows which it took.

The thinnest margins at 1.0 GHz are the top's functional-mode paths from its
`scan_in` pins into slice 3's first scan flops: +1.0 ps in the
`mre_top_1ghz` sign-off and +3.5 ps in flat timing. The flow's own final
report read that top at -3.9 ps on another path, which sign-off reads at
+39.0 ps (`runs/2026-12-22-release-1.4.rst`).

### Changes since release 1.3

- The 1.0 GHz grade (Kasungu-MRE specification, Speed grades): each mode's
  constraints are written once and take the period from
  `constraints/grades.tcl`; a partition keeps the 294 ps (ports) and 588 ps
  (reset) inside that it had at 850 MHz, so the top gets the rest of the
  shorter period (Timing constraints, Partition ports). Five `_1ghz`
  configurations judge the same build files with the grade's locked limits
  and design files, and every top names its partitions' runs of its grade
  and revision by report.
- Every level is synthesized, placed and repaired at the 1.0 ns period
  (`make GRADE=1ghz`, the default); release 1.3's walker missed 1.0 GHz by
  105.6 ps on the release count path and the slice by 40.7 ps on the lookup
  parity check, both on netlists mapped for 1.176 ns
  (`runs/2026-12-21-1ghz-baseline.rst`). One layout serves both grades, so
  it is built for the shorter period; the walker's SLVT share rose from 17.7%
  to 22.6%, within 25%. The RTL is unchanged: two restructures were timed
  and left out, one for 68 more flops and a mutant that the locked bench
  can't reach, one for 531 more cells and a worse slice WNS
  (`runs/2026-12-21-1ghz-closure.rst`).
- The walker's and the slice's cores are held at their released sizes, so
  every die area, partition place and top pin is as released: synthesis at
  1.0 ns had narrowed the walker's die by 0.216 um.
- The slice's scan pins moved to 2 to 20 um along its north edge and each
  chain is cut open where its ends lie nearest its scan pins: the top's scan
  inputs into the eastern slices had missed 1.0 GHz by up to 67.2 ps.
- Every port keeps a buffer through timing repair, and the route and final
  stages fail on a port that meets logic: repair at 1.0 GHz had hung a gate
  on the walker's `count_valid[3]` and taken the buffers off two top inputs,
  which the sign-off command's `electrical` check fails. The route stage
  repairs slew and capacitance on the extracted wires and the final stage
  fails on any miss: two turned scan hops of the slice had reached 400 ps of
  slew against 320.
- A sparse square gets its own spare group when one of its registers is out
  of reach of every group (walker `spare_r10`): two walker registers had lain
  45.1 um from the nearest group, over the 40 um reach.
- Synthesis names made-up nets by what they compute; the walker's flow keeps
  the three decode nets that the hairpin gate list joins from repair, and
  the rule takes the bank selects and `node_valid` from their registers
  through spare inverters, because rebuilding the base had renamed or
  inverted nets that the gate list named. The hairpin ECO is made again in
  metal only on the new base: 47 gates and 2 flops on spares, 114 nets.
- The ECO stage says that antennas are not judged, since the kit has no
  antenna rules, where it had counted a check that could never fail among
  those that passed.
- Own checks that time the design (flat timing, node loop, ir-partitions)
  run at both grades, with their results apart, and `ir-partitions` names
  the top's and the partitions' runs of its grade, since it had taken the
  850 MHz partitions' power by default.
- `runs/signoff.csv` holds the rows that the release run wrote for all ten
  configurations.

Release 1.3 is commit bc4026a (`runs/2026-12-21-release-1.3.rst`), release
1.2 commit 8a7596f (`runs/2026-12-21-release-1.2.rst`), release 1.1 commit
af2465a (`runs/2026-12-21-release-1.1.rst`) and release 1.0 commit 5b2e373
(`runs/2026-12-21-release-1.0.rst`); `make signoff` in a checkout of any of
them builds that release. Releases 1.0 to 1.3 are signed off at 850 MHz
only.

## Targets and results

Figures are from the release 1.4 run unless the source says otherwise, for
the base revision at 850 MHz / 1.0 GHz where they differ. The ECO revision's
figures equal the base's within 0.6 ps and 0.02 mW but where given. Timing
and power that rest on the typical-only SRAM views are estimates.

| Target (specification) | Base revision | ECO revision | Source |
|---|---|---|---|
| `clk_core` 850 MHz and 1.0 GHz at SS, 0.63 V, 100 C, 35 ps setup uncertainty | setup +23.7 ps walker, +41.1 ps slice at both grades; top +89.0 / +1.0 ps; flat across the levels +91.5 / +3.5 ps | walker +23.7 ps at both grades; flat +94.3 / +6.3 ps | whole sign-off runs, `make flat-timing`, `make eco-flat-timing` |
| hold, 8 ps uncertainty, every mode and corner | +7.8 ps walker, +10.0 ps slice, +5.1 ps top; flat +1.9 (func) and +1.5 (shift) ps | +8.0 ps walker; flat +1.9 / +2.1 ps (func) | same |
| `clk_fabric` 400 MHz, scan shift 100 MHz | met | met | same |
| port budgets, port registers within 30 ps of their mean | met at both grades | met | partition and top sign-off `sdc`, `clocks` |
| SLVT at most 25% of cells | walker 22.6%, slice 2.5%, top 7.6% (one layout for both grades) | walker 22.6% | `scripts/layout_figures.tcl` (spares left out) |
| spare cells in every level's base layout | walker 282 (36.2 um2), slice 288 (35.5 um2), top 271 (33.6 um2) | 49 of the walker's used by the ECO | placement stage, `scripts/layout_figures.tcl` |
| walker 1 node per cycle | 1,000 nodes per 1,000 cycles | 1,000 | walker bench |
| 128 copies in 16 cycles for 8 interfaces | 8,000 copies per 1,000 cycles, all splits | same | top bench `+test=workload` |
| node-loop slack kept for the ECO, at least 30 ps | +464.3 / +288.3 ps after routing | +463.4 / +287.4 ps | `scripts/loop_slack.tcl` |
| ECO adds or moves at most 200 cells, clock tree frozen | | metal only: 0 cells added, moved, removed or resized, base layers frozen; 47 spare gates and 2 spare flops already on clock leaves | sign-off `frozen`, `goals` |
| die area goals: walker 26,400, slice 16,100, top 150,000 um2 | 26,157, 15,957 and 148,795 um2 | same | sign-off `goals` |
| utilization 50% walker, 54% slice at the start | 52.2% and 59.9% placed (sign-off) | walker 52.2% | sign-off `placement` |
| outline about two to one, channels at most 12 um | 575.86 x 258.39 um (2.23 to 1), channels 10.8 um | same | top floorplan |
| static IR drop 1% per partition, 2% at the top, 3% in all | walker 0.49% / 0.58%, slice 0.70% / 0.82%; top 2.28% VDD and 3.18% VSS / 2.67% and 3.72% in the sign-off command (open, above), 0.54% and 0.82% / 0.63% and 0.96% in the project's check, 1.24% and 1.43% / 1.46% and 1.67% with the worst partition's own | walker 0.49% / 0.58%; top as the base in both | sign-off `ir`, `make ir-partitions` |
| power on the workload | walker 47.67 / 55.82 mW, slice 24.09 / 28.04 mW, top with its partitions 148.52 / 173.23 mW | walker 47.68 / 55.83 mW | sign-off `power` |
| about 118,000 placed cells (plan) | 85,544 placed: walker 12,417, slices 4 x 15,728, top 10,215 (spares included) | walker 12,417 | sign-off `placement` |
| coverage and mutants | 100% lines and branches (walker, slice), 100% of mutants at both partitions, 100% of mutants and 95% of control mutants at the top | same on the ECO walker | sign-off `coverage`, `mutants` |
| scan chains never mix clock domains | 23 chains shifted in simulation | walker chains shifted | `make scan-shift`, `make eco-scan-shift` |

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
