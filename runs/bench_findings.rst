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
top ``reset_alone`` (tck held    with tck stopped, trst_n    every TAP flop resets asynchronously from
at 0 from power-up; seed 15)     left the run bit and        ``trst_n`` itself (commit a3596e8)
                                 tap_tdo at their power-up
                                 values, so ready never rose
top ``mbist`` (tck stopped       the run bit and the         both load on the falling edge of ``tck`` in
after Update-DR)                 instruction loaded at the   Update-DR and Update-IR
                                 rising edge leaving
                                 Update-DR/IR
top ``mbist_fault`` (core reset  a status capture read done  the fail bits are kept through a core reset
during a status scan)            without its fail bits       and cleared at a start only
top ``workload`` (four seeds,    63.70 to 63.92 fragments a  ports offer their oldest footprint whose
40,000-cycle windows)            cycle: a port's head        queue has a credit; the rate read 63.55 to
                                 waiting at a full queue     63.98 after it with positions drawn
                                 held its later footprints   independently, and 64.00 at the peak
                                                             workload as now defined (below)
================================ =========================== ===========================================

Peak-workload rate
------------------

The workload run counts fragments over 40,000 cycles at four seeds, each window opening 2,500
cycles after a core reset with the queues full. Before commit a3596e8 it read 63.83, 63.79, 63.70
and 63.92 fragments a cycle at seeds 1 to 4, after it 63.55, 63.98, 63.80 and 63.65; its earlier
800-cycle window opened with every queue full and could not see a queue run dry. Every idle lane
belongs to a tile whose queue has run dry while the ports wait at full queues. At uniform
positions each queue receives on average exactly what its tile takes, so its level wanders
without drift between empty and full, and the four rasterizer ports' oversupply only keeps the
skid buffers full.

A cycle model of the ports, arbiter, queues and tiles (``scripts/queue_rate_model.py``, seconds
to run) gives the same picture. It draws the peak workload's footprints with uniform queues, keeps
each port's four skid slots and an input register, grants each queue by round robin and lets each
tile send two quads a cycle. It leaves out the RTL's offer chosen a cycle ahead and the pipelines
between the stages, and its random streams are not the bench's. Over the bench's windows (40,000
cycles after 2,500, seeds 1 to 4; the script's defaults, with ``--slots`` and ``--depths`` for the
other rows) it reads:

================== ============================= ==========
Queue entries      Ports                         Lowest
================== ============================= ==========
128                head only                     63.68
128                passing a waiting head        63.74
128                passing, 16 skid slots        63.79
128                passing, 64 skid slots        63.86
256                passing a waiting head        63.93
512                passing a waiting head        64.00
================== ============================= ==========

Over 200,000 cycles at seeds 1 to 8 the lowest seed reads 62.73 with 128 entries and 63.55 with
512. A queue's level is a random walk without drift, so over a long enough window any fixed depth
runs dry, and more entries only make it rarer. With positions drawn independently and the
statement of work's 128 entries the bench read 63.55 at its lowest seed (release 9.0, run top-26),
and sign-off's goal ``bench_fragments_per_cycle`` failed and stood in the pending list.

