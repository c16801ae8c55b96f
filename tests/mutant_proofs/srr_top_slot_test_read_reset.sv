`include "srr_top_miter.svh"

  // the ingress as boxes; the slots stay, with their SRAMs as boxes
  always_comb begin
    `BOX(g_port[0].u_port) `BOX(g_port[1].u_port) `BOX(g_port[2].u_port) `BOX(g_port[3].u_port)
    `BOX(u_neighbour) `BOX(u_arbiter)
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue_box
    always_comb begin
      `BOX(g_distribution[q].u_distribution)
    end
  end

  always_comb begin
    `SAME(u_mbist.idle_q) `SAME(u_mbist.idle_count) `SAME(u_mbist.element) `SAME(slot_test_data)
  end

  // the read strobe may differ only where the active bit beside it is clear, on the test bus and in
  // each slot
  for (genvar q = 0; q < QUEUES; q++) begin : g_test_bus
    always_comb begin
      `SAME(slot_test_address[q])
      `ALIKE(slot_test_read[q])
      if (invariants && gold.slot_test_active[q]) begin
        assert (gold.slot_test_read[q] == mutant.slot_test_read[q]);
      end
    end
  end

`define SLOT(name) \
  `BOX(name.u_ram.u_lo) `BOX(name.u_ram.u_hi) \
  `SAME(name.local_active) `SAME(name.local_write) `ALIKE(name.local_read) \
  `SAME(name.local_address) `SAME(name.local_data) \
  `SAME(name.write_pointer) `SAME(name.read_pointer) `SAME(name.count) `SAME(name.tile_credits) \
  `SAME(name.read_valid) `SAME(name.credit_return) `SAME(name.tile_valid) `SAME(name.tile_data) \
  `SAME(name.tile_rst_n) `SAME(name.tile_test_enable) `LATCH(name.u_q2_gate) \
  `SAME(name.u_ram.compare) `SAME(name.u_ram.expect_data) `SAME(name.u_ram.test_fail) \
  if (invariants && gold.name.local_active) begin \
    assert (gold.name.local_read == mutant.name.local_read); \
  end

  always_comb begin
    `SLOT(u_slot0) `SLOT(u_slot1) `SLOT(u_slot2) `SLOT(u_slot3)
    `SLOT(u_slot4) `SLOT(u_slot5) `SLOT(u_slot6) `SLOT(u_slot7)
  end

endmodule
