// APB registers and their crossings between pclk and clk_core.
// The slave completes every transfer without wait states. CTRL crosses to clk_core as a
// quasi-static bit, and CLEAR as a level request that clk_core acknowledges, so a reset of
// either side leaves the clear done once or not at all. Status crosses bit by bit, the
// parity count in Gray code, and BIST_FAIL is captured once the synchronized BIST_DONE is seen.
module sf_apb_regs (
  // APB on pclk
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  // Writes define bit 0 only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // clk_core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  seq_state,
  input  logic        pwr_fatal,
  input  logic        perr_sticky,
  input  logic [7:0]  perr_count,
  input  logic        bist_done,
  input  logic [19:0] bist_fail,
  output logic        bist_enable,
  output logic        perr_clear
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h010;
  localparam logic [11:0] ADDR_PERR_COUNT = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5346_0001;

  // address decode
  logic access;
  logic write;
  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_clear;
  logic hit_bist_fail;
  logic hit_perr_count;
  logic mapped;
  logic read_only;

  assign access = psel && penable;
  assign write = access && pwrite;
  assign hit_id = paddr == ADDR_ID;
  assign hit_ctrl = paddr == ADDR_CTRL;
  assign hit_status = paddr == ADDR_STATUS;
  assign hit_clear = paddr == ADDR_CLEAR;
  assign hit_bist_fail = paddr == ADDR_BIST_FAIL;
  assign hit_perr_count = paddr == ADDR_PERR_COUNT;
  assign mapped = hit_id || hit_ctrl || hit_status || hit_clear || hit_bist_fail || hit_perr_count;
  assign read_only = hit_id || hit_status || hit_bist_fail || hit_perr_count;

  assign pready = 1'b1;
  assign pslverr = access && (!mapped || (pwrite && read_only));

  // CTRL
  logic ctrl_bist_en;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ctrl_bist_en <= 1'b0;
    end else if (write && hit_ctrl) begin
      ctrl_bist_en <= pwdata[0];
    end
  end

  sf_sync u_sync_bist_en (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ctrl_bist_en),
    .sync_out (bist_enable)
  );

  // CLEAR request on pclk: a write while a request is out is kept pending and
  // starts a second request once the first has been acknowledged and withdrawn
  logic clear_write;
  logic clear_pending;
  logic clear_req;
  logic clear_ack_sync;
  logic clear_start;

  assign clear_write = write && hit_clear && pwdata[0];
  assign clear_start = (clear_pending || clear_write) && !clear_req && !clear_ack_sync;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      clear_pending <= 1'b0;
      clear_req <= 1'b0;
    end else begin
      clear_pending <= (clear_pending || clear_write) && !clear_start;
      if (clear_start) begin
        clear_req <= 1'b1;
      end else if (clear_ack_sync) begin
        clear_req <= 1'b0;
      end
    end
  end

  // CLEAR on clk_core: one clear pulse at each rising request, acknowledged by level
  logic clear_req_sync;
  logic clear_ack;

  sf_sync u_sync_clear_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (clear_req),
    .sync_out (clear_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_req_sync;
    end
  end

  assign perr_clear = clear_req_sync && !clear_ack;

  sf_sync u_sync_clear_ack (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (clear_ack),
    .sync_out (clear_ack_sync)
  );

  // status bits and parity count
  logic [3:0] state_sync;
  logic fatal_sync;
  logic perr_sync;
  logic bist_done_sync;
  logic [7:0] count_gray_sync;

  sf_sync #(
    .WIDTH (15)
  ) u_sync_status (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in ({seq_state, pwr_fatal, perr_sticky, bist_done, perr_count}),
    .sync_out ({state_sync, fatal_sync, perr_sync, bist_done_sync, count_gray_sync})
  );

  logic [7:0] perr_count_binary;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      perr_count_binary[bit_index] = ^(count_gray_sync >> bit_index);
    end
  end

  // BIST results: the failure bits are held in clk_core from before BIST_DONE
  // rises until well after it falls, so they are sampled only while it is seen high
  logic bist_done_seen;
  logic [19:0] bist_fail_held;
  logic bist_pass;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      bist_done_seen <= 1'b0;
      bist_fail_held <= '0;
    end else begin
      bist_done_seen <= bist_done_sync;
      if (bist_done_sync) begin
        bist_fail_held <= bist_fail;
      end
    end
  end

  assign bist_pass = bist_done_seen && bist_fail_held == '0;

  // read data
  always_comb begin
    prdata = '0;
    if (hit_id) begin
      prdata = ID_VALUE;
    end
    if (hit_ctrl) begin
      prdata[0] = ctrl_bist_en;
    end
    if (hit_status) begin
      prdata[7:0] = {bist_pass, bist_done_seen, perr_sync, fatal_sync, state_sync};
    end
    if (hit_bist_fail) begin
      prdata[19:0] = bist_fail_held;
    end
    if (hit_perr_count) begin
      prdata[7:0] = perr_count_binary;
    end
  end

endmodule
