=============================
Hatchetfish-SRR design review
=============================

The plan was reviewed before design work began by working concrete cases
through it, and each fault shown with a failing case was fixed in the plan.
Cases R1 to R10 come from that review. When the fixes had changed the
architecture, the plan was reviewed again, and cases S1 to S4 come from that
second review. Section numbers refer to the Hatchetfish-SRR specification.

Severity is high for wrong function that no setting avoids, medium for a
missed target or a fault confined to a corner case, and none where no change
was needed. The last column names the runs and checks that must pass to close
each case. Their results are kept in the runs table in ``runs/`` and are not
repeated here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 4x4-rate footprint that passes with the partial test off leaves as
       one quad of up to 16 fine pixels a lane, which needs 64 bits of lane
       coverage. With a 28-bit position, a 2-bit rate, a 4-bit live mask,
       32 bits of slopes and 3 reserved bits, the quad record came to 133
       bits.
     - high
     - Positions in units of 2 fine pixels (13 bits an axis), no live mask
       because a lane without coverage is a helper lane, and a last flag.
       The record is 128 bits (section 2.3).
     - Tile and top partial_off runs
   * - R2
     - The tile's units counted 7,500 to 12,000 cells against the 23,000
       planned, and a recirculation depth of 10 added about 1,500. The
       depth-slope test compared a footprint's own slopes with a threshold,
       which cannot find a discontinuity.
     - medium
     - The slopes are compared with those of the left and upper neighbours
       against an FP16 threshold for each axis (now at the ingress, see S1).
       ``RECIRC_DEPTH`` is set at the first synthesis, the planned size is
       corrected to the measured count, and no logic is added to reach a size
       (section 11.1).
     - Cell count in the first synthesis record. Top random runs (neighbours
       found, not found and evicted)
   * - R3
     - With picks from the head alone, an edge footprint of 15 quads takes
       eight cycles, which gives 60 fragments a cycle over eight tiles. A
       split to 2x2 rate instead needs four footprints a cycle through the
       ingress, which queue conflicts hold to about 53 fragments.
     - medium
     - The pick takes the first two quads over the head's and then the next
       entry's mask, every failing footprint is split to full rate, and the
       peak workload is defined as four saturated ports of failing 4x4-rate
       footprints at random positions, each port sending one footprint to
       every queue in each group of eight (sections 1 and 4.4).
     - Top workload run (``FIGURE fragments_per_cycle``, at least 64). Tile
       odd and workload runs
   * - R4
     - Crossings that passed toggles made false events when one side alone
       was reset. ``trst_n`` alone after a finished MBIST run started March
       C- in mid-traffic and overwrote the queues. ``rst_n`` alone during a
       run let the TAP read done and pass. ``presetn`` alone loaded the
       defaults into the core or not, depending on the number of earlier
       updates.
     - high
     - MBIST is controlled by a run level and reports held done and fail
       levels. Configuration moves by a four-phase handshake that the
       ``pclk`` side starts. Edge detectors follow the synchronized level
       through a reset (sections 7 and 8).
     - Top reset runs, mbist run and config run
   * - R5
     - The ready registers reset synchronously, so at the edge at which
       ``rst_n`` took effect ready was still high, and up to four footprints
       were accepted into logic under reset.
     - medium
     - Every ready and credit output is ANDed with its reset synchronizer's
       output, which asserts at once (section 6.1).
     - Top reset runs, with the reset asserted at each point of a cycle while
       every port is valid
   * - R6
     - ``tap_tdo`` leaves on the falling edge of ``tck``. A 5 ns output
       budget in shift against a 10 ns clock left its path no time.
     - medium
     - The TAP ports keep 2 ns each way in both modes (section 10.1).
     - Sign-off timing of ``srr_top`` in shift
   * - R7
     - Registering every tile port put a register on ``scan_en``. That
       register is a scan flop itself, so in shift it would load chain data
       and every tile chain would shift at random.
     - medium
     - The clock, ``scan_en``, ``test_mode`` and the chain ends are exempt,
       and ``scan_en`` and ``test_mode`` are buffered static nets (section 4).
     - Scan flush simulation through all 40 chains on the final netlist
   * - R8
     - The top's clock plan left out the tile's own insertion delay,
       estimated at about 200 ps at the slow corner and 110 ps at the fast
       one. Hold from the slot registers into the tile then failed by about
       60 ps at the fast corner on some 1,300 inputs, and the tile's dispatch
       registers were clocked about 200 ps after the ingress registers.
     - medium
     - The top's tree drives each tile's clock pin early by the tile's
       insertion delay from its timing view, and the SRAMs about 50 ps ahead
       of that (section 5).
     - Flat timing across the hierarchy at both corners. Sign-off clock
       checks at both levels
   * - R9
     - The tile's outline was sized from the synthesized area. Scan flops add
       about 210 um2 and the tree and repair 8 to 24%, so a core sized to
       57.5% before scan comes near 62% placed and 67% routed.
     - medium
     - The core is sized from the area after scan plus about 15%, and
       resized from the first placed run (section 11.2).
     - Floorplan script on the routed tile (utilization and aspect)
   * - R10
     - A limit of 888 ps on ``clk`` in every mode would hold scan shift to
       888 ps.
     - none
     - No change. The limits give ``clk`` 888 ps in ``func`` only, and every
       clock 10 ns in ``shift``.
     - Sign-off timing in shift (constraint check)
   * - S1
     - Steering sends a footprint's left and upper neighbours to other
       queues whenever they lie in another square. A history kept in each
       tile never finds those neighbours, so the depth-slope test depended on
       the steering rather than on the slopes.
     - high
     - The lookup and the FP16 compares move to a neighbour unit at the
       ingress, before steering, with a history of 16 footprints over all
       four ports. Its result travels in footprint bit 125, which was
       reserved (section 3.2).
     - Top random runs at two seeds and workload run, against the model's
       history. Tile random run with bit 125 driven directly
   * - S2
     - The tile's dispatch credit counter had no starting count, and credits
       returned across a core reset were lost. After a reset the tile and its
       receiver could disagree on the count, which stalls dispatch or
       overflows the receiver.
     - high
     - The counter starts at 0, and each bit of ``disp_credit`` returns one
       credit. The receiver empties on the core reset and returns its initial
       credits no sooner than 16 cycles after release (the Hatchetfish-SRR
       interface specification, section 1.2).
     - Top reset runs and full run. Tile reset and random runs
   * - S3
     - After a core reset, footprints were accepted before the configuration
       had been restored, and so were steered and tested with the reset
       values instead of the programmed ones. The same held while the
       ``pclk`` domain was in reset.
     - medium
     - Ready stays low until the first configuration set captured after the
       reset has reached every tile, and while the ``pclk`` domain is in
       reset (section 7).
     - Top reset runs, with an access in the first cycle after each reset
       and each reset in each cycle of a transfer. Config run
   * - S4
     - A ``COMMIT`` written while a transfer was running was lost, and the
       core kept the earlier set until the next commit.
     - high
     - A pending bit on the ``pclk`` side is set by a commit, by leaving
       reset and by the core's request, and a transfer follows whenever it
       is set (section 7).
     - Top config run, with commits in each phase of a transfer. Top reset
       runs
