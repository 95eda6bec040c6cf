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

## Release 1.7

Release 1.7 is commit 589371e. It mends a fault of release 1.6 that lets a
fabric reset corrupt a register or table entry, and lays the top of both
revisions out again; the walker, slice and ECO walker layouts are release
1.6's. Its figures are those of one `make signoff` run from a fresh checkout
of that commit with an empty build folder and nothing else running
(`runs/2026-12-23-release-1.7.rst`, 161 minutes), which built both
revisions to GDS and hand-off views, ran the sign-off command on all ten
configurations, five at each grade, and ran the project's 26 own checks,
all passing, at both grades. In that run the out-of-memory killer stopped
one OpenROAD tile of `mre_top_eco`'s routing check while the four tops ran
side by side; that configuration was run again alone on the same build
and read SIGNOFF OPEN on the IR item alone, as the other three tops. Later commits add records and documents, and correct comments in
the top's two constraint files; no constraint changed. The picture above
is the release's top (`make run-picture`).

850 MHz (`clk_core` 1.176 ns):

| Level | Base revision | ECO revision |
|---|---|---|
| `mre_walker` | SIGNOFF PASS | SIGNOFF PASS (`mre_walker_eco`), metal only |
| `mre_slice` | SIGNOFF PASS | same layout as the base |
| `mre_top` | SIGNOFF OPEN: 28 checks pass, IR drop open | SIGNOFF OPEN (`mre_top_eco`, run again alone): 29 checks pass, IR drop open |

1.0 GHz (`clk_core` 1.0 ns):

| Level | Base revision | ECO revision |
|---|---|---|
| `mre_walker` | SIGNOFF PASS (`mre_walker_1ghz`) | SIGNOFF PASS (`mre_walker_eco_1ghz`), metal only |
| `mre_slice` | SIGNOFF PASS (`mre_slice_1ghz`) | same layout as the base |
| `mre_top` | SIGNOFF OPEN (`mre_top_1ghz`): 28 checks pass, IR drop open | SIGNOFF OPEN (`mre_top_eco_1ghz`): 29 checks pass, IR drop open |

**The top is still not signed off in either revision at either grade.** Its
static IR drop item fails in the sign-off command and stands in
`signoff/pending` with a reason that starts with `tool:`: the command draws
each partition's whole current at the centre line of its supply pins, and
reads 2.49% on VDD and 2.69% on VSS at 850 MHz and 2.92% and 3.15% at
1.0 GHz against the top's 2%, as in release 1.6. The project's own check
`scripts/ir_partitions.tcl`, with a point every 5.4 um along each pin,
reads 0.50% and 0.67% at 850 MHz and 0.59% and 0.79% at 1.0 GHz, and with
the worst partition's own drop 1.21% and 1.29%, and 1.41% and 1.51%,
against the specification's 3%. Every other check of the tops passes.

### Changes since release 1.6

- A fabric reset no longer lets a waiting write take the reset value of a
  master whose registers are reset asynchronously (review row F4). The
  bridge samples `rst_fabric_n` in `bridge_live`, a flop of its held
  request, at the edge that takes the write data, and the core half
  performs no access whose sample reads the pin low; release 1.6's separate
  sample, one edge earlier, is gone. Release 1.6 made 10 of the new bench
  sweep's 40 cut writes with the master's reset value at each grade. The
  constraints bound the pin to 50 ps (was one `clk_fabric` period); the
  sign-off command lists the sample's crossing under a reason and does not
  verify it.
- The hand-off SDC is written with the constraints read on the extracted
  wires, as sign-off reads them, so its port budgets count from the
  register that sign-off takes; on the estimated wires it had taken another,
  and flat timing failed a path (-6.3 ps) that sign-off passed.
- The top's repair round on the extracted wires aims at 15 ps of setup
  (was 0); the top's 1.0 GHz setup is +5.7 ps, from +0.3 ps without it.
- Tests: the top bench's `fabric_reset` run has a sweep with the master
  reset at the fall itself, failing on release 1.6's RTL (Kasungu-MRE
  specification, Verification).

### Before and after

Sign-off figures of release 1.6 against this release (the record has more).
The walker, slice and ECO walker layouts are release 1.6's, so their
figures are unchanged. The top's setup is its worst clocked path; the reset
pin's new bound is the command's worst setup end at 850 MHz (+8.0 ps).

| Figure | 850 MHz | 1.0 GHz |
|---|---|---|
| top setup / hold (ps) | +96.7 / +5.6 -> +93.7 / +5.3 | +18.8 / +5.6 -> +5.7 / +5.3 |
| flat timing, func setup / hold (ps) | +94.3 / +5.5 -> +94.0 / +5.4 | +21.3 / +5.5 -> +6.0 / +5.4 |
| top with its partitions, power | 154.362 -> 154.153 mW | 180.958 -> 180.713 mW |
| top placed cells, cell area | 10,516 -> 10,246, 1,415.8 -> 1,396.8 um2 | same |
| top hold buffers (on partition paths) | 381 (14) -> 303 (7) | same |
| top SLVT cells | 23 -> 51 | same |

No ECO script or metal-change patch became unneeded: the hairpin ECO is
release 1.6's, on the same walker layout.

