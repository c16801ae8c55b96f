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
    `SAME(u_arbiter.pointer)
    `SAME(u_mbist.element) `SAME(slot_test_data)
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
      `SAME(g_port[p].u_port.disc_valid_q) `SAME(g_port[p].u_port.disc_pointer_q)
      `SAME(g_port[p].u_port.write_pointer) `SAME(g_port[p].u_port.disc_pointer)
      `SAME(g_port[p].u_port.read_pointer) `SAME(g_port[p].u_port.count) `SAME(g_port[p].u_port.done)
      `LATCH(g_port[p].u_port.u_r1_gate)
    end
    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
      always_comb begin
        `SAME(g_port[p].u_port.g_entry[i].payload) `SAME(g_port[p].u_port.g_entry[i].queue)
        `LATCH(g_port[p].u_port.g_entry[i].u_entry_gate)
      end
    end
  end

  // skid fifo counts: r1 and the fifo hold at most four footprints, three while ready, and the
  // entries still waiting for their disc are those in the neighbour unit's n1 stage
  for (genvar p = 0; p < PORTS; p++) begin : g_count
    logic [4:0] held;
    logic [3:0] count;
    logic [3:0] done;

    assign count = gold.g_port[p].u_port.count;
    assign done = gold.g_port[p].u_port.done;
    assign held = 5'(count) + 5'(gold.g_port[p].u_port.r1_valid);

    always_comb begin
      if (invariants) begin
        assert (held <= 5'd4);
        assert (!gold.g_port[p].u_port.ready_q || held <= 5'd3);
        assert (done <= count);
        assert (count - done == 4'(gold.u_neighbour.n1_valid[p]));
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
