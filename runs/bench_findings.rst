Faults found by the benches
===========================

Each fault below made a bench run fail on the RTL. The failing run stayed in the bench's list,
and the RTL was changed at the cause.

================================ =========================== ===========================================
Run                              Fault                       Change
================================ =========================== ===========================================
top ``reset_phase``, seed 3      the tile's two credit       both assertions removed: from a random start
(random start)                   assertions fired before     they fired before the core reset reached the
                                 the core reset reached      tile. The benches check the same two credit
                                 the tile                    rules at the ports.
top ``reset_alone``, seed 1      a CTRL write in the first   ``apb_pready`` is low while the pclk domain
                                 pclk cycle after presetn    is in reset, and an access whose setup phase
                                 rose read back the reset    fell in reset waits one cycle for its data
                                 value
tile ``reset``, seed 2           with credits returned       the count is capped after the quads sent are
                                 beyond 63 while quads       paid for: min(63, count + returned - sent)
                                 left, the tile held one
                                 credit fewer than the
                                 interface gives
top ``mbist`` (edge case)        a footprint accepted as     the march starts after four idle cycles in a
                                 the run level rose was      row, longer than the one cycle by which ready
                                 lost: the march started     trails the block
                                 on a one-cycle-old idle
                                 flag
================================ =========================== ===========================================

Mutants
-------

Sign-off's mutant check first caught 19 of 30 mutants in the tile, with the workload run alone
listed, and 23 of 30 in the top. With every run of the tile listed it caught 27 of 30 (control
logic 19 of 20). The top bench then gained a drain to the last quad at the end of every run, a
round-robin order check, TAP scans through the pause states, Test-Logic-Reset by TMS, a history
check after a core reset, stuck bits in 15 SRAMs at once, sparse quad masks, and every two-bit
mask on every tile. It then caught 30 of 30 (control logic 18 of 20).

Two control mutants of the top still survive, and neither is answered by a test yet:

- the empty-footprint flag of a tile's test stage (``u_tile6.u_test``) stuck at 0: an empty footprint
  then waits in the split stage instead of leaving at once, but still yields no quad. The
  specification gives no cycle count for empty footprints, so no test can tell.
- the first stage of the core reset synchronizer without its reset: the core leaves reset one
  cycle early. The specification fixes no cycle count from ``rst_n`` rising to ready, which waits
  for the configuration transfer.

The whole sign-off run top-09 drew the top's mutants anew and passed (85% and 70% asked for),
with four survivors, none answered by a test yet: the two above, and

- the ingress port's empty flag without its ``!r1_valid`` term (``g_port[0].u_port``): a port
  reads empty one cycle early while a footprint is in its first stage. The only reader is the
  MBIST drain, which waits for four idle cycles in a row, so the march still starts on an empty
  ingress, one cycle sooner; the specification fixes no cycle count for that start.
- bit 0 of the march element held while the MBIST controller drains (``u_mbist``, line 106, in
  the logic of ``element``): the element keeps the last test's value in the drain state, and the
  start of the march sets it to 0 before anything reads it; the address it would invert reaches
  the SRAMs only while a march runs. No port can see it.

Three mutants of the tile's 30 and one of its 20 control mutants survive as well (the sign-off
run's draw, listed in its report), and no test answers them yet:

- the core reset in the load enable of a recirculation buffer entry (``u_recirc_buffer``), stuck
  so that entries are not cleared at reset: entries are read only after they are written, so
  their reset value never reaches a port.
- three in the clock gate enables of the dispatch quad registers (``u_dispatch``): lane 1's pick
  valid stuck at 1, the reset term of lane 1's enable stuck so that it is always on, and lane 0's
  enable stuck at 1. Each has a quad register load every cycle instead of only with a quad, which
  changes only what the quad bus holds while ``disp_valid`` is low; the interface specification
  leaves that open.

None of the four changes what a receiver of the dispatch port may read; a test could see them only
if the interface fixed the quad bus's value while no quad is valid.

