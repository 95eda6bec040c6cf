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

## Release 1.5

Release 1.5 is commit f5314d2: the power recovery of release 1.4's design at
both grades, on the same outline, die areas, top pins, partition places,
spare plan, hold-repair margins, constraints and benches. Its figures are
those of one `make signoff` run from a fresh checkout of that commit with an
empty build folder and nothing else running (`runs/2026-12-22-release-1.5.rst`,
87 minutes), which built both revisions to GDS and hand-off views, ran the
sign-off command on all ten configurations, five at each grade, and ran the
project's 27 own checks, all passing, at both grades. Later commits add only
records and documents, one build dependency that changes no fresh build
(the top's placement now follows its partitions' timing views), and the
export of `FLOW_HOME` to the checks' scripts, which `make test` with a bare
environment needed (commit 1ba0b81). The
picture above is the release's top (`make run-picture`).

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

**The top is still not signed off in either revision at either grade.** Its
static IR drop item fails in the sign-off command and stands in
`signoff/pending` with a reason that starts with `tool:`: the command draws
each partition's whole current at the centre line of its supply pins, and
reads 2.17% on VDD and 3.02% on VSS at 850 MHz and 2.54% and 3.54% at
1.0 GHz against the top's 2% (release 1.4: 2.28% and 3.18%, 2.67% and
3.72%). The project's own check `scripts/ir_partitions.tcl`, with a point
every 5.4 um along each pin, reads 0.53% and 0.69% at 850 MHz and 0.62% and
0.81% at 1.0 GHz, and with the worst partition's own drop 1.24% and 1.30%,
and 1.45% and 1.53%, against the specification's 3%. Every other check of
the tops passes.

### Power before and after

Standard cells of the top with its walker and four slices, over the traffic
windows (the walker over the `sustain` run's walk, the slice and the top over
the `workload` run's traffic), from `make power-breakdown` on the sign-off
runs (`runs/reports/power-1.4/`, `runs/reports/power-1.5/`). Release 1.4 is
its layouts rebuilt and measured over the same windows; over the whole runs
it read walker 47.67 / 55.82 mW and slice 24.09 / 28.04 mW.

| Figure | 850 MHz | 1.0 GHz |
|---|---|---|
| top with its partitions, standard cells | 31.031 -> 27.444 mW (-11.6%) | 36.601 -> 32.408 mW (-11.5%) |
| aim, 10% below | 27.928 mW, met | 32.941 mW, met |
| walker cells | 4.611 -> 2.384 mW | 5.415 -> 2.798 mW |
| slice cells, each | 5.487 -> 5.425 mW | 6.488 -> 6.418 mW |
| top's own cells | 4.472 -> 3.358 mW | 5.234 -> 3.938 mW |
| registers' clock pins | 11.06 -> 8.43 mW | 13.00 -> 9.91 mW |
| clock buffers and gates | 9.16 -> 8.46 mW | 10.77 -> 9.94 mW |
| leakage, typical (all standard cells) | 0.203 -> 0.165 mW | 0.203 -> 0.165 mW |
| walker power (`power_mw`, traffic window) | 47.633 -> 45.406 mW | 55.772 -> 53.156 mW |
| slice power (`power_mw`, traffic window) | 26.439 -> 26.377 mW | 31.011 -> 30.941 mW |

No level's leakage rose (walker 1.588 -> 1.580 mW, slice 0.679 -> 0.674 mW,
top 0.026 -> 0.015 mW, as the command reports them), and no level has more
SLVT cells than in release 1.4: walker 2,676 -> 1,801 (19.4%), slice
382 -> 0, top 759 -> 36 (0.4%).

### Changes since release 1.4

- Power is judged over sustained traffic: the slice over the top bench's
  traffic window and the walker over the `sustain` run's walk, a window
  derived from the locked bench's cycle counts and checked by
  `make walk-window` (review row P1). Release 1.4 was measured again so as
  the baseline.
- The walker gates the clocks of its seldom-loading register groups through
  the `mre_clock_gate` wrapper (91 gates over 1,880 of 2,526 flops: the
  release unit's count and handle FIFOs, the lookup queue, the register-bus
  request, three index registers, the HIGH keep register and the pin slices'
  skid registers, Walker, Clock gating), and the top those of its register-bus
  fields, count words, broadcast words and the pin slices' skid registers
  (15 gates over 1,090 flops, Top level, Clock gating). The top's lane
  words stay on the free clock, since they load in nearly every traffic
  cycle. No cycle's outputs change; benches, coverage, mutants and `equiv`
  run as released.
- The flow counts output delays as the sign-off command does, so the top's
  worst paths agree with sign-off within 0.4 ps (51.0 ps before), and
  `make path-agreement-LEVEL` shows it.
- The top and the slice swap their SLVT cells back to LVT on the routed
  wires where a cell keeps more than the repair's 20 ps of setup slack.
- Each partition's clock pin in the top is delayed by buffers until the
  partition's earliest flip-flops meet the top's registers (Clocking,
  Partition clock pins): the walker's gates had lengthened its tree, and
  the top's hold buffers on partition paths had risen to 940 on development
  builds (319 in release 1.4); they are now 4.
- Flat timing reads the top's hand-off SDC, so that the port budgets are
  those that the top hands off and sign-off judges (Checks, Flat timing).
