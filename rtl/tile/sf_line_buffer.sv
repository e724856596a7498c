// Line buffer of 128 lines of two beats on four 64x256 SRAMs. A beat of line L is held in SRAM
// {L[0], beat} at word L[6:1], so the two beats of a line sit in different SRAMs. Each cycle takes the
// ingress write, which always wins its SRAM, and one read from each mesh port on the other SRAMs, with
// round-robin among ports that want the same SRAM. The data of a granted read is returned on that port's
// lane in the next cycle, and is zero when the port had no read granted.
module sf_line_buffer
  import sf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // ingress write
  input  logic                            write_valid,
  input  logic [LINE_BITS-1:0]            write_line,
  input  logic                            write_beat,
  input  logic [BEAT_BITS-1:0]            write_data,

  // mesh port reads
  input  logic [PORTS-1:0]                read_valid,
  input  logic [PORTS-1:0][LINE_BITS-1:0] read_line,
  input  logic [PORTS-1:0]                read_beat,
  output logic [PORTS-1:0]                read_grant,
  output logic [PORTS-1:0][BEAT_BITS-1:0] read_data,

  // memory BIST
  input  logic                            bist_start,
  output logic                            bist_done,
  output logic [3:0]                      bist_fail
);

  localparam int SRAMS = 4;
  localparam int WORD_BITS = LINE_BITS - 1;

  function automatic logic [PORTS-1:0] lowest(input logic [PORTS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // SRAM of each access
  logic [SRAMS-1:0]                write_sram;
  logic [PORTS-1:0][SRAMS-1:0]     read_sram;
  logic [PORTS-1:0][WORD_BITS-1:0] read_word;
  logic [SRAMS-1:0][PORTS-1:0]     request;
  logic [SRAMS-1:0][PORTS-1:0]     grant;

  assign write_sram = write_valid ? SRAMS'(1) << {write_line[0], write_beat} : '0;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [SRAMS-1:0] granted;

    assign read_sram[port] = read_valid[port] ? SRAMS'(1) << {read_line[port][0], read_beat[port]} : '0;
    assign read_word[port] = read_line[port][LINE_BITS-1:1];

    for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
      assign request[sram][port] = read_sram[port][sram] & ~write_sram[sram];
      assign granted[sram] = grant[sram][port];
    end

    assign read_grant[port] = granted != '0;
  end

  // read arbitration and functional SRAM access
  // Each SRAM keeps a mask of the ports after its last winner. The lowest requesting port in the mask wins,
  // or the lowest requesting port when none is in the mask.
  logic [SRAMS-1:0]                access_ce;
  logic [SRAMS-1:0]                access_we;
  logic [SRAMS-1:0][WORD_BITS-1:0] access_addr;

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_arbiter
    logic [PORTS-1:0] masked;
    logic [PORTS-1:0] winner;
    logic [PORTS-1:0] after_q;

    assign masked = request[sram] & after_q;
    assign winner = (masked != '0) ? lowest(masked) : lowest(request[sram]);
    assign grant[sram] = winner;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        after_q <= '0;
      end else if (winner != '0) begin
        after_q <= ~(winner | (winner - 1'b1));
      end
    end

    logic [WORD_BITS-1:0] write_address;
    logic [WORD_BITS-1:0] address;

    assign write_address = {WORD_BITS{write_sram[sram]}} & write_line[LINE_BITS-1:1];

    always_comb begin
      address = write_address;
      for (int port = 0; port < PORTS; port++) begin
        address = address | ({WORD_BITS{winner[port]}} & read_word[port]);
      end
    end

    assign access_addr[sram] = address;

    assign access_ce[sram] = write_sram[sram] | (request[sram] != '0);
    assign access_we[sram] = write_sram[sram];
  end

  // BIST port mux and SRAMs
  // The buffer has no read register, so BIST checks the SRAM outputs one edge after the read. The
  // power sequencer starts BIST only while no traffic is accepted, so no read is granted meanwhile.
  logic [SRAMS-1:0]                 sram_ce;
  logic [SRAMS-1:0]                 sram_we;
  logic [SRAMS-1:0][WORD_BITS-1:0]  sram_addr;
  logic [SRAMS-1:0][BEAT_BITS-1:0]  sram_wdata;
  logic [SRAMS-1:0][BEAT_BITS-1:0]  sram_rdata;

  // The engine holds done and its fail bits until its reset, and rst_n here is the core reset alone, so
  // each rising edge of bist_start resets the engine for one cycle. It then starts in the next cycle, and
  // every bring-up with BIST tests the four SRAMs again. A bank's engines are reset with their bank.
  logic bist_start_q;
  logic bist_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  assign bist_rst_n = rst_n && !(bist_start && !bist_start_q);

  sf_mem_bist #(
    .DEPTH        (LINES / 2),
    .WIDTH        (BEAT_BITS),
    .MEMORIES     (SRAMS),
    .READ_LATENCY (1)
  ) u_bist (
    .clk        (clk),
    .rst_n      (bist_rst_n),
    .start      (bist_start),
    .func_ce    (access_ce),
    .func_we    (access_we),
    .func_addr  (access_addr),
    .func_wdata ({SRAMS{write_data}}),
    .mem_ce     (sram_ce),
    .mem_we     (sram_we),
    .mem_addr   (sram_addr),
    .mem_wdata  (sram_wdata),
    .read_data  (sram_rdata),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
    sf_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce[sram]),
      .we    (sram_we[sram]),
      .addr  (sram_addr[sram]),
      .wdata (sram_wdata[sram]),
      .rdata (sram_rdata[sram])
    );
  end

  // read data return
  for (genvar port = 0; port < PORTS; port++) begin : g_return
    logic [SRAMS-1:0] selected_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        selected_q <= '0;
      end else begin
        selected_q <= g_port[port].granted;
      end
    end

    logic [BEAT_BITS-1:0] selected_data;

    always_comb begin
      selected_data = '0;
      for (int sram = 0; sram < SRAMS; sram++) begin
        selected_data = selected_data | ({BEAT_BITS{selected_q[sram]}} & sram_rdata[sram]);
      end
    end

    assign read_data[port] = selected_data;
  end

endmodule
