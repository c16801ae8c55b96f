module srr_tile_miter
  import srr_pkg::*;
(
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [2:0]   cfg_test_enable,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  input  logic [1:0]   disp_credit
);

  localparam int DEPTH = 10;
  localparam int ENTRY = 4;

  logic clk;
  logic first;
  logic checked;

  formal_clock u_clock (.phase (clk), .first, .checked);

  // rst_n is held low for the first four cycles
  always_comb begin
    if (!checked) begin
      assume (!rst_n);
    end
  end

  logic        gold_in_credit;
  logic [3:0]  gold_scan_out;
  logic [1:0]  gold_disp_valid;
  logic [255:0] gold_disp_quad;
  logic        mutant_in_credit;
  logic [3:0]  mutant_scan_out;
  logic [1:0]  mutant_disp_valid;
  logic [255:0] mutant_disp_quad;

  srr_tile gold (
    .clk, .rst_n, .in_valid, .in_data, .in_credit (gold_in_credit), .cfg_test_enable, .scan_en,
    .test_mode, .scan_in, .scan_out (gold_scan_out), .disp_valid (gold_disp_valid),
    .disp_quad (gold_disp_quad), .disp_credit
  );

  srr_tile_mutant mutant (
    .clk, .rst_n, .in_valid, .in_data, .in_credit (mutant_in_credit), .cfg_test_enable, .scan_en,
    .test_mode, .scan_in, .scan_out (mutant_scan_out), .disp_valid (mutant_disp_valid),
    .disp_quad (mutant_disp_quad), .disp_credit
  );

  // ports
  always_comb begin
    if (checked) begin
      assert (gold_in_credit == mutant_in_credit);
      assert (gold_scan_out == mutant_scan_out);
      assert (gold_disp_valid == mutant_disp_valid);
      assert (gold_disp_quad == mutant_disp_quad);
    end
  end