- The hairpin ECO is made again on the new base walker with the same gate
  list, metal only, its two flops on ungated clock leaves, and the trial
  mapping runs after every resizing stage at both grades (Hairpin ECO). The
  cells that the rule reads are held through every repair (review row P2).
- `make handoff` writes each mode's SDC for both grades, named by grade
  (Integration notes); `make power-breakdown` breaks a top's power down by
  class, register group, net and repaired cell.
- The slice's bank write bus, which follows every lookup's row (0.91 mW per
  slice), is unchanged: both ways of holding it still failed at layout
  (review row C3).
- Review rows C1 to C7 (classes of power) and P1 to P3 (Design review).

The node loop keeps 157.3 ps at 1.0 GHz (288.3 ps in release 1.4) and
333.3 ps at 850 MHz against 30 ps; the thinnest margins at 1.0 GHz are the
top's `scan_out[19]` output path (+2.4 ps of setup in sign-off) and its
`desc_data[13]` input path (+4.2 ps of hold at FF, 5.1 ps in release 1.4).

Release 1.4 is commit aea704d (`runs/2026-12-22-release-1.4.rst`), release
1.3 commit bc4026a (`runs/2026-12-21-release-1.3.rst`), release 1.2 commit
8a7596f (`runs/2026-12-21-release-1.2.rst`), release 1.1 commit af2465a
(`runs/2026-12-21-release-1.1.rst`) and release 1.0 commit 5b2e373
(`runs/2026-12-21-release-1.0.rst`); `make signoff` in a checkout of any of
them builds that release. Releases 1.0 to 1.3 are signed off at 850 MHz
only.

## Targets and results

Figures are from the release 1.5 run unless the source says otherwise, for
the base revision at 850 MHz / 1.0 GHz where they differ. The ECO revision's
figures equal the base's within 2.1 ps and 0.03 mW but where given. Timing
and power that rest on the typical-only SRAM views are estimates.

| Target (specification) | Base revision | ECO revision | Source |
|---|---|---|---|
| `clk_core` 850 MHz and 1.0 GHz at SS, 0.63 V, 100 C, 35 ps setup uncertainty | setup +9.2 ps walker, +28.6 ps slice at both grades; top +90.4 / +2.4 ps; flat across the levels +90.4 / +6.1 ps | walker +7.3 ps at both grades; flat as the base | whole sign-off runs, `make flat-timing`, `make eco-flat-timing` |
| hold, 8 ps uncertainty, every mode and corner | +9.2 ps walker, +9.0 ps slice, +4.2 ps top; flat +5.5 (func) and +8.7 (shift) ps | +9.2 ps walker; flat as the base | same |
| `clk_fabric` 400 MHz, scan shift 100 MHz | met | met | same |
| port budgets, port registers within 30 ps of their mean | met at both grades | met | partition and top sign-off `sdc`, `clocks` |
| SLVT at most 25% of cells | walker 19.4% (1,801 cells), slice 0%, top 0.4% (36 cells), one layout for both grades | walker 19.4% | `scripts/layout_figures.tcl` (spares left out) |
| spare cells in every level's base layout | walker 264 (33.9 um2), slice 288 (35.5 um2), top 288 (35.5 um2) | 49 of the walker's used by the ECO | placement stage, `scripts/layout_figures.tcl` |
| walker 1 node per cycle | 1,000 nodes per 1,000 cycles | 1,000 | walker bench |
| 128 copies in 16 cycles for 8 interfaces | 8,000 copies per 1,000 cycles, all splits | same | top bench `+test=workload` |
| node-loop slack kept for the ECO, at least 30 ps | +333.3 / +157.3 ps after routing | +331.8 / +156.3 ps | `scripts/loop_slack.tcl` |
| ECO adds or moves at most 200 cells, clock tree frozen | | metal only: 0 cells added, moved, removed or resized, base layers frozen; 47 spare gates and 2 spare flops already on clock leaves | sign-off `frozen`, `goals` |
| die area goals: walker 26,400, slice 16,100, top 150,000 um2 | 26,157, 15,957 and 148,795 um2 | same | sign-off `goals` |
| utilization 50% walker, 54% slice at the start | 51.4% and 59.9% placed (sign-off) | walker 51.4% | sign-off `placement` |
| outline about two to one, channels at most 12 um | 575.86 x 258.39 um (2.23 to 1), channels 10.8 um | same | top floorplan |
| static IR drop 1% per partition, 2% at the top, 3% in all | walker 0.47% / 0.55%, slice 0.71% / 0.83% (at traffic power); top 2.17% VDD and 3.02% VSS / 2.54% and 3.54% in the sign-off command (open, above), 0.53% and 0.69% / 0.62% and 0.81% in the project's check, 1.24% and 1.30% / 1.45% and 1.53% with the worst partition's own | walker 0.47% / 0.56%; top as the base in both | sign-off `ir`, `make ir-partitions` |
| power on the workload | over the traffic windows: walker 45.41 / 53.16 mW, slice 26.38 / 30.94 mW, top with its partitions 154.27 / 180.86 mW; standard cells 11.6% / 11.5% below release 1.4 (above) | walker 45.43 / 53.18 mW | sign-off `power` |
| about 118,000 placed cells (plan) | 82,605 placed: walker 9,549, slices 4 x 15,709, top 10,220 (spares included) | walker 9,549 | sign-off `placement` |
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