Such a workload is not the statement of work's peak workload, under which every split loop and
dispatch lane runs every cycle. The specification's Function section now defines it with
positions that give every queue its tile's share: each port sends one footprint to every queue in
each group of eight that it sends, in a random order within the group, at random even positions
of that queue (the bench's ``knob_balanced``). The workload run reads 64.00 fragments a cycle at
each of seeds 1 to 4, over the same windows (commit 0649e23, sign-off's design and bench checks).
The cycle model with ``--balanced`` reads 64.00 at each seed over those windows, with the ports
passing a waiting head and with the head alone, and 64.00 at each of seeds 1 to 8 over 200,000
cycles, both ways; without it, it reads as in the table above.

Mutants
-------

Sign-off's mutant check first caught 19 of 30 mutants in the tile, with the workload run alone
listed, and 23 of 30 in the top. With every run of the tile listed it caught 27 of 30 (control
logic 19 of 20). The top bench then gained a drain to the last quad at the end of every run, a
round-robin order check, TAP scans through the pause states, Test-Logic-Reset by TMS, a history
check after a core reset, stuck bits in 15 SRAMs at once, sparse quad masks, and every two-bit
mask on every tile. It then caught 30 of 30 (control logic 18 of 20).

The whole sign-off runs tile-06 and top-11 left four survivors at each level. Each is answered
below by a test, where the specification now fixes the behaviour that the mutant changes, or by a
sequential equivalence proof of the mutated RTL against the RTL at the level's ports from reset
(``make mutant-equivalence LEVEL=... MUTANT=tb/mutants/NAME.patch``, or ``make mutant-proof`` with
the same arguments for a proof by k-induction with invariants of its own; the patch writes
sign-off's mutant into a copy of the RTL, and the RTL itself is unchanged). An undecided proof is no answer,
and its mutant stays listed as a survivor.

========================================= ============================== =================================
Survivor (sign-off's number and text)     Answer                         Result
========================================= ============================== =================================
tile 3: lane 1's pick valid stuck at 1 in test: every tile run checks     caught by every tile run (first
the enable of lane 1's quad clock gate    that a dispatch lane that is   by ``nosplit``, 18 cycles into
                                          not valid holds its last quad, the run)
                                          zeros after the core reset
                                          (Tile pipeline, Dispatch)
tile 29: the reset term of the same       the same test                  caught, as 3
enable stuck so that it is always on
tile 95: lane 0's quad clock gate         the same test                  caught, as 3
enable stuck at 1
tile 0: recirculation buffer entry 4 not  proof by k-induction, patch    proved equivalent at the ports
loaded at the core reset                  ``srr_tile_recirc_entry4_      from reset; no longer a
                                          reset``, with the invariants   survivor
                                          below
top 100: the empty flag of tile 6's test  test: top ``full`` feeds each  caught by ``full``
stage stuck at 0 where it lets an empty   tile with no dispatch credit,
footprint leave; the footprint then       with and without empty
waits for the split register              footprints behind the 13 held
                                          ones, and the tile's new run
                                          ``empty`` counts the input
                                          credits (Tile pipeline, Split)
top 104: the first stage of the core      test: ``reset_alone`` drives   caught by ``reset_alone``
reset synchronizer never reset, so the    a dispatch credit for the
core leaves reset one edge early          fourth and one for the fifth
                                          clk edge after ``rst_n``
                                          rises; a tile must count only
                                          the second (Resets, Reset
                                          path)
top 4: port 0's empty flag without its    proof by k-induction, patch    proved equivalent at the ports
``!r1_valid`` term                        ``srr_top_port0_empty``, with  from reset, boxes compared at
                                          the invariants below and a     their pins; no longer a
                                          model of the neighbour unit    survivor
                                          checked on its own
top 16: bit 0 of the MBIST march element  proof by k-induction, patch    proved equivalent at the ports
cleared in the drain state                ``srr_top_mbist_element0_      from reset, boxes compared at
                                          drain``, with the invariants   their pins; no longer a
                                          below                          survivor
top 2: the constant of queue 4's          test: top ``full`` closes each caught by ``full`` on
``credit_plenty`` compare read as 0, so   queue in turn, reopens it one  sign-off's mutated netlist
the queue counts as open in the cycle     credit at a time while ports 0 (queue 4's phase, 17
after its last credit is taken            and 1 hold footprints for it,  cycles against 15); the
                                          and times a footprint for      first version, on queue 3
                                          another queue behind them      alone, missed it (run
                                          (Arbitration and queue         top-27)
                                          credits)
top 20: the core reset of the test bus's  proof by k-induction, patch    proved equivalent at the ports
read strobe lost                          ``srr_top_slot_test_read_      from reset, boxes compared at
                                          reset``, with the invariants   their pins; no longer a
                                          below                          survivor
========================================= ============================== =================================

The equivalence checker (``make mutant-equivalence``) ended with no answer on all three: exit 2,
no relation between the registers found, in two runs at the tile (one with the clock gates read as
enables) and in 1,800 s at each of the top's two. Each needs a relation that holds only while a
FIFO entry or a drain state is not live, which the checker did not find without hints. The
patches were written from sign-off's text of each mutant and, for 16, from the Yosys cell that it
names (the multiplexer of line 106 whose output is the element's next value); they were not
proved equal to sign-off's mutated netlist.

The three were then given to proofs by k-induction (``make mutant-proof LEVEL=... MUTANT=...``,
in ``tests/mutant_proofs``; ``make mutant-proofs`` runs these and top 20's, the model check that top 4's
proof rests on, and the failing cases below). All three are proved. On commit 2ffd7f3, with top 20's
proof added, ``make mutant-proofs`` ended 14 passed, 0 failed, in 47 minutes. SBY reads a miter of the RTL
and the patched copy through Yosys (``read_slang``), with the copy's modules renamed so that both
elaborate together.
Both designs take the same inputs, ``rst_n`` is held low for the first two ``clk`` cycles, and
from then on every output must be equal at every solver step, as must each invariant below. The invariants are assertions of the same run, so they are
proved, not assumed. Every clock edge is a solver step, and each clock gate is the library cell's
function (a latch open while the clock is low, and an AND), so a gated register loads as in the
netlist. The base case is bounded model checking from power-up over 8 steps (4 ``clk`` cycles,
ABC's ``bmc3``), and the induction step (yices) shows from any state that every assertion, the
outputs' included, holds after 8 steps in a row in which all held. The proof stands when both
pass.

======= ============================================================= ==========================
Proof   Invariants (besides the outputs)                              Boxes
======= ============================================================= ==========================
tile 0  Every register and clock gate latch is equal in both          none
        designs, but entry 4 and its latch. The recirculation
        buffer's read pointer is one-hot, its fill at most 10, and
        its write pointer lies fill entries past the read pointer
        (at it when full). Entry 4 is equal while it is live, that
        is fewer than fill places past the read pointer.
top 4   Every register outside the boxes is equal, but the MBIST      the tiles, SRAMs,
        idle register and idle count. In each port R1 and the skid    APB, both configuration
        slots hold at most 4 footprints, at most 3 while ready is     halves, TAP, distribution
        set; one valid slot per counted footprint, known slots only   stages and slots; the
        among valid ones, and the one valid slot without its disc is  neighbour unit but for its
        the last written while the port's n1 valid bit is set. The    n1 valid register (a model)
        offer is one-hot or zero within the valid and known slots,
        its index names it, and the age order is antisymmetric over
        valid slots. The accept gate
        is set only in the idle state with the previous run level
        low. A footprint in R1 means the idle state, or the drain
        state with both idle counts 0. The idle registers differ
        only as RTL 0 and mutant 1, with port 0 not reading empty
        early, and in the drain state only with the mutant's idle
        count below 3 and port 0's count not 0. The idle counts
        differ in the drain state only with both idle registers
        clear.
top 16  Every register outside the boxes is equal, but the march      the tiles, SRAMs, APB,
        element, the test bus registers of the top and of each slot   both configuration halves,
        (address and data) and each collar's expected data. The       TAP, ports, neighbour
        element is equal while the test is active (march or tail),    unit, arbiter and
        each test bus register while the test-active register         distribution stages
        beside it is set, and the expected data while the collar's
        compare register is set.
top 20  Every register outside the boxes is equal, but the test       as top 16's
        bus's read strobe at the top and in each slot. Each strobe
        is equal while the active bit beside it is set; a slot uses
        its strobe only then.
======= ============================================================= ==========================

The tile's registers power up as anything, independently in the two designs, so entry 4's
power-up value is free. At the top every register powers up alike in both designs, as in the
checker's runs (``unset_registers: fixed``), and ``clk``, ``pclk`` and ``tck`` run free after the
reset, so every order of their edges is covered. A box is compared at its pins: its inputs must
be equal in both designs at every step, and its outputs are free values shared by both. That is a
stronger claim than one at the top's ports, as it holds with any content of the boxes, and it is
what made the top tractable.

For top 4 the neighbour unit is a model (``srr_top_neighbour_model.sv``): a box whose disc bits are
free values shared by both designs, and whose disc valid bits are its valid inputs a cycle late,
cleared by the core reset, in a register of its own. That register is the n1 valid bit that keeps
port 0 from being popped while its footprint sits in R1 alone. With the unit boxed whole, free disc
valid bits could pop that FIFO empty and let the mutant start the march a cycle early, so that
proof would fail (read off the RTL, not run). The model is shown to hold of the RTL by a check of
its own (``make model-check MODULE=srr_top_neighbour``), k-induction on the unit beside the model:
with their disc valid bits equal at power-up, the two stay equal on any clock, reset and inputs.
In the miter the model's register powers up free, alike in both designs, so it covers the unit's
power-up value. The unit's disc bits are equal in both designs because its registers power up
alike and its inputs are equal at every step, which the box comparison asserts.

The runs (``make mutant-proof`` and ``make model-check``, one core each, in this order: base case,
then induction):

============================== ================================= =================================
Proof                          Base case, 8 steps                Induction step, 8 steps
============================== ================================= =================================
tile 0                         pass, 6 s (10,999 registers in    pass, 376 s
                               the model)
top 16                         pass, 77 s (6,085 registers)      pass, 208 s
top 4                          pass, 208 s (8,429 registers)     pass, 709 s
top 20                         pass                              pass (both steps 360 s)
top 4, neighbour unit whole    no answer: stopped after 13 min   no answer: stopped after 20 min
                               on the first checked step         on the query of length 4, in an
                               (14,629 registers)                earlier run with the same
                                                                 invariants
neighbour unit model check     pass, under 1 s, 4 steps          pass, under 1 s, 4 steps
tile 0's proof on              fail at step 6, at the latch of   not run
``srr_tile_quad_gate0_always`` lane 0's quad clock gate; with
                               the ports' assertions alone
                               (``PORTS_ONLY=1``) at step 7, on
                               ``disp_quad``
top 4's proof on               fail at step 5, on the four       not run
``srr_top_port_ready_full``    ``rastN_ready`` outputs and each
                               port's ready register; with the
                               ports' assertions alone at step
                               5, on the same outputs
top 16's proof on              fail at step 5, at the accept     not run
``srr_top_mbist_block_never``  gate register; with the ports'
                               assertions alone at step 5, on
                               ``accept_enable`` at the four
                               port boxes
top 20's proof on              fail at step 1; with the ports'   not run
``srr_top_slot_active_reset``  assertions alone at step 1
model check on a model whose   fail at step 1                    not run
disc valid bits come a cycle
early
============================== ================================= =================================

The last five rows are checks on bad inputs. Each proof's miter fails (exit 1) on a mutant that a
port shows, so the miter and its assumptions let a difference at the ports show. The mutants are
lane 0's quad clock gate held on (tile 0's miter), a port whose ready register is set only when
its FIFO is full (top 4's) and a march controller whose block output stays low, so that the ports
keep taking footprints through the march (top 16's), and a slot whose active bit keeps its value
through the core reset (top 20's). The model check fails (exit 1) on a model
that lets the disc valid bits through a cycle early. The base case reaches two ``clk`` cycles
after the reset, so a mutant that shows only later ends undecided (exit 2), not with a
counterexample.

The top's two cases needed two changes to the scripts. ABC found both counterexamples, but SBY
could not replay them on its SMT model and the runs ended in an error (exit 4): the AIGER witness
names each box's free values after the wire of the flattened design, which the hierarchical model
does not hold. The base case's model is now flattened before SBY writes it. The induction's model
stays hierarchical, because on the flat model top 4's step had not ended after 20 minutes and was
stopped. Also, with ``PORTS_ONLY=1`` the top's miters dropped the registers' power-up assumptions
along with their assertions, so they failed at power-up even on a patch that changes no logic (the
pclk reset synchronizer powered up differently in the two designs). They now keep the assumptions
and drop the assertions alone. On that patch both base cases then pass (top 4's miter in 204 s,
top 16's in 94 s), and top 4's induction ends undecided, as it must without the invariants (top
16's was stopped).

``make mutant-proofs`` ran all eleven end to end in 34 minutes and closed with ``11 passed, 0
failed``. The three proofs took 380 s (tile 0), 986 s (top 4) and 351 s (top 16) there, base case
and induction together.

Top 4's first runs kept the neighbour unit whole in both designs, and the solvers did not show
in 30 minutes that the two designs' unreset datapath registers (R1, the skid FIFO entries, the
neighbour unit's history and n1 stage) stay equal. With the unit reduced to its model and the same
invariants, both runs pass.

Sign-off's mutant check with the new tests, on the same draw (runs with ``--only mutants``):

======= ===================================== =====================================
Level   Before (tile-06, top-11)              After
======= ===================================== =====================================
tile    27 of 30 (90%), control 19 of 20      29 of 30 (96.7%), control 20 of 20
        (95%)                                 (100%); survivor 0
top     28 of 30 (93.3%), control 18 of 20    28 of 30 (93.3%), control 20 of 20
        (90%)                                 (100%); survivors 4 and 16
======= ===================================== =====================================

Bench and coverage pass at both levels with the new tests (``--only bench,coverage``): tile lines
96.2% and branches 97.8%, top 98.3% and 98.0%, unchanged; the tile's runs take 0.17 s of
simulation together and the top's 4.0 s. The gate-level runs (``--only gatesim``, on the
synthesized and final netlists in the build folder, those of tile-06 and of top-11) pass with the
new tests at both levels. The top bench holds the twelve runs that sign-off allows, so its new
checks run inside ``full`` and ``reset_alone``.