`ifndef PORTS_ONLY

  // registers outside the recirculation buffer are equal
  always_comb begin
    if (checked) begin
      assert (gold.rst_n_q == mutant.rst_n_q);
      assert (gold.test_enable == mutant.test_enable);
      assert (gold.in_valid_q == mutant.in_valid_q);
      assert (gold.in_data_q == mutant.in_data_q);

      assert (gold.u_input_buffer.write_select == mutant.u_input_buffer.write_select);
      assert (gold.u_input_buffer.read_select == mutant.u_input_buffer.read_select);
      assert (gold.u_input_buffer.fill == mutant.u_input_buffer.fill);
      assert (gold.u_input_buffer.credit_pulse == mutant.u_input_buffer.credit_pulse);

      assert (gold.u_test.test_valid == mutant.u_test.test_valid);
      assert (gold.u_test.test_fail == mutant.u_test.test_fail);
      assert (gold.u_test.test_quads == mutant.u_test.test_quads);
      assert (gold.u_test.test_payload == mutant.u_test.test_payload);
      assert (gold.u_test.split_valid == mutant.u_test.split_valid);
      assert (gold.u_test.split_entry == mutant.u_test.split_entry);
      assert (gold.u_test.u_test_clock_gate.u_icg.enable_latch
              == mutant.u_test.u_test_clock_gate.u_icg.enable_latch);
      assert (gold.u_test.u_split_clock_gate.u_icg.enable_latch
              == mutant.u_test.u_split_clock_gate.u_icg.enable_latch);

      assert (gold.u_loop.head_mask == mutant.u_loop.head_mask);
      assert (gold.u_loop.head_count == mutant.u_loop.head_count);
      assert (gold.u_loop.head_split == mutant.u_loop.head_split);
      assert (gold.u_loop.head_payload == mutant.u_loop.head_payload);
      assert (gold.u_loop.next_mask == mutant.u_loop.next_mask);
      assert (gold.u_loop.next_count == mutant.u_loop.next_count);
      assert (gold.u_loop.next_first == mutant.u_loop.next_first);
      assert (gold.u_loop.next_second == mutant.u_loop.next_second);
      assert (gold.u_loop.next_split == mutant.u_loop.next_split);
      assert (gold.u_loop.next_payload == mutant.u_loop.next_payload);
      assert (gold.u_loop.pick_valid == mutant.u_loop.pick_valid);
      assert (gold.u_loop.pick_lane0 == mutant.u_loop.pick_lane0);
      assert (gold.u_loop.pick_lane1 == mutant.u_loop.pick_lane1);
      assert (gold.u_loop.u_head_clock_gate.u_icg.enable_latch
              == mutant.u_loop.u_head_clock_gate.u_icg.enable_latch);
      assert (gold.u_loop.u_next_clock_gate.u_icg.enable_latch
              == mutant.u_loop.u_next_clock_gate.u_icg.enable_latch);
      assert (gold.u_loop.u_pick_clock_gate0.u_icg.enable_latch
              == mutant.u_loop.u_pick_clock_gate0.u_icg.enable_latch);
      assert (gold.u_loop.u_pick_clock_gate1.u_icg.enable_latch
              == mutant.u_loop.u_pick_clock_gate1.u_icg.enable_latch);

      assert (gold.u_dispatch.credit_return == mutant.u_dispatch.credit_return);
      assert (gold.u_dispatch.credit == mutant.u_dispatch.credit);
      assert (gold.u_dispatch.disp_valid == mutant.u_dispatch.disp_valid);
      assert (gold.u_dispatch.quad0 == mutant.u_dispatch.quad0);
      assert (gold.u_dispatch.quad1 == mutant.u_dispatch.quad1);
      assert (gold.u_dispatch.u_quad_clock_gate0.u_icg.enable_latch
              == mutant.u_dispatch.u_quad_clock_gate0.u_icg.enable_latch);
      assert (gold.u_dispatch.u_quad_clock_gate1.u_icg.enable_latch
              == mutant.u_dispatch.u_quad_clock_gate1.u_icg.enable_latch);

      assert (gold.u_recirc_buffer.write_select == mutant.u_recirc_buffer.write_select);
      assert (gold.u_recirc_buffer.read_select == mutant.u_recirc_buffer.read_select);
      assert (gold.u_recirc_buffer.fill == mutant.u_recirc_buffer.fill);
    end
  end

  for (genvar i = 0; i < IN_DEPTH; i++) begin : g_input_entry
    always_comb begin
      if (checked) begin
        assert (gold.u_input_buffer.g_entry[i].stored == mutant.u_input_buffer.g_entry[i].stored);
        assert (gold.u_input_buffer.g_entry[i].u_clock_gate.u_icg.enable_latch
                == mutant.u_input_buffer.g_entry[i].u_clock_gate.u_icg.enable_latch);
      end
    end
  end

  // recirculation pointers: one-hot, the write pointer fill entries past the read pointer
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] write_select;
  logic [3:0] fill;
  logic [3:0] read_index;
  logic [3:0] live_count [DEPTH];

  assign read_select = gold.u_recirc_buffer.read_select;
  assign write_select = gold.u_recirc_buffer.write_select;
  assign fill = gold.u_recirc_buffer.fill;

  always_comb begin
    read_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        read_index = 4'(i);
      end
    end
  end

  // entry i is live when it lies fewer than fill places past the read pointer
  for (genvar i = 0; i < DEPTH; i++) begin : g_offset
    assign live_count[i] = (4'(i) >= read_index) ? 4'(i) - read_index : 4'(i) + 4'(DEPTH) - read_index;
  end

  always_comb begin
    if (checked) begin
      assert (read_select != '0 && (read_select & (read_select - 1'b1)) == '0);
      assert (fill <= 4'(DEPTH));
      for (int i = 0; i < DEPTH; i++) begin
        assert (write_select[i] == (live_count[i] == ((fill == 4'(DEPTH)) ? 4'd0 : fill)));
      end
    end
  end

  // every entry but the mutated one is equal, and that one is equal while it is live
  for (genvar i = 0; i < DEPTH; i++) begin : g_recirc_entry
    always_comb begin
      if (checked) begin
        if (i != ENTRY || live_count[i] < fill) begin
          assert (gold.u_recirc_buffer.g_entry[i].held == mutant.u_recirc_buffer.g_entry[i].held);
        end
        if (i != ENTRY) begin
          assert (gold.u_recirc_buffer.g_entry[i].u_clock_gate.u_icg.enable_latch
                  == mutant.u_recirc_buffer.g_entry[i].u_clock_gate.u_icg.enable_latch);
        end
      end
    end
  end

`endif

endmodule
