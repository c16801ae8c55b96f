`include "srr_top_miter.svh"

  // the queue slots and the neighbour unit as boxes, the unit's disc valid pipeline kept; the ports,
  // the arbiter and the march controller stay
  always_comb begin
    `BOX(u_slot0) `BOX(u_slot1) `BOX(u_slot2) `BOX(u_slot3)
    `BOX(u_slot4) `BOX(u_slot5) `BOX(u_slot6) `BOX(u_slot7)
    `BOX(u_neighbour)
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue_box
    always_comb begin
      `BOX(g_distribution[q].u_distribution)
    end
  end

  // the ingress and the memory test bus are unchanged
  always_comb begin
    `SAME(u_neighbour.n1_valid)
    `SAME(u_arbiter.credit_return_q) `SAME(u_arbiter.credit) `SAME(u_arbiter.credit_available)
    `SAME(u_arbiter.credit_plenty) `SAME(u_arbiter.pointer)
    `SAME(u_mbist.element) `SAME(slot_test_data) `SAME(slot_test_read)
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_test_bus
    always_comb begin
      `SAME(slot_test_address[q])
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always_comb begin
      `SAME(g_port[p].u_port.ready_q) `SAME(g_port[p].u_port.r1_valid)
      `SAME(g_port[p].u_port.r1_data) `SAME(g_port[p].u_port.r1_left_x) `SAME(g_port[p].u_port.r1_up_y)
      `SAME(g_port[p].u_port.entry_disc) `SAME(g_port[p].u_port.disc_q)
      `SAME(g_port[p].u_port.disc_valid_q) `SAME(g_port[p].u_port.disc_slot_q)
      `SAME(g_port[p].u_port.written_slot) `SAME(g_port[p].u_port.slot_valid)
      `SAME(g_port[p].u_port.slot_known) `SAME(g_port[p].u_port.older) `SAME(g_port[p].u_port.count)
      `SAME(g_port[p].u_port.offer) `SAME(g_port[p].u_port.offer_index)
      `LATCH(g_port[p].u_port.u_r1_gate)
    end
    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
      always_comb begin
        `SAME(g_port[p].u_port.g_entry[i].payload) `SAME(g_port[p].u_port.g_entry[i].queue)
        `LATCH(g_port[p].u_port.g_entry[i].u_entry_gate)
      end
    end
  end

  // skid slots: r1 and the slots hold at most four footprints, three while ready, one valid slot
  // for each counted footprint, and the only slot still waiting for its disc is the last one
  // written while the neighbour unit's n1 stage holds it
  for (genvar p = 0; p < PORTS; p++) begin : g_count
    logic [4:0] held;
    logic [3:0] count;
    logic [3:0] occupied;
    logic [SKID_DEPTH-1:0] slot_valid;
    logic [SKID_DEPTH-1:0] slot_known;
    logic [SKID_DEPTH-1:0] written_slot;
    logic [SKID_DEPTH-1:0] offer;
    logic [1:0] offer_index;
    logic n1_valid;

    assign count = gold.g_port[p].u_port.count;
    assign held = 5'(count) + 5'(gold.g_port[p].u_port.r1_valid);
    assign slot_valid = gold.g_port[p].u_port.slot_valid;
    assign slot_known = gold.g_port[p].u_port.slot_known;
    assign written_slot = gold.g_port[p].u_port.written_slot;
    assign offer = gold.g_port[p].u_port.offer;
    assign offer_index = gold.g_port[p].u_port.offer_index;
    assign n1_valid = gold.u_neighbour.n1_valid[p];

    always_comb begin
      occupied = '0;
      for (int i = 0; i < SKID_DEPTH; i++) begin
        occupied = occupied + 4'(slot_valid[i]);
      end
    end

    always_comb begin
      if (invariants) begin
        assert (held <= 5'd4);
        assert (!gold.g_port[p].u_port.ready_q || held <= 5'd3);
        assert (occupied == count);
        assert ((slot_known & ~slot_valid) == '0);
        assert ((slot_valid & ~slot_known) == (n1_valid ? written_slot : '0));
        assert (!n1_valid || (written_slot != '0 && (written_slot & (written_slot - 1'b1)) == '0));
      end
    end

    // the offer is at most one slot, valid and with its disc, and its index names it
    always_comb begin
      if (invariants) begin
        assert ((offer & (offer - 1'b1)) == '0);
        assert ((offer & ~(slot_valid & slot_known)) == '0);
        assert (offer == '0 || offer[offer_index]);
      end
    end

    // of two valid slots exactly one is the older, so at most one can be offered
    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_age
      for (genvar j = 0; j < SKID_DEPTH; j++) begin : g_pair
        always_comb begin
          if (invariants && slot_valid[i] && slot_valid[j]) begin
            if (i == j) begin
              assert (!gold.g_port[p].u_port.older[i][j]);
            end else begin
              assert (gold.g_port[p].u_port.older[i][j] != gold.g_port[p].u_port.older[j][i]);
            end
          end
        end
      end
    end
  end

  // the march controller: a footprint reaches r1 only from a transfer taken in the idle state, so
  // port 0's early empty flag reaches the idle register at most at the drain's second cycle and
  // is gone a cycle later; the idle counts then differ for a cycle with the idle register clear
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;

  logic [1:0] state;
  logic port0_early;

  assign state = gold.u_mbist.state;
  assign port0_early = gold.g_port[0].u_port.r1_valid && gold.g_port[0].u_port.count == '0;

  always_comb begin
    `ALIKE(u_mbist.idle_q) `ALIKE(u_mbist.idle_count)
    if (invariants) begin
      if (gold.accept_gate) begin
        assert (!gold.u_mbist.run_previous && state == IDLE);
      end
      if (|gold.r1_valid) begin
        assert (state == IDLE || (state == DRAIN && gold.u_mbist.idle_count == '0
                                  && mutant.u_mbist.idle_count == '0));
      end
      if (gold.u_mbist.idle_q != mutant.u_mbist.idle_q) begin
        assert (!gold.u_mbist.idle_q && mutant.u_mbist.idle_q && !port0_early);
        assert (state != DRAIN || (mutant.u_mbist.idle_count != 2'd3
                                   && gold.g_port[0].u_port.count != '0));
      end
      if (gold.u_mbist.idle_count != mutant.u_mbist.idle_count && state == DRAIN) begin
        assert (!gold.u_mbist.idle_q && !mutant.u_mbist.idle_q);
      end
    end
  end

endmodule
