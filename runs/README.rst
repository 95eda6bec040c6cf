Runs
====

Each row is one run of the flow or of the sign-off command on one level.
Setup WNS and TNS are at the slow corner (SS, 0.63 V, 100 C, 5% derates and
10% on the SRAM views), hold at the fast corner, both from the flow's own
reports unless the row says sign-off. Overflow is global-route overflow in
edges short of tracks, DRC the router's violation count after routing. Area
is standard-cell area, with utilization of the core including macros. The
SRAM views are typical only, so every timing and power figure that rests on
them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2, util.)
   * - `trial placement <2026-12-20-trial-placement.rst>`__
     - 881e971 and the RTL then in review
     - mre_walker
     - placement
     - -19.5 / -19.5
     - not timed
     - not routed
     - not routed
     - 1,213 of logic, 52%
   * - trial placement
     - same
     - mre_slice
     - placement
     - +113.4 / 0
     - not timed
     - not routed
     - not routed
     - 2,043 of logic, 58%
   * - trial placement
     - same
     - mre_top
     - placement
     - +47.4 / 0
     - not timed
     - not routed
     - not routed
     - 781 of its own
   * - `first routed pass <2026-12-20-first-routed-pass.rst>`__
     - c9fa1b7
     - mre_walker
     - GDS
     - +22.1 / 0
     - +9.1
     - 0
     - 0
     - 1,842, 52%
   * - first routed pass
     - c9fa1b7
     - mre_slice
     - GDS
     - +19.4 / 0
     - +5.8
     - 0
     - 0
     - 3,574, 62%
   * - first routed pass
     - c9fa1b7
     - mre_top
     - GDS
     - +79.8 / 0
     - +9.9
     - 0
     - 0
     - 1,588 of its own, 62%
   * - `walker sign-off <2026-12-20-walker-signoff.rst>`__
     - c9fa1b7
     - mre_walker
     - whole sign-off
     - +19.7 / 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - 0
     - 52.2% (sign-off)
   * - slice sign-off
     - 5c46854 (layout of c9fa1b7, netlist unchanged)
     - mre_slice
     - whole sign-off, PASS
     - +23.2 / 0 (sign-off)
     - +4.8 (sign-off)
     - 0
     - 0
     - 61.8% (sign-off)
   * - `top sign-off, first run <2026-12-20-top-signoff-first.rst>`__
     - c9fa1b7
     - mre_top
     - whole sign-off, FAIL
     - +86.8 / 0 (sign-off)
     - +4.1 (sign-off)
     - 0
     - 0, deck: 4 classes beyond stock
     - 61.5% (sign-off)
   * - `top grid <2026-12-20-top-grid.rst>`__
     - 019e861
     - mre_top
     - whole sign-off, OPEN on IR only
     - +68.5 / 0 (sign-off)
     - +9.7 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,559, 61.7% (sign-off)
   * - `leaf-order stitching <2026-12-20-scan-leaf-order.rst>`__
     - af63b29
     - mre_walker
     - whole sign-off, PASS
     - +20.1 / 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - 0
     - 1,834, 12,402 placed (sign-off)
   * - leaf-order stitching
     - af63b29
     - mre_slice
     - whole sign-off, PASS
     - +21.8 / 0 (sign-off)
     - +8.4 (sign-off)
     - 0
     - 0
     - 3,268, 15,285 placed (sign-off)
   * - leaf-order stitching, port buffers held
     - 1fae6e0
     - mre_top
     - whole sign-off, FAIL on levels (it read the partitions' partial runs) and open on IR
     - +70.4 / 0 (sign-off)
     - +8.5 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,495, 11,976 placed (sign-off)
   * - `hairpin ECO <../doc/eco.rst>`__
     - ECO scripts of 5b2e373, before the commit
     - mre_walker_eco
     - whole sign-off, FAIL on record alone (no row yet)
     - +20.4 / 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - 0
     - 1,844, 12,517 placed, 124 added (sign-off)
   * - `release 1.0 <2026-12-21-release-1.0.rst>`__
     - 5b2e373
     - mre_walker
     - whole sign-off, PASS
     - +20.1 / 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,834, 12,402 placed (sign-off)
   * - release 1.0
     - 5b2e373
     - mre_slice
     - whole sign-off, PASS
     - +21.8 / 0 (sign-off)
     - +8.4 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 3,268, 15,285 placed (sign-off)
   * - release 1.0
     - 5b2e373
     - mre_top
     - whole sign-off, OPEN on IR only
     - +70.4 / 0 (sign-off)
     - +8.5 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,495, 11,976 placed (sign-off)
   * - release 1.0
     - 5b2e373
     - mre_walker_eco
     - whole sign-off, PASS (figures recorded)
     - +20.4 / 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,844, 12,517 placed, 124 added (sign-off)
   * - release 1.0
     - 5b2e373
     - mre_top_eco
     - whole sign-off, OPEN on IR only (figures recorded)
     - +70.4 / 0 (sign-off)
     - +8.5 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,495, 11,976 placed (sign-off)
   * - `top grid over the walker <2026-12-21-top-grid-walker.rst>`__
     - 5e19da4
     - mre_top
     - grid stage: clearance check and supply trace pass; IR on the placed
       top 0.51% VDD, 0.66% VSS (1.84%, 1.62% before)
     - +15.0 / 0 (placement, as before)
     - not timed
     - not routed
     - not routed
     - as release 1.0
   * - top grid over the walker
     - 5e19da4
     - mre_top
     - whole sign-off, OPEN on IR only (2.28% VDD, 3.17% VSS in the command;
       0.55%, 0.77% in ``make ir-partitions``)
     - +70.8 / 0 (sign-off)
     - +8.4 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,497, 11,998 placed (sign-off)
   * - top grid over the walker
     - 5e19da4
     - mre_walker_eco
     - whole sign-off, PASS (the release 1.0 layout, run again for the ECO
       top's levels check)
     - +20.4 / 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,844, 12,517 placed, 124 added (sign-off)
   * - top grid over the walker
     - 5e19da4
     - mre_top_eco
     - whole sign-off stopped in drc; every other check passed but ir (2.28%,
       3.17%, open)
     - slack check passed; the figures were not kept
     - slack check passed
     - 0
     - drc not finished
     - as the base top
   * - `release 1.1 <2026-12-21-release-1.1.rst>`__
     - af2465a
     - mre_walker
     - whole sign-off, PASS
     - +20.1 / 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,834, 12,402 placed (sign-off)
   * - release 1.1
     - af2465a
     - mre_slice
     - whole sign-off, PASS
     - +21.8 / 0 (sign-off)
     - +8.4 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 3,268, 15,285 placed (sign-off)
   * - release 1.1
     - af2465a
     - mre_top
     - whole sign-off, OPEN on IR only (2.28% VDD, 3.17% VSS in the command;
       0.55%, 0.77% in ``make ir-partitions``)
     - +70.8 / 0 (sign-off)
     - +8.4 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,497, 11,998 placed (sign-off)
   * - release 1.1
     - af2465a
     - mre_walker_eco
     - whole sign-off, PASS
     - +20.4 / 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,844, 12,517 placed, 124 added (sign-off)
   * - release 1.1
     - af2465a
     - mre_top_eco
     - whole sign-off, OPEN on IR only (2.28%, 3.17%)
     - +70.8 / 0 (sign-off)
     - +8.4 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,497, 11,998 placed (sign-off)
   * - `top hold recovery <2026-12-21-top-hold-recovery.rst>`__
     - d55f7da, ``TOP_CLOCK_BRANCHES=data``
     - mre_top
     - GDS; branch of the clock for each partition, judged and rejected:
       871 hold buffers, 448 on partition paths, 4.59% of the area; port
       registers 30.6 ps about their mean at the fast corner
     - +60.7 / 0
     - +5.2
     - 0
     - 0
     - 1,445, 10,459 placed
   * - top hold recovery
     - d55f7da, ``TOP_CLOCK_BRANCHES=early``
     - mre_top
     - GDS; branches with registers after a partition 20 ps early, rejected:
       844 hold buffers, 188 on partition paths, 4.22%; port registers
       36.2 ps about their mean
     - +58.3 / 0
     - +5.2
     - 0
     - 0
     - 1,461, 10,456 placed
   * - top hold recovery
     - d55f7da
     - mre_top
     - GDS; released tree, repair padding only ends under the margin, kept:
       308 hold buffers, 104 on partition paths, 1.84%
     - +72.8 / 0
     - +5.2
     - 0
     - 0
     - 1,334, 9,685 placed
   * - top hold recovery
     - d55f7da
     - mre_top
     - whole sign-off of the kept layout without the partitions' runs
       beside it: every check passed but ``levels`` (no partition run) and
       ``record`` (cell area and power, before the record was renewed); the
       command's ir read 0.34% there, with the partitions at 0 W, and 2.28%
       and 3.17% with their runs (``--only power,ir``)
     - +91.4 / 0 (sign-off)
     - +2.7 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,334, 9,685 placed (sign-off)
   * - `release 1.2 <2026-12-21-release-1.2.rst>`__
     - 8a7596f
     - mre_walker
     - whole sign-off, PASS (layout identical to release 1.1)
     - +20.1 / 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,834, 12,402 placed (sign-off)
   * - release 1.2
     - 8a7596f
     - mre_slice
     - whole sign-off, PASS (layout identical to release 1.1)
     - +21.8 / 0 (sign-off)
     - +8.4 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 3,268, 15,285 placed (sign-off)
   * - release 1.2
     - 8a7596f
     - mre_top
     - whole sign-off, OPEN on IR only (2.28% VDD, 3.17% VSS in the command;
       0.55%, 0.77% in ``make ir-partitions``); 308 hold buffers, 104 on
       partition paths
     - +91.4 / 0 (sign-off)
     - +2.7 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,334, 9,685 placed (sign-off)
   * - release 1.2
     - 8a7596f
     - mre_walker_eco
     - whole sign-off, PASS (layout identical to release 1.1)
     - +20.4 / 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,844, 12,517 placed, 124 added (sign-off)
   * - release 1.2
     - 8a7596f
     - mre_top_eco
     - whole sign-off, OPEN on IR only (2.28%, 3.17%)
     - +91.4 / 0 (sign-off)
     - +2.7 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,334, 9,685 placed (sign-off)
   * - release 1.2, again
     - 2de9f53
     - all five configurations
     - whole ``make signoff`` on a new machine with the sign-off command at
       1.6d: same layouts (MD5), verdicts and figures as the row above; IR
       tried again, 2.28% and 3.17%
     - as above
     - as above
     - 0
     - 0, deck: none beyond stock
     - as above
   * - `spares, first sign-off <2026-12-21-spares-metal-eco.rst>`__
     - 4fc6234
     - mre_walker
     - whole sign-off, PASS, with 264 spare cells
     - +16.8 / 0 (sign-off)
     - +10.9 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,854, 12,590 placed (sign-off)
   * - spares, first sign-off
     - 4fc6234
     - mre_slice
     - whole sign-off, FAIL on ``record`` only (wire length +2.06%); PASS
       again with the record option
     - +24.8 / 0 (sign-off)
     - +7.7 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 3,329, 15,901 placed (sign-off)
   * - metal-only ECO, first
     - 6d65cc2 and the gate list then
     - mre_walker_eco
     - whole sign-off, FAIL on ``electrical`` (slew 0.43 ns on the banks'
       ``write_data[3]`` net); gate list changed, then PASS
     - +16.8 / 0 (sign-off)
     - +10.9 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,854, 0 cells added or moved, 39 spares used (sign-off)
   * - `top with spares <2026-12-21-top-hold-port-path.rst>`__
     - 786a864 without the extraction change
     - mre_top
     - sign-off slack item FAIL: hold -8.2 ps (FF) on ``desc_data`` inputs;
       flat timing -6.0 ps
     - not recorded
     - -8.2 (sign-off)
     - 0
     - not run
     - not recorded
   * - top with spares, extraction as sign-off
     - 5a24d9c
     - mre_top
     - sign-off without ``drc``, ``ir`` and the function checks, all run
       items PASS, with the record option; 417 hold buffers, 168 on
       partition paths
     - +92.4 / 0 (sign-off)
     - +5.2 (sign-off)
     - 0
     - not run
     - 1,378, 9,984 placed (sign-off)
   * - `release 1.3 <2026-12-21-release-1.3.rst>`__
     - bc4026a
     - mre_walker
     - whole sign-off, PASS, with 264 spare cells
     - +16.8 / 0 (sign-off)
     - +10.9 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,854, 12,590 placed, 264 spares (sign-off)
   * - release 1.3
     - bc4026a
     - mre_slice
     - whole sign-off, PASS, with 288 spare cells
     - +24.8 / 0 (sign-off)
     - +7.7 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 3,329, 15,901 placed, 288 spares (sign-off)
   * - release 1.3
     - bc4026a
     - mre_top
     - whole sign-off, OPEN on IR only (2.28% VDD, 3.17% VSS in the command;
       0.51%, 0.75% in ``make ir-partitions``); 417 hold buffers, 168 on
       partition paths
     - +92.4 / 0 (sign-off)
     - +5.2 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,378, 9,984 placed, 271 spares (sign-off)
   * - release 1.3
     - bc4026a
     - mre_walker_eco
     - whole sign-off, PASS, metal only (``base_layers`` frozen, 0 cells
       added, moved, removed or resized)
     - +16.8 / 0 (sign-off)
     - +10.9 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,854, 12,590 placed, 39 spares used (sign-off)
   * - release 1.3
     - bc4026a
     - mre_top_eco
     - whole sign-off, OPEN on IR only (2.28%, 3.17%); record written
     - +92.4 / 0 (sign-off)
     - +5.2 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,378, 9,984 placed (sign-off)
   * - `release 1.3 at 1.0 GHz <2026-12-21-1ghz-baseline.rst>`__
     - bc4026a, constraints of ce3be26
     - mre_walker
     - sign-off timing only, 1.0 ns
     - -105.6 / 15 ends (sign-off)
     - +10.9 (sign-off)
     - not rerouted
     - not run
     - release 1.3's layout
   * - release 1.3 at 1.0 GHz
     - same
     - mre_slice
     - sign-off timing only, 1.0 ns
     - -40.7 / 1 end (sign-off)
     - +7.7 (sign-off)
     - not rerouted
     - not run
     - release 1.3's layout
   * - release 1.3 at 1.0 GHz
     - same
     - mre_top
     - sign-off timing only, 1.0 ns, 850 MHz percentages
     - +4.4 own paths, partitions' min period 1.106 and 1.041 ns (sign-off)
     - +5.2 (sign-off)
     - not rerouted
     - not run
     - release 1.3's layout
   * - `release 1.4 <2026-12-22-release-1.4.rst>`__
     - aea704d
     - mre_walker
     - whole sign-off at 850 MHz, PASS, 282 spare cells
     - +23.7 / 0 (sign-off)
     - +7.8 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,863, 12,417 placed, 282 spares (sign-off)
   * - release 1.4
     - aea704d
     - mre_walker_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +23.7 / 0 (sign-off)
     - +7.8 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.4
     - aea704d
     - mre_slice
     - whole sign-off at 850 MHz, PASS, 288 spare cells
     - +41.1 / 0 (sign-off)
     - +10.0 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 3,290, 15,728 placed, 288 spares (sign-off)
   * - release 1.4
     - aea704d
     - mre_slice_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +41.1 / 0 (sign-off)
     - +10.0 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.4
     - aea704d
     - mre_top
     - whole sign-off at 850 MHz, OPEN on IR only (2.28% VDD, 3.18% VSS
       in the command; 0.54%, 0.82% in ``make ir-partitions``); 528 hold
       buffers, 319 on partition paths
     - +89.0 / 0 (sign-off)
     - +5.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,397, 10,215 placed, 271 spares (sign-off)
   * - release 1.4
     - aea704d
     - mre_top_1ghz
     - whole sign-off at 1.0 GHz, OPEN on IR only (2.67%, 3.72% in the
       command; 0.63%, 0.96% in ``make ir-partitions``)
     - +1.0 / 0 (sign-off)
     - +5.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.4
     - aea704d
     - mre_walker_eco
     - whole sign-off at 850 MHz, PASS, metal only (``base_layers``
       frozen, 0 cells added, moved, removed or resized)
     - +23.7 / 0 (sign-off)
     - +8.0 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,863, 12,417 placed, 49 spares used (sign-off)
   * - release 1.4
     - aea704d
     - mre_walker_eco_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +23.7 / 0 (sign-off)
     - +8.0 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.4
     - aea704d
     - mre_top_eco
     - whole sign-off at 850 MHz, OPEN on IR only (2.28%, 3.18%)
     - +89.0 / 0 (sign-off)
     - +5.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,397, 10,215 placed (sign-off)
   * - release 1.4
     - aea704d
     - mre_top_eco_1ghz
     - whole sign-off at 1.0 GHz, OPEN on IR only (2.67%, 3.72%)
     - +1.0 / 0 (sign-off)
     - +5.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - `release 1.5 <2026-12-22-release-1.5.rst>`__
     - f5314d2
     - mre_walker
     - whole sign-off at 850 MHz, PASS, 91 clock gates, 264 spare cells
     - +9.2 / 0 (sign-off)
     - +9.2 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,660, 9,549 placed, 264 spares (sign-off)
   * - release 1.5
     - f5314d2
     - mre_walker_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +9.2 / 0 (sign-off)
     - +9.2 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.5
     - f5314d2
     - mre_slice
     - whole sign-off at 850 MHz, PASS, no SLVT cell
     - +28.6 / 0 (sign-off)
     - +9.0 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 3,284, 15,709 placed (sign-off)
   * - release 1.5
     - f5314d2
     - mre_slice_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +28.6 / 0 (sign-off)
     - +9.0 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.5
     - f5314d2
     - mre_top
     - whole sign-off at 850 MHz, OPEN on IR only (2.17%, 3.02%)
     - +90.4 / 0 (sign-off)
     - +4.2 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,389, 10,220 placed (sign-off)
   * - release 1.5
     - f5314d2
     - mre_top_1ghz
     - whole sign-off at 1.0 GHz, OPEN on IR only (2.54%, 3.54%)
     - +2.4 / 0 (sign-off)
     - +4.2 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.5
     - f5314d2
     - mre_walker_eco
     - whole sign-off at 850 MHz, PASS, metal only (``base_layers`` frozen, 0 cells added, moved, removed or resized)
     - +7.3 / 0 (sign-off)
     - +9.2 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,660, 9,549 placed, 49 spares used (sign-off)
   * - release 1.5
     - f5314d2
     - mre_walker_eco_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +7.3 / 0 (sign-off)
     - +9.2 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.5
     - f5314d2
     - mre_top_eco
     - whole sign-off at 850 MHz, OPEN on IR only (2.17%, 3.03%)
     - +90.4 / 0 (sign-off)
     - +4.2 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,389, 10,220 placed (sign-off)
   * - release 1.5
     - f5314d2
     - mre_top_eco_1ghz
     - whole sign-off at 1.0 GHz, OPEN on IR only (2.54%, 3.54%)
     - +2.4 / 0 (sign-off)
     - +4.2 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - `development layout <2026-12-23-release-1.6.rst>`__, RTL of 0e5bb1b and 6473b20, walker 244.944 um wide
     - e5f1968
     - mre_walker
     - final, then whole sign-off at 850 MHz, stopped after its ``electrical`` check had failed (8 scan-enable pins at 322 ps of slew)
     - +10.1 / 0
     - +7.2
     - 0
     - 0
     - 1,620, 9,132 cells, 282 spares
   * - same
     - e5f1968
     - mre_top
     - final; sign-off ``--only timing`` at 1.0 GHz FAIL (``scan_out[19]``)
     - -4.3 / -4.3; -4.2 (sign-off, 1.0 GHz)
     - +6.7; +6.3 (sign-off)
     - 0
     - 0
     - not read
   * - development layout, partition scan nets on M6 and M7
     - a7bf9b1
     - mre_top
     - final; sign-off ``--only timing`` at both grades PASS
     - +2.2 / 0; +2.3 (sign-off, 1.0 GHz), +90.4 (850 MHz)
     - +5.6; +5.5 (sign-off)
     - 0
     - 0
     - not read
   * - development layout, limits counted with ``scan_en`` free
     - 7af1be0
     - mre_walker
     - final (8 misses mended by the route stage's round); sign-off ``--only timing`` PASS
     - +10.0 / 0; +11.2 (sign-off)
     - +10.1; +10.1 (sign-off)
     - 0
     - 0
     - not read
   * - same
     - 7af1be0
     - mre_top
     - final (29 misses mended); sign-off ``--only timing`` at both grades PASS
     - +20.1 / 0; +18.8 (sign-off, 1.0 GHz), +96.7 (850 MHz)
     - +5.6; +5.6 (sign-off)
     - 0
     - 0
     - not read
   * - `release 1.6 <2026-12-23-release-1.6.rst>`__
     - a0d2e2f
     - mre_walker
     - whole sign-off at 850 MHz, PASS, core 244.944 um wide, 282 spare cells
     - +11.2 / 0 (sign-off)
     - +10.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,667, 9,600 placed, 282 spares (sign-off)
   * - release 1.6
     - a0d2e2f
     - mre_walker_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +11.2 / 0 (sign-off)
     - +10.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.6
     - a0d2e2f
     - mre_slice
     - whole sign-off at 850 MHz, PASS, release 1.5's layout
     - +28.6 / 0 (sign-off)
     - +9.0 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 3,284, 15,709 placed (sign-off)
   * - release 1.6
     - a0d2e2f
     - mre_slice_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +28.6 / 0 (sign-off)
     - +9.0 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.6
     - a0d2e2f
     - mre_top
     - whole sign-off at 850 MHz, OPEN on IR only (2.49%, 2.69%)
     - +96.7 / 0 (sign-off)
     - +5.6 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,416, 10,516 placed (sign-off)
   * - release 1.6
     - a0d2e2f
     - mre_top_1ghz
     - whole sign-off at 1.0 GHz, OPEN on IR only (2.92%, 3.15%)
     - +18.8 / 0 (sign-off)
     - +5.6 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.6
     - a0d2e2f
     - mre_walker_eco
     - whole sign-off at 850 MHz, PASS, metal only (``base_layers`` frozen, 0 cells added, moved, removed or resized)
     - +10.6 / 0 (sign-off)
     - +10.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,667, 9,600 placed, 49 spares used (sign-off)
   * - release 1.6
     - a0d2e2f
     - mre_walker_eco_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +10.6 / 0 (sign-off)
     - +10.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.6
     - a0d2e2f
     - mre_top_eco
     - whole sign-off at 850 MHz, OPEN on IR only (2.50%, 2.69%)
     - +96.7 / 0 (sign-off)
     - +5.8 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,416, 10,516 placed (sign-off)
   * - release 1.6
     - a0d2e2f
     - mre_top_eco_1ghz
     - whole sign-off at 1.0 GHz, OPEN on IR only (2.92%, 3.15%)
     - +18.4 / 0 (sign-off)
     - +5.8 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - `development layout <2026-12-23-release-1.7.rst>`__, bridge's reset sample, pin bound 50 ps
     - c779248
     - mre_top
     - final; sign-off ``--only timing`` at both grades PASS; flat timing at 1.0 GHz FAIL (``scan_in[19]`` into slice 3, -6.3 ps)
     - +0.2 / 0; +0.3 (sign-off, 1.0 GHz), +8.0 (850 MHz, the pin's bound)
     - +5.2; +5.1 (sign-off)
     - 0
     - 0
     - not read
   * - trial: the routed round's setup margin at 15 ps, set by a wrapper in a scratch copy
     - c779248 and the wrapper
     - mre_top
     - final; flat timing at 1.0 GHz FAIL (-6.6 ps, hand-off SDC on estimated wires)
     - +5.6 / 0
     - +5.5
     - 0
     - 0
     - not read
   * - hand-off SDC written on the extracted wires, first layout above
     - c779248 and mode_sdc.tcl of 5f2393c
     - mre_top
     - flat timing, func at SS, 1.0 GHz: PASS
     - +0.6 (flat)
     - not timed
     - 0
     - 0
     - same layout
   * - development layout, routed round's setup margin 15 ps
     - 5f2393c
     - mre_top
     - final; sign-off ``--only timing,crossings,structure`` at both grades PASS; flat timing at 1.0 GHz PASS (+6.0 / +5.4 ps)
     - +5.6 / 0; +5.7 (sign-off, 1.0 GHz), +8.0 (850 MHz, the pin's bound)
     - +5.5; +5.3 (sign-off)
     - 0
     - 0
     - not read
   * - `release 1.7 <2026-12-23-release-1.7.rst>`__
     - 589371e
     - mre_walker
     - whole sign-off at 850 MHz, PASS, release 1.6's layout
     - +11.2 / 0 (sign-off)
     - +10.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,667, 9,600 placed, 282 spares (sign-off)
   * - release 1.7
     - 589371e
     - mre_walker_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +11.2 / 0 (sign-off)
     - +10.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.7
     - 589371e
     - mre_slice
     - whole sign-off at 850 MHz, PASS, release 1.5's layout
     - +28.6 / 0 (sign-off)
     - +9.0 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 3,284, 15,709 placed (sign-off)
   * - release 1.7
     - 589371e
     - mre_slice_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +28.6 / 0 (sign-off)
     - +9.0 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.7
     - 589371e
     - mre_walker_eco
     - whole sign-off at 850 MHz, PASS, release 1.6's ECO layout; run again alone after a stopped rerun had emptied its folder, PASS
     - +10.6 / 0 (sign-off)
     - +10.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same as the base walker
   * - release 1.7
     - 589371e
     - mre_walker_eco_1ghz
     - whole sign-off at 1.0 GHz, PASS, same layout
     - +10.6 / 0 (sign-off)
     - +10.1 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.7
     - 589371e
     - mre_top
     - whole sign-off at 850 MHz, OPEN on IR only (2.49%, 2.69%)
     - +8.0 / 0 (sign-off, the reset pin's bound; worst clocked path +93.7)
     - +5.3 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - 1,397, 10,246 placed (sign-off)
   * - release 1.7
     - 589371e
     - mre_top_1ghz
     - whole sign-off at 1.0 GHz, OPEN on IR only (2.92%, 3.15%)
     - +5.7 / 0 (sign-off)
     - +5.3 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout
   * - release 1.7
     - 589371e
     - mre_top_eco
     - whole sign-off at 850 MHz, FAIL: routing check's OpenROAD tile killed for memory with four tops side by side; run again alone: OPEN on IR only (2.49%, 2.69%)
     - +8.0 / 0 (sign-off)
     - +5.3 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same as the base top
   * - release 1.7
     - 589371e
     - mre_top_eco_1ghz
     - whole sign-off at 1.0 GHz, OPEN on IR only (2.92%, 3.15%)
     - +5.7 / 0 (sign-off)
     - +5.3 (sign-off)
     - 0
     - 0, deck: none beyond stock
     - same layout

Records
-------

- `Trial placement <2026-12-20-trial-placement.rst>`__
- `Walker mutants on the RTL as read for mutation <2026-12-20-walker-mutant-reading.rst>`__
- `First routed pass <2026-12-20-first-routed-pass.rst>`__
- `Walker sign-off <2026-12-20-walker-signoff.rst>`__
- `Top sign-off, first run <2026-12-20-top-signoff-first.rst>`__
- `Top power grid: IR drop and via stacks <2026-12-20-top-grid.rst>`__
- `Top IR drop: how the partitions' current enters <2026-12-20-top-ir-models.rst>`__
- `Scan chains in clock-leaf order <2026-12-20-scan-leaf-order.rst>`__
- `Release 1.0 <2026-12-21-release-1.0.rst>`__
- `Top grid completed over the walker <2026-12-21-top-grid-walker.rst>`__
- `Release 1.1 <2026-12-21-release-1.1.rst>`__
- `Top hold buffers: cause, structures judged, recovery <2026-12-21-top-hold-recovery.rst>`__
- `Release 1.2 <2026-12-21-release-1.2.rst>`__
- `Top hold on the descriptor input: flow against sign-off <2026-12-21-top-hold-port-path.rst>`__
- `Spare cells and the metal-only hairpin ECO <2026-12-21-spares-metal-eco.rst>`__
- `Release 1.3 <2026-12-21-release-1.3.rst>`__
- `Release 1.3 at 1.0 GHz <2026-12-21-1ghz-baseline.rst>`__
- `Closing the layouts at 1.0 GHz <2026-12-21-1ghz-closure.rst>`__
- `Release 1.4 <2026-12-22-release-1.4.rst>`__
- `Power recovery at both grades: progress before the release <2026-12-22-power-recovery-progress.rst>`__
- `Release 1.5 <2026-12-22-release-1.5.rst>`__
- `Release 1.6 <2026-12-23-release-1.6.rst>`__
- `Release 1.7 <2026-12-23-release-1.7.rst>`__
