// March C- memory BIST for a group of single-port SRAMs tested in parallel. While it runs it takes over the SRAM
// ports through a mux and applies the elements (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and
// (r0) with solid data, one operation a cycle. Read data is checked READ_LATENCY edges after the read edge, from the
// owner's read register, and each SRAM has a sticky fail bit. Done stays high until rst_n.
module sf_mem_bist #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 128,
  parameter int MEMORIES = 4,
  parameter int READ_LATENCY = 2,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 start,

  // functional ports
  input  logic [MEMORIES-1:0]                  func_ce,
  input  logic [MEMORIES-1:0]                  func_we,
  input  logic [MEMORIES-1:0][ADDR_BITS-1:0]   func_addr,
  input  logic [MEMORIES-1:0][WIDTH-1:0]       func_wdata,

  // SRAM ports
  output logic [MEMORIES-1:0]                  mem_ce,
  output logic [MEMORIES-1:0]                  mem_we,
  output logic [MEMORIES-1:0][ADDR_BITS-1:0]   mem_addr,
  output logic [MEMORIES-1:0][WIDTH-1:0]       mem_wdata,
  input  logic [MEMORIES-1:0][WIDTH-1:0]       read_data,

  // result
  output logic                                 done,
  output logic [MEMORIES-1:0]                  fail
);

  localparam logic [ADDR_BITS-1:0] TOP = ADDR_BITS'(DEPTH - 1);

  logic running;
  logic draining;
  logic [2:0] element;
  logic [ADDR_BITS-1:0] address;
  logic second;
  logic [READ_LATENCY-1:0] check_pipe;
  logic [READ_LATENCY-1:0] expect_pipe;
  logic [MEMORIES-1:0] mismatch;

  // operation of this cycle
  logic pair_element;
  logic op_read;
  logic op_write;
  logic read_value;
  logic write_value;
  logic descending;
  logic address_done;
  logic last_address;

  assign pair_element = element >= 3'd1 && element <= 3'd4;
  assign op_read = running && (element == 3'd5 || (pair_element && !second));
  assign op_write = running && (element == 3'd0 || (pair_element && second));
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign descending = element == 3'd3 || element == 3'd4;
  assign address_done = !pair_element || second;
  assign last_address = descending ? address == '0 : address == TOP;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      done <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (pair_element) begin
        second <= !second;
      end
      if (address_done) begin
        if (!last_address) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (element == 3'd5) begin
          running <= 1'b0;
          draining <= 1'b1;
        end else begin
          element <= element + 1'b1;
          address <= element == 3'd2 || element == 3'd3 ? TOP : '0;
        end
      end
    end else if (draining) begin
      if (check_pipe == '0) begin
        draining <= 1'b0;
        done <= 1'b1;
      end
    end else if (start && !done) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end
  end

  // read check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pipe <= '0;
      expect_pipe <= '0;
      fail <= '0;
    end else begin
      check_pipe <= READ_LATENCY'({check_pipe, op_read});
      expect_pipe <= READ_LATENCY'({expect_pipe, read_value});
      if (check_pipe[READ_LATENCY-1]) begin
        fail <= fail | mismatch;
      end
    end
  end

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    assign mismatch[memory] = expect_pipe[READ_LATENCY-1] ? !(&read_data[memory]) : |read_data[memory];

    // port mux
    assign mem_ce[memory] = running ? op_read || op_write : func_ce[memory];
    assign mem_we[memory] = running ? op_write : func_we[memory];
    assign mem_addr[memory] = running ? address : func_addr[memory];
    assign mem_wdata[memory] = running ? {WIDTH{write_value}} : func_wdata[memory];
  end

endmodule
