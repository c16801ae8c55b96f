module srr_top_arbiter
  import srr_top_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,

  input  logic [PORTS-1:0]             head_valid,
  input  logic [PORTS-1:0][2:0]        head_queue,
  input  logic [PORTS-1:0][127:0]      head_data,
  output logic [PORTS-1:0]             pop,
  output logic [QUEUES-1:0]            queue_open_next,

  input  logic [QUEUES-1:0]            credit_return,
  output logic [QUEUES-1:0]            bus_valid,
  output logic [QUEUES-1:0][127:0]     bus_data
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH) + 1;

  logic [QUEUES-1:0] credit_return_q;
  logic [QUEUES-1:0][CREDIT_WIDTH-1:0] credit;
  logic [QUEUES-1:0][CREDIT_WIDTH-1:0] credit_next;
  logic [QUEUES-1:0] credit_available;
  logic [QUEUES-1:0] credit_plenty;
  logic [QUEUES-1:0][1:0] pointer;
  logic [QUEUES-1:0][PORTS-1:0] request;
  logic [QUEUES-1:0][PORTS-1:0] grant;
  logic [QUEUES-1:0][1:0] granted_port;

  // requests and round robin grant per queue
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[q][p] = head_valid[p] && head_queue[p] == 3'(q) && credit_available[q];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [1:0] candidate;
      logic taken;
      grant[q] = '0;
      granted_port[q] = '0;
      taken = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        candidate = pointer[q] + 2'(k);
        if (!taken && request[q][candidate]) begin
          grant[q][candidate] = 1'b1;
          granted_port[q] = candidate;
          taken = 1'b1;
        end
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pop |= grant[q];
    end
  end

  // queue bus data
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      bus_valid[q] = |grant[q];
      bus_data[q] = '0;
      for (int p = 0; p < PORTS; p++) begin
        bus_data[q] |= {128{grant[q][p]}} & head_data[p];
      end
    end
  end

  // a queue has a credit in the next cycle unless its last one is taken now and none returns
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_open_next[q] = credit_return_q[q] || credit_plenty[q] || (credit_available[q] && !bus_valid[q]);
    end
  end

  // pointers and queue credits
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      credit_next[q] = credit[q] - CREDIT_WIDTH'(bus_valid[q]) + CREDIT_WIDTH'(credit_return_q[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return_q <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        credit[q] <= CREDIT_WIDTH'(QUEUE_DEPTH);
        credit_available[q] <= 1'b1;
        credit_plenty[q] <= 1'b1;
        pointer[q] <= '0;
      end
    end else begin
      credit_return_q <= credit_return;
      for (int q = 0; q < QUEUES; q++) begin
        credit[q] <= credit_next[q];
        credit_available[q] <= credit_next[q] != '0;
        credit_plenty[q] <= credit_next[q] > CREDIT_WIDTH'(1);
        if (bus_valid[q]) begin
          pointer[q] <= granted_port[q] + 2'd1;
        end
      end
    end
  end

endmodule
