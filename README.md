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
macros in all.

![Top level after routing](runs/mre_top_final.png)

## Targets and results

Figures are from the sign-off command unless the source says otherwise,
from the runs recorded in `runs/` at commit 019e861 and later.
Timing and power that rest on the typical-only SRAM views are estimates.
The partitions' layouts are those of commit c9fa1b7, rebuilt unchanged at
every later commit, and the top's is that of commit 019e861.

| Target (specification) | Measured | Source |
|---|---|---|
| `clk_core` 850 MHz at SS, 0.63 V, 100 C, 35 ps setup uncertainty | setup +19.7 ps walker, +23.2 ps slice, +68.5 ps top; flat across the levels +48.4 ps | whole sign-off runs, `make flat-timing` |
| hold, 8 ps uncertainty, every mode and corner | +8.9 ps walker, +4.8 ps slice, +9.7 ps top; flat +5.9 ps | same |
| `clk_fabric` 400 MHz, scan shift 100 MHz | met in every run above | same |
| port budgets (descriptor 45%, release 40%, lanes and ready 65%, AHB-Lite 50%) | met, port registers within 16.0 ps of their mean (limit 30) | top sign-off `sdc`, `clocks` |
| SLVT at most 25% of cells | walker 13.2%, slice 2.2%, top 4.6% | `scripts/layout_figures.tcl` on the final layouts |
| walker 1 node per cycle | 1,000 nodes per 1,000 cycles | walker bench |
| 128 copies in 16 cycles for 8 interfaces, 4 ports per slice | 8,000 copies per 1,000 cycles, all splits | top bench `+test=workload` |
| node-loop slack kept for the ECO, at least 30 ps | +380 ps after routing | `scripts/loop_slack.tcl` |
| utilization 50% walker, 54% slice at the start | 50% and 54% at the floorplan, 52.2% and 61.8% placed | floorplan, sign-off `placement` |
| outline about two to one, channels at most 12 um | die 575.86 x 258.39 um (2.23 to 1), channels 10.8 um | top floorplan |
| routing to M5 (slice), M6 (walker), M7 (top) | met | sign-off `routing` |
| static IR drop 1% per partition, 2% at the top | walker 0.33%, slice 0.70%; top 7.2% as the sign-off command models the partitions, 1.84% with their current spread over their pins (own check, see Status) | sign-off `ir` |
| about 118,000 placed cells | 106,705 placed (walker 12,809, slices 4 x 20,281, top 12,772) with `LANE_DEPTH` 20 | sign-off `placement` |
| scan chains never mix clock domains | 23 chains shifted in simulation | `make scan-shift` |


## Status

The design is not signed off yet: the walker and the slice are, and the top
passes every check but the IR drop, which the sign-off command's model of a
hardened partition cannot judge for this design.

| Level | Sign-off | Open |
|---|---|---|
| `mre_walker` | SIGNOFF PASS, both modes, every corner | none |
| `mre_slice` | SIGNOFF PASS, both modes, every corner | none |
| `mre_top` | SIGNOFF OPEN: 29 checks pass, including DRC and the levels check on both partitions' passing runs | IR drop, below |

- Top IR drop: the sign-off command gives each hardened partition one node
  joined to the centre of each of its supply pin shapes, so the walker's
  whole current enters on one line across its pins, and it reads 7.2%. The
  project's own check `scripts/ir_partitions.tcl` spreads each partition's
  current over its pins where the partition's own straps join them, and
  reads 1.84% on VDD and 1.62% on VSS against the 2% limit. The item stands
  in `signoff/pending` with a reason that starts with `tool:`.
- The RTL is frozen at commit c7497de. The hairpin ECO on the walker has not
  been started.
- The project's own post-layout checks pass on the final layouts: scan
  shift through all 23 chains, the four-state reset run on RTL and netlist,
  flat timing across the levels in both modes at both corners, the
  distributed IR check, the floorplan and scan targets, the node-loop slack
  and the SLVT share (`doc/checks.rst`).

Every open item is listed in `signoff/pending` with its figure.

## Using the repository

The test command, which continuous integration runs, is

    make test

It needs the sign-off command `signoff`, the team's synthesis, layout,
simulation and equivalence tools (listed with their versions in
`tools/README.rst`), OpenROAD, KLayout and Verilator, as installed on the
ASAP7 design machine. It runs, for every level, the sign-off tool's lock,
design, bench and mutant checks, the synthesis of every level, the walker
through placement with its equivalence proof, floorplan check and node-loop
slack, and the sign-off tool's early checks of every level, and ends with a
line `N passed, N failed`.

| Command | Result |
|---|---|
| `make synth-LEVEL`, `make place-LEVEL` | synthesis and placement of one level in `build/LEVEL` |
| `make gds` | every level to a routed database and GDS, partitions first |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |

`build/` is a link to a folder outside the checkout, made by hand, so that a
fresh checkout starts empty.

## Documents

- `doc/specification.rst`: the specification, with links to the interface,
  partition, walker, slice, top, floorplan, clocking and constraints
  documents
- `doc/interface.rst`: ports, formats, registers and tables, as verified
- `doc/integration.rst`: what the chip team must provide
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the table of layout and sign-off runs and a record of each run
  that decided something
- `signoff/`: the sign-off configurations, the locked limits and the list of
  open items (`signoff/pending`)
