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

RESULTS_TABLE

## Status

STATUS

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
