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

`define SLOT(name) \
  `BOX(name.u_ram.u_lo) `BOX(name.u_ram.u_hi) \
  `SAME(name.local_active) `SAME(name.local_write) `SAME(name.local_read) \
  `SAME(name.write_pointer) `SAME(name.read_pointer) `SAME(name.count) `SAME(name.tile_credits) \
  `SAME(name.read_valid) `SAME(name.credit_return) `SAME(name.tile_valid) `SAME(name.tile_data) \
  `SAME(name.tile_rst_n) `SAME(name.tile_test_enable) `LATCH(name.u_q2_gate) \
  `SAME(name.u_ram.compare) `SAME(name.u_ram.test_fail)

  always_comb begin
    `SLOT(u_slot0) `SLOT(u_slot1) `SLOT(u_slot2) `SLOT(u_slot3)
    `SLOT(u_slot4) `SLOT(u_slot5) `SLOT(u_slot6) `SLOT(u_slot7)
  end

  // the march element and what it drives are equal while the march or its tail runs
  always_comb begin
    `SAME(u_mbist.idle_q) `SAME(u_mbist.idle_count)
    `ALIKE(u_mbist.element)
    if (invariants && gold.u_mbist.test_active) begin
      assert (gold.u_mbist.element == mutant.u_mbist.element);
    end
    `ALIKE(slot_test_data)
    `SAME(slot_test_read)
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_test_bus
    always_comb begin
      `ALIKE(slot_test_address[q])
      if (invariants && gold.slot_test_active[q]) begin
        assert (gold.slot_test_address[q] == mutant.slot_test_address[q]);
        assert (gold.slot_test_data[q] == mutant.slot_test_data[q]);
      end
    end
  end

`define SLOT_TEST(name) \
  `ALIKE(name.local_address) `ALIKE(name.local_data) `ALIKE(name.u_ram.expect_data) \
  if (invariants && gold.name.local_active) begin \
    assert (gold.name.local_address == mutant.name.local_address); \
    assert (gold.name.local_data == mutant.name.local_data); \
  end \
  if (invariants && gold.name.u_ram.compare) begin \
    assert (gold.name.u_ram.expect_data == mutant.name.u_ram.expect_data); \
  end

  always_comb begin
    `SLOT_TEST(u_slot0) `SLOT_TEST(u_slot1) `SLOT_TEST(u_slot2) `SLOT_TEST(u_slot3)
    `SLOT_TEST(u_slot4) `SLOT_TEST(u_slot5) `SLOT_TEST(u_slot6) `SLOT_TEST(u_slot7)
  end

endmodule
