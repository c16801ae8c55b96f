module srr_top
  import srr_top_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         trst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  input  logic         rast0_valid,
  input  logic [127:0] rast0_data,
  output logic         rast0_ready,

  input  logic         rast1_valid,
  input  logic [127:0] rast1_data,
  output logic         rast1_ready,

  input  logic         rast2_valid,
  input  logic [127:0] rast2_data,
  output logic         rast2_ready,

  input  logic         rast3_valid,
  input  logic [127:0] rast3_data,
  output logic         rast3_ready,

  output logic [1:0]   disp0_valid,
  output logic [255:0] disp0_quad,
  input  logic [1:0]   disp0_credit,

  output logic [1:0]   disp1_valid,
  output logic [255:0] disp1_quad,
  input  logic [1:0]   disp1_credit,

  output logic [1:0]   disp2_valid,
  output logic [255:0] disp2_quad,
  input  logic [1:0]   disp2_credit,

  output logic [1:0]   disp3_valid,
  output logic [255:0] disp3_quad,
  input  logic [1:0]   disp3_credit,

  output logic [1:0]   disp4_valid,
  output logic [255:0] disp4_quad,
  input  logic [1:0]   disp4_credit,

  output logic [1:0]   disp5_valid,
  output logic [255:0] disp5_quad,
  input  logic [1:0]   disp5_credit,

  output logic [1:0]   disp6_valid,
  output logic [255:0] disp6_quad,
  input  logic [1:0]   disp6_credit,

  output logic [1:0]   disp7_valid,
  output logic [255:0] disp7_quad,
  input  logic [1:0]   disp7_credit,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo
);

  logic core_reset_n;
  logic ready_reset_n;
  logic pclk_reset_n;

  logic [PORTS-1:0] rast_valid;
  logic [PORTS-1:0][127:0] rast_data;
  logic [PORTS-1:0] rast_ready;
  logic [PORTS-1:0] accepting;
  logic accept_enable;
  logic accept_gate;
  logic [PORTS-1:0] r1_valid;
  logic [PORTS-1:0][127:0] r1_data;
  logic [PORTS-1:0][11:0] r1_left_x;
  logic [PORTS-1:0][11:0] r1_up_y;
  logic [PORTS-1:0] disc_valid;
  logic [PORTS-1:0] disc;
  logic [PORTS-1:0] pop;
  logic [QUEUES-1:0] queue_open_next;
  logic [PORTS-1:0] head_valid;
  logic [PORTS-1:0][2:0] head_queue;
  logic [PORTS-1:0][127:0] head_data;
  logic [PORTS-1:0] port_empty;

  logic [QUEUES-1:0] bus_valid;
  logic [QUEUES-1:0][127:0] bus_data;
  logic [QUEUES-1:0] queue_valid;
  logic [QUEUES-1:0][127:0] queue_data;
  logic [QUEUES-1:0] distribution_empty;
  logic [QUEUES-1:0] credit_return;
  logic [QUEUES-1:0] slot_empty;

  logic [QUEUES-1:0] tile_rst_n;
  logic [QUEUES-1:0][2:0] tile_test_enable;
  logic [QUEUES-1:0] tile_valid;
  logic [QUEUES-1:0][127:0] tile_data;
  logic [QUEUES-1:0] tile_credit;

  config_t registers;
  core_config_t transfer;
  core_config_t shadow;
  logic commit;
  logic pending;
  logic busy;
  logic request;
  logic acknowledge;
  logic cfg_ok;

  logic mbist_run;
  logic mbist_block;
  logic mbist_done;
  logic [2*QUEUES-1:0] mbist_fail;
  logic test_active;
  logic test_write;
  logic test_read;
  logic [6:0] test_address;
  logic test_data;
  logic [2*QUEUES-1:0] test_fail;

  // reset synchronizers
  srr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // own copy for the ready gates, away from the wide reset tree
  srr_reset_sync u_ready_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ready_reset_n)
  );

  srr_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (pclk_reset_n)
  );

  // rasterizer ports

  assign rast_valid = {rast3_valid, rast2_valid, rast1_valid, rast0_valid};
  assign rast_data = {rast3_data, rast2_data, rast1_data, rast0_data};
  assign rast0_ready = rast_ready[0];
  assign rast1_ready = rast_ready[1];
  assign rast2_ready = rast_ready[2];
  assign rast3_ready = rast_ready[3];

  // the synchronizer output asserts at once, so no transfer is taken once reset is asserted
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      accept_gate <= 1'b0;
    end else begin
      accept_gate <= cfg_ok & !mbist_block;
    end
  end

  assign accept_enable = ready_reset_n & accept_gate;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    srr_top_port u_port (
      .clk           (clk),
      .reset_n       (core_reset_n),
      .scan_en       (scan_en),
      .accept_enable (accept_enable),
      .square_size   (shadow.square_size),
      .rast_valid    (rast_valid[p]),
      .rast_data     (rast_data[p]),
      .rast_ready    (rast_ready[p]),
      .accept        (accepting[p]),
      .r1_valid      (r1_valid[p]),
      .r1_data       (r1_data[p]),
      .r1_left_x     (r1_left_x[p]),
      .r1_up_y       (r1_up_y[p]),
      .disc_valid    (disc_valid[p]),
      .disc          (disc[p]),
      .queue_open_next (queue_open_next),
      .pop           (pop[p]),
      .head_valid    (head_valid[p]),
      .head_queue    (head_queue[p]),
      .head_data     (head_data[p]),
      .empty         (port_empty[p])
    );
  end

  srr_top_neighbour u_neighbour (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .accepting       (accepting),
    .valid           (r1_valid),
    .footprint       (r1_data),
    .left_x          (r1_left_x),
    .up_y            (r1_up_y),
    .config_set      (shadow),
    .disc_valid      (disc_valid),
    .disc            (disc)
  );

  // steering arbiter and queue buses
  srr_top_arbiter u_arbiter (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .head_valid    (head_valid),
    .head_queue    (head_queue),
    .head_data     (head_data),
    .pop           (pop),
    .queue_open_next (queue_open_next),
    .credit_return (credit_return),
    .bus_valid     (bus_valid),
    .bus_data      (bus_data)
  );

  for (genvar q = 0; q < QUEUES; q++) begin : g_distribution
    srr_top_distribution u_distribution (
      .clk       (clk),
      .reset_n   (core_reset_n),
      .scan_en   (scan_en),
      .in_valid  (bus_valid[q]),
      .in_data   (bus_data[q]),
      .out_valid (queue_valid[q]),
      .out_data  (queue_data[q]),
      .empty     (distribution_empty[q])
    );
  end

  // memory test bus
  // the controller sits at the centre and the slots reach 500 um along the band, so the bus takes
  // one register a slot on the way out and the fail flags one on the way back; the march's tail
  // waits for both
  logic [QUEUES-1:0] slot_test_active;
  logic [QUEUES-1:0] slot_test_write;
  logic [QUEUES-1:0] slot_test_read;
  logic [6:0] slot_test_address [QUEUES];
  logic [QUEUES-1:0] slot_test_data;
  logic [2*QUEUES-1:0] slot_test_fail;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slot_test_active <= '0;
      slot_test_write <= '0;
      slot_test_read <= '0;
      test_fail <= '0;
    end else begin
      slot_test_active <= {QUEUES{test_active}};
      slot_test_write <= {QUEUES{test_write}};
      slot_test_read <= {QUEUES{test_read}};
      test_fail <= slot_test_fail;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      slot_test_address[q] <= test_address;
    end
    slot_test_data <= {QUEUES{test_data}};
  end

  // queue slots

  srr_top_slot u_slot0 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .write_valid      (queue_valid[0]),
    .write_data       (queue_data[0]),
    .credit_return    (credit_return[0]),
    .test_enable      (shadow.test_enable),
    .tile_rst_n       (tile_rst_n[0]),
    .tile_test_enable (tile_test_enable[0]),
    .tile_valid       (tile_valid[0]),
    .tile_data        (tile_data[0]),
    .tile_credit      (tile_credit[0]),
    .test_active      (slot_test_active[0]),
    .test_write       (slot_test_write[0]),
    .test_read        (slot_test_read[0]),
    .test_address     (slot_test_address[0]),
    .test_data        (slot_test_data[0]),
    .test_fail        (slot_test_fail[1:0]),
    .empty            (slot_empty[0])
  );

  srr_top_slot u_slot1 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .write_valid      (queue_valid[1]),
    .write_data       (queue_data[1]),
    .credit_return    (credit_return[1]),
    .test_enable      (shadow.test_enable),
    .tile_rst_n       (tile_rst_n[1]),
    .tile_test_enable (tile_test_enable[1]),
    .tile_valid       (tile_valid[1]),
    .tile_data        (tile_data[1]),
    .tile_credit      (tile_credit[1]),
    .test_active      (slot_test_active[1]),
    .test_write       (slot_test_write[1]),
    .test_read        (slot_test_read[1]),
    .test_address     (slot_test_address[1]),
    .test_data        (slot_test_data[1]),
    .test_fail        (slot_test_fail[3:2]),
    .empty            (slot_empty[1])
  );

  srr_top_slot u_slot2 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .write_valid      (queue_valid[2]),
    .write_data       (queue_data[2]),
    .credit_return    (credit_return[2]),
    .test_enable      (shadow.test_enable),
    .tile_rst_n       (tile_rst_n[2]),
    .tile_test_enable (tile_test_enable[2]),
    .tile_valid       (tile_valid[2]),
    .tile_data        (tile_data[2]),
    .tile_credit      (tile_credit[2]),
    .test_active      (slot_test_active[2]),
    .test_write       (slot_test_write[2]),
    .test_read        (slot_test_read[2]),
    .test_address     (slot_test_address[2]),
    .test_data        (slot_test_data[2]),
    .test_fail        (slot_test_fail[5:4]),
    .empty            (slot_empty[2])
  );

  srr_top_slot u_slot3 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .write_valid      (queue_valid[3]),
    .write_data       (queue_data[3]),
    .credit_return    (credit_return[3]),
    .test_enable      (shadow.test_enable),
    .tile_rst_n       (tile_rst_n[3]),
    .tile_test_enable (tile_test_enable[3]),
    .tile_valid       (tile_valid[3]),
    .tile_data        (tile_data[3]),
    .tile_credit      (tile_credit[3]),
    .test_active      (slot_test_active[3]),
    .test_write       (slot_test_write[3]),
    .test_read        (slot_test_read[3]),
    .test_address     (slot_test_address[3]),
    .test_data        (slot_test_data[3]),
    .test_fail        (slot_test_fail[7:6]),
    .empty            (slot_empty[3])
  );

  srr_top_slot u_slot4 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .write_valid      (queue_valid[4]),
    .write_data       (queue_data[4]),
    .credit_return    (credit_return[4]),
    .test_enable      (shadow.test_enable),
    .tile_rst_n       (tile_rst_n[4]),
    .tile_test_enable (tile_test_enable[4]),
    .tile_valid       (tile_valid[4]),
    .tile_data        (tile_data[4]),
    .tile_credit      (tile_credit[4]),
    .test_active      (slot_test_active[4]),
    .test_write       (slot_test_write[4]),
    .test_read        (slot_test_read[4]),
    .test_address     (slot_test_address[4]),
    .test_data        (slot_test_data[4]),
    .test_fail        (slot_test_fail[9:8]),
    .empty            (slot_empty[4])
  );

  srr_top_slot u_slot5 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .write_valid      (queue_valid[5]),
    .write_data       (queue_data[5]),
    .credit_return    (credit_return[5]),
    .test_enable      (shadow.test_enable),
    .tile_rst_n       (tile_rst_n[5]),
    .tile_test_enable (tile_test_enable[5]),
    .tile_valid       (tile_valid[5]),
    .tile_data        (tile_data[5]),
    .tile_credit      (tile_credit[5]),
    .test_active      (slot_test_active[5]),
    .test_write       (slot_test_write[5]),
    .test_read        (slot_test_read[5]),
    .test_address     (slot_test_address[5]),
    .test_data        (slot_test_data[5]),
    .test_fail        (slot_test_fail[11:10]),
    .empty            (slot_empty[5])
  );

  srr_top_slot u_slot6 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .write_valid      (queue_valid[6]),
    .write_data       (queue_data[6]),
    .credit_return    (credit_return[6]),
    .test_enable      (shadow.test_enable),
    .tile_rst_n       (tile_rst_n[6]),
    .tile_test_enable (tile_test_enable[6]),
    .tile_valid       (tile_valid[6]),
    .tile_data        (tile_data[6]),
    .tile_credit      (tile_credit[6]),
    .test_active      (slot_test_active[6]),
    .test_write       (slot_test_write[6]),
    .test_read        (slot_test_read[6]),
    .test_address     (slot_test_address[6]),
    .test_data        (slot_test_data[6]),
    .test_fail        (slot_test_fail[13:12]),
    .empty            (slot_empty[6])
  );

  srr_top_slot u_slot7 (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .write_valid      (queue_valid[7]),
    .write_data       (queue_data[7]),
    .credit_return    (credit_return[7]),
    .test_enable      (shadow.test_enable),
    .tile_rst_n       (tile_rst_n[7]),
    .tile_test_enable (tile_test_enable[7]),
    .tile_valid       (tile_valid[7]),
    .tile_data        (tile_data[7]),
    .tile_credit      (tile_credit[7]),
    .test_active      (slot_test_active[7]),
    .test_write       (slot_test_write[7]),
    .test_read        (slot_test_read[7]),
    .test_address     (slot_test_address[7]),
    .test_data        (slot_test_data[7]),
    .test_fail        (slot_test_fail[15:14]),
    .empty            (slot_empty[7])
  );

  // tiles
  srr_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .in_valid        (tile_valid[0]),
    .in_data         (tile_data[0]),
    .in_credit       (tile_credit[0]),
    .cfg_test_enable (tile_test_enable[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .disp_valid      (disp0_valid),
    .disp_quad       (disp0_quad),
    .disp_credit     (disp0_credit)
  );

  srr_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .in_valid        (tile_valid[1]),
    .in_data         (tile_data[1]),
    .in_credit       (tile_credit[1]),
    .cfg_test_enable (tile_test_enable[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .disp_valid      (disp1_valid),
    .disp_quad       (disp1_quad),
    .disp_credit     (disp1_credit)
  );

  srr_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .in_valid        (tile_valid[2]),
    .in_data         (tile_data[2]),
    .in_credit       (tile_credit[2]),
    .cfg_test_enable (tile_test_enable[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .disp_valid      (disp2_valid),
    .disp_quad       (disp2_quad),
    .disp_credit     (disp2_credit)
  );

  srr_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .in_valid        (tile_valid[3]),
    .in_data         (tile_data[3]),
    .in_credit       (tile_credit[3]),
    .cfg_test_enable (tile_test_enable[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .disp_valid      (disp3_valid),
    .disp_quad       (disp3_quad),
    .disp_credit     (disp3_credit)
  );

  srr_tile u_tile4 (
    .clk             (clk),
    .rst_n           (tile_rst_n[4]),
    .in_valid        (tile_valid[4]),
    .in_data         (tile_data[4]),
    .in_credit       (tile_credit[4]),
    .cfg_test_enable (tile_test_enable[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .disp_valid      (disp4_valid),
    .disp_quad       (disp4_quad),
    .disp_credit     (disp4_credit)
  );

  srr_tile u_tile5 (
    .clk             (clk),
    .rst_n           (tile_rst_n[5]),
    .in_valid        (tile_valid[5]),
    .in_data         (tile_data[5]),
    .in_credit       (tile_credit[5]),
    .cfg_test_enable (tile_test_enable[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .disp_valid      (disp5_valid),
    .disp_quad       (disp5_quad),
    .disp_credit     (disp5_credit)
  );

  srr_tile u_tile6 (
    .clk             (clk),
    .rst_n           (tile_rst_n[6]),
    .in_valid        (tile_valid[6]),
    .in_data         (tile_data[6]),
    .in_credit       (tile_credit[6]),
    .cfg_test_enable (tile_test_enable[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[35:32]),
    .scan_out        (scan_out[35:32]),
    .disp_valid      (disp6_valid),
    .disp_quad       (disp6_quad),
    .disp_credit     (disp6_credit)
  );

  srr_tile u_tile7 (
    .clk             (clk),
    .rst_n           (tile_rst_n[7]),
    .in_valid        (tile_valid[7]),
    .in_data         (tile_data[7]),
    .in_credit       (tile_credit[7]),
    .cfg_test_enable (tile_test_enable[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[39:36]),
    .scan_out        (scan_out[39:36]),
    .disp_valid      (disp7_valid),
    .disp_quad       (disp7_quad),
    .disp_credit     (disp7_credit)
  );

  // chains of the top are stitched after synthesis
  assign scan_out[7:0] = '0;

  // configuration
  srr_top_apb u_apb (
    .pclk      (pclk),
    .reset_n   (pclk_reset_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .registers (registers),
    .commit    (commit),
    .pending   (pending),
    .busy      (busy)
  );

  srr_top_config_pclk u_config_pclk (
    .pclk        (pclk),
    .reset_n     (pclk_reset_n),
    .registers   (registers),
    .commit      (commit),
    .pending     (pending),
    .busy        (busy),
    .request     (request),
    .transfer    (transfer),
    .acknowledge (acknowledge),
    .core_ok     (cfg_ok)
  );

  srr_top_config_core u_config_core (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .request         (request),
    .transfer        (transfer),
    .acknowledge     (acknowledge),
    .pclk_reset_n    (pclk_reset_n),
    .cfg_ok          (cfg_ok),
    .shadow          (shadow)
  );

  // test access and memory test
  srr_top_tap u_tap (
    .tck     (tck),
    .reset_n (trst_n),
    .tms     (tap_tms),
    .tdi     (tap_tdi),
    .tdo     (tap_tdo),
    .run     (mbist_run),
    .done    (mbist_done),
    .fail    (mbist_fail)
  );

  srr_top_mbist u_mbist (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .run          (mbist_run),
    .idle         (&port_empty && &distribution_empty && &slot_empty),
    .block        (mbist_block),
    .test_active  (test_active),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_address (test_address),
    .test_data    (test_data),
    .test_fail    (test_fail),
    .done         (mbist_done),
    .fail         (mbist_fail)
  );

endmodule
