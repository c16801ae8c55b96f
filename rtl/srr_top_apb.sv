module srr_top_apb
  import srr_top_pkg::*;
(
  input  logic        pclk,
  input  logic        reset_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output config_t     registers,
  output logic        commit,
  input  logic        pending,
  input  logic        busy
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_THRESH = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_ID = 12'h00c;
  localparam logic [31:0] ID_VALUE = 32'h5352_0001;

  logic access_ready;
  logic write;
  logic mapped;
  logic [31:0] read_value;

  assign write = psel && penable && pwrite && access_ready;
  assign mapped = paddr == ADDR_CTRL || paddr == ADDR_THRESH || paddr == ADDR_COMMIT || paddr == ADDR_ID;

  // register writes at the access phase
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      registers <= CONFIG_RESET;
    end else if (write) begin
      case (paddr)
        ADDR_CTRL: begin
          registers.test_enable <= pwdata[2:0];
          registers.square_size <= pwdata[5:4];
        end
        ADDR_THRESH: begin
          registers.thr_x <= pwdata[15:0];
          registers.thr_y <= pwdata[31:16];
        end
        default: ;
      endcase
    end
  end

  assign commit = write && paddr == ADDR_COMMIT;

  always_comb begin
    case (paddr)
      ADDR_CTRL:   read_value = {26'd0, registers.square_size, 1'b0, registers.test_enable};
      ADDR_THRESH: read_value = {registers.thr_y, registers.thr_x};
      ADDR_COMMIT: read_value = {30'd0, busy, pending};
      ADDR_ID:     read_value = ID_VALUE;
      default:     read_value = '0;
    endcase
  end

  // read data and error are registered a cycle ahead so the access phase drives them from flops
  // an access whose setup phase fell in reset waits one cycle for them
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
      access_ready <= 1'b0;
    end else if (psel && !(penable && access_ready)) begin
      prdata <= pwrite ? '0 : read_value;
      pslverr <= !mapped;
      access_ready <= 1'b1;
    end else begin
      prdata <= '0;
      pslverr <= 1'b0;
      access_ready <= 1'b0;
    end
  end

  assign pready = access_ready & reset_n;

endmodule
