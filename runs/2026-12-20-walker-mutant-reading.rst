Walker mutants on the RTL as read for mutation
==============================================

The first mutant check of the walker stopped before drawing a mutant. With
no mutant on, the run ``+test=sustain`` failed on the RTL as the mutation
tool reads it, although it passed on the RTL itself::

  BENCH FAIL cycle 14673: desc_ready 1, model 0
  BENCH FAIL cycle 14673: packet 2 first node 70000000 matches no head entry

Cause
-----

The head-row merge wrote the new entry with a variable part-select
(``bank_write_data[32 * head_index[1:0] +: 32]``). The reader turns this into
a mask and a 128-bit select of the 32-bit entry starting at a negative
index, which the simulator returns unshifted. Writes to entries 1 to 3 of a
head row therefore stored zeros in that reading, and those groups looked
invalid, so the walker sent a closing drop node.

Fix
---

The merge selects each of the four entries with a constant part-select
(commit b7bb6d5). The cycle behaviour is unchanged. The mutant check then
drew 30 and 20 mutants and left four survivors, and the bench gained one
check for each: heads and nodes written and read back in every bank with
both polarities, writes to the offsets one address bit away from each
register, and a reset in the grant cycle of a head write.

======================  ======  =====
Mutants caught          Before  After
======================  ======  =====
All modules (of 30)     26      30
Control logic (of 20)   20      20
======================  ======  =====

A weakness found here and left open: the reference model drops a table
write that is granted in a reset cycle, while the RTL completes it. The
interface allows both (an access in progress at a core reset may or may not
take effect), and no run checks this case.
