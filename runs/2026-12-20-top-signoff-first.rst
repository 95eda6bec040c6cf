Top sign-off, first run
=======================

The first whole sign-off of ``mre_top`` ran on the layout of the first routed
pass (commit c9fa1b7), with both partitions as hardened blocks. Most checks
failed only because their pending rows from before routing no longer matched
a failure: placement, macros, grid, routing, LVS, parasitics, corners, slack
(+86.8 ps setup, +4.1 ps hold), clocks, electrical, crossings and power all
passed underneath. Five real faults remained. The excerpt is in
``runs/reports/mre_top_signoff_first.txt``.

===========  ===============================================  ====================================
Check        Seen                                             Cause and fix
===========  ===============================================  ====================================
mutants      with no mutant on, ``+test=workload`` failed on  the interface-row merge used a
             the RTL as read for mutation                      variable part-select; constant
                                                               selects now (commit c7497de)
gatesim      ``mre_slice_departure.sv:100`` assertion at       the slices run as RTL from random
             1 ns from random and all-ones starts              starts; the assertions now wait for
                                                               a reset (commit c7497de)
structure    ``ahb_htrans[0]`` unread                          the slave needs only bit 1; listed
                                                               under ``[[allow]]`` with its reason
ir           10.1% on VDD, 9.4% on VSS (limit 2%), worst at    the M8 and M9 straps (1.6 um at
             ``u_walker``, 52 mW counted                       21.6 um) carry the walker's 68 mA
                                                               from the bumps; see below
drc          M6.W.2 (592), M7.W.2 (51), V6.S.1-2-3 (780),      the via stacks from M8 and M9 down
             V7.M7.EN.1 (55), classes that stock blocks        to the partitions' supply pins
             do not have                                       leave pads wider than 640 nm on M6
                                                               and M7 and V6 arrays too dense
===========  ===============================================  ====================================

The DRC deck ran on 302 of the die's 1,508 windows, drawn at random; the
other 101,061 markers lie in 14 rule classes that stock blocks also break,
which the command does not judge. The partitions counted 47.6 mW (walker)
and 0 mW (slices) in this run, because the slices had no passing run of
their own yet.