Release 1.6 is commit a0d2e2f (`runs/2026-12-23-release-1.6.rst`), release
1.5 commit f5314d2 (`runs/2026-12-22-release-1.5.rst`), release
1.4 commit aea704d (`runs/2026-12-22-release-1.4.rst`), release 1.3 commit
bc4026a (`runs/2026-12-21-release-1.3.rst`), release 1.2 commit 8a7596f
(`runs/2026-12-21-release-1.2.rst`), release 1.1 commit af2465a
(`runs/2026-12-21-release-1.1.rst`) and release 1.0 commit 5b2e373
(`runs/2026-12-21-release-1.0.rst`); `make signoff` in a checkout of any of
them builds that release. Releases 1.0 to 1.3 are signed off at 850 MHz
only.

## Targets and results

Figures are from the release 1.7 run unless the source says otherwise, for
the base revision at 850 MHz / 1.0 GHz where they differ. The ECO revision's
figures equal the base's within 0.6 ps and 0.03 mW but where given. Timing
and power that rest on the typical-only SRAM views are estimates.

| Target (specification) | Base revision | ECO revision | Source |
|---|---|---|---|
| `clk_core` 850 MHz and 1.0 GHz at SS, 0.63 V, 100 C, 35 ps setup uncertainty | setup +11.2 ps walker, +28.6 ps slice at both grades; top +93.7 / +5.7 ps (worst clocked path; the reset pin's 50 ps bound reads +8.0 ps); flat across the levels +94.0 / +6.0 ps | walker +10.6 ps at both grades; flat as the base | whole sign-off runs, `make flat-timing`, `make eco-flat-timing` |
| hold, 8 ps uncertainty, every mode and corner | +10.1 ps walker, +9.0 ps slice, +5.3 ps top; flat +5.4 (func) and +7.2 (shift) ps | +10.1 ps walker; flat as the base | same |
| `clk_fabric` 400 MHz, scan shift 100 MHz | met | met | same |
| port budgets, port registers within 30 ps of their mean | met at both grades | met | partition and top sign-off `sdc`, `clocks` |
| SLVT at most 25% of cells | walker 19.4% (1,806 cells), slice 0%, top 0.5% (51 cells), one layout for both grades | walker 19.4% | `scripts/layout_figures.tcl` (spares left out) |
| spare cells in every level's base layout | walker 282 (36.2 um2), slice 288 (35.5 um2), top 288 (35.5 um2) | 49 of the walker's used by the ECO | placement stage, `scripts/layout_figures.tcl` |
| walker 1 node per cycle | 1,000 nodes per 1,000 cycles | 1,000 | walker bench |
| 128 copies in 16 cycles for 8 interfaces | 8,000 copies per 1,000 cycles, all splits | same | top bench `+test=workload` |
| node-loop slack kept for the ECO, at least 30 ps | +332.2 / +156.2 ps after routing | +332.1 / +156.1 ps | `scripts/loop_slack.tcl` |
| ECO adds or moves at most 200 cells, clock tree frozen | | metal only: 0 cells added, moved, removed or resized, base layers frozen; 47 spare gates and 2 spare flops already on clock leaves | sign-off `frozen`, `goals` |
| die area goals: walker 26,400, slice 16,100, top 150,000 um2 | 25,620, 15,957 and 148,795 um2 | same | sign-off `goals` |
| utilization 50% walker, 54% slice at the start | 49.97% and 53.94% at the start, within the half point of Floorplan; 52.5% and 59.9% placed (sign-off) | walker as the base | `scripts/check_floorplan.tcl`, sign-off `placement` |
| outline about two to one, channels at most 12 um | 575.86 x 258.39 um (2.23 to 1), channels 10.8 um | same | top floorplan |
| static IR drop 1% per partition, 2% at the top, 3% in all | walker 0.37% / 0.44%, slice 0.71% / 0.83% (at traffic power); top 2.49% VDD and 2.69% VSS / 2.92% and 3.15% in the sign-off command (open, above), 0.50% and 0.67% / 0.59% and 0.79% in the project's check, 1.21% and 1.29% / 1.41% and 1.51% with the worst partition's own | walker as the base; top as the base in both | sign-off `ir`, `make ir-partitions` |
| power on the workload | over the traffic windows: walker 45.42 / 53.17 mW, slice 26.38 / 30.94 mW, top with its partitions 154.15 / 180.71 mW | walker 45.44 / 53.19 mW | sign-off `power` |
| about 118,000 placed cells (plan) | 82,682 placed: walker 9,600, slices 4 x 15,709, top 10,246 (spares included) | walker 9,600 | sign-off `placement` |
| coverage and mutants | 100% lines and branches (walker, slice), 99.7% of lines and branches at the top; 100% of mutants at both partitions, 100% of mutants and 95% of control mutants at the top | same on the ECO walker | sign-off `coverage`, `mutants` |
| scan chains never mix clock domains | 23 chains shifted in simulation | walker chains shifted | `make scan-shift`, `make eco-scan-shift` |

The top's one surviving mutant (104, the bridge's busy synchronizer stuck at
0) needs a reset shorter than the interface allows, so no legal test can
kill it. The top's two lines that no run reaches are the slave's exit from
`PENDING` when it sees a core reset.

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
