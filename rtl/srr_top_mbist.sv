module srr_top_mbist
  import srr_top_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                run,
  input  logic                idle,

  output logic                block,
  output logic                test_active,
  output logic                test_write,
  output logic                test_read,
  output logic [6:0]          test_address,
  output logic                test_data,
  input  logic [2*QUEUES-1:0] test_fail,

  output logic                done,
  output logic [2*QUEUES-1:0] fail
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_MARCH,
    STATE_TAIL
  } state_t;

  localparam int LAST_ELEMENT = 5;

  state_t state;
  logic run_sync;
  logic run_previous;
  logic idle_q;
  logic [2:0] element;
  logic [6:0] address_count;
  logic write_phase;
  logic [2:0] tail_count;
  logic [1:0] idle_count;

  logic element_reads;
  logic element_writes;
  logic element_down;
  logic read_value;
  logic write_value;
  logic address_last;

  // run level from the test clock; it and its edge register keep sampling through a core reset
  srr_sync u_run_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .async_in (run),
    .sync_out (run_sync)
  );

  always_ff @(posedge clk) begin
    run_previous <= run_sync;
    idle_q <= idle;
  end

  assign block = run_sync;

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  always_comb begin
    element_reads = element != 3'd0;
    element_writes = element != 3'(LAST_ELEMENT);
    element_down = element == 3'd3 || element == 3'd4;
    read_value = element == 3'd2 || element == 3'd4;
    write_value = element == 3'd1 || element == 3'd3;
  end

  assign address_last = address_count == 7'd127;
  assign test_active = state == STATE_MARCH || state == STATE_TAIL;
  assign test_read = state == STATE_MARCH && !write_phase;
  assign test_write = state == STATE_MARCH && write_phase;
  assign test_address = element_down ? ~address_count : address_count;
  assign test_data = write_phase ? write_value : read_value;

  // sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      element <= '0;
      address_count <= '0;
      write_phase <= 1'b0;
      tail_count <= '0;
      idle_count <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (run_sync && !run_previous) begin
            state <= STATE_DRAIN;
            idle_count <= '0;
            done <= 1'b0;
          end
        end

        // ready falls a cycle after the block, so a footprint can still enter the ingress while the
        // rest is empty: the march waits for four idle cycles in a row, longer than that gap
        STATE_DRAIN: begin
          if (!run_sync) begin
            state <= STATE_IDLE;
          end else if (!idle_q) begin
            idle_count <= '0;
          end else if (idle_count != 2'd3) begin
            idle_count <= idle_count + 2'd1;
          end else begin
            state <= STATE_MARCH;
            element <= '0;
            address_count <= '0;
            write_phase <= 1'b1;
          end
        end

        STATE_MARCH: begin
          if (!run_sync) begin
            state <= STATE_IDLE;
          end else if (element_reads && element_writes && !write_phase) begin
            write_phase <= 1'b1;
          end else begin
            address_count <= address_count + 7'd1;
            write_phase <= !element_reads;
            if (address_last) begin
              write_phase <= 1'b0;
              if (element == 3'(LAST_ELEMENT)) begin
                state <= STATE_TAIL;
                tail_count <= '0;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end

        STATE_TAIL: begin
          if (!run_sync) begin
            state <= STATE_IDLE;
          end else begin
            tail_count <= tail_count + 3'd1;
            if (tail_count == 3'd7) begin
              state <= STATE_IDLE;
              done <= 1'b1;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

    end
  end

  // fail bits are cleared at a start and kept through a core reset, so a status read that still
  // sees done through its synchronizer takes the finished run's bits with it
  always_ff @(posedge clk) begin
    if (reset_n && run_sync && !run_previous && state == STATE_IDLE) begin
      fail <= '0;
    end else if (test_active) begin
      fail <= fail | test_fail;
    end
  end

endmodule
