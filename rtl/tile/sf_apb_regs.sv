// APB registers and their crossings between pclk and clk_core.
// CTRL crosses to clk_core as a quasi-static bit, and CLEAR as a level request that clk_core
// acknowledges, so a reset of either side leaves the clear done once or not at all. The status
// fields cross together as one snapshot that clk_core takes on a toggle request from pclk, so a
// read shows them all from one clk_core cycle.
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
  assign hit_id = paddr == ADDR_ID;
  assign hit_ctrl = paddr == ADDR_CTRL;
  assign hit_status = paddr == ADDR_STATUS;
  assign hit_clear = paddr == ADDR_CLEAR;
  assign hit_bist_fail = paddr == ADDR_BIST_FAIL;
  assign hit_perr_count = paddr == ADDR_PERR_COUNT;
  assign mapped = hit_id || hit_ctrl || hit_status || hit_clear || hit_bist_fail || hit_perr_count;
  assign read_only = hit_id || hit_status || hit_bist_fail || hit_perr_count;

  // Status reads wait for the first snapshot after presetn. While the port is in reset,
  // every transfer ends at once with an error, because the reset holds off its writes.
  logic status_read;
  logic status_valid;
  logic complete;

  assign status_read = !pwrite && (hit_status || hit_bist_fail || hit_perr_count);
  assign pready = !prst_n || status_valid || !status_read;
  assign complete = access && pready;
  assign pslverr = complete && (!prst_n || !mapped || (pwrite && read_only));

  assign write = complete && pwrite;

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

  // status snapshot on clk_core
  // These registers have no reset, so that the snapshots go on through rst_core_n and show
  // its reset values. The pclk request reaches them two cycles after power-up.
  localparam int STATUS_BITS = 4 + 1 + 1 + 1 + 8 + 20;

  logic snap_req;
  logic snap_req_sync;
  logic snap_ack;
  logic [STATUS_BITS-1:0] snapshot;

  sf_sync u_sync_snap_req (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (snap_req),
    .sync_out (snap_req_sync)
  );

  always_ff @(posedge clk) begin
    snap_ack <= snap_req_sync;
    if (snap_req_sync != snap_ack) begin
      snapshot <= {seq_state, pwr_fatal, perr_sticky, bist_done, perr_count, bist_fail};
    end
  end

  // status snapshot on pclk
  // A request goes out whenever the last one is acknowledged, and its snapshot is loaded
  // then. The first acknowledge after presetn may be an old one, so it is not loaded.
  logic snap_ack_sync;
  logic snap_done;
  logic snap_sent;
  logic [STATUS_BITS-1:0] shown;

  sf_sync u_sync_snap_ack (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (snap_ack),
    .sync_out (snap_ack_sync)
  );

  assign snap_done = snap_ack_sync == snap_req;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      snap_req <= 1'b0;
      snap_sent <= 1'b0;
      status_valid <= 1'b0;
      shown <= '0;
    end else if (snap_done) begin
      snap_req <= !snap_req;
      snap_sent <= 1'b1;
      if (snap_sent) begin
        status_valid <= 1'b1;
        shown <= snapshot;
      end
    end
  end

  logic [3:0] state_shown;
  logic fatal_shown;
  logic perr_shown;
  logic bist_done_shown;
  logic [7:0] count_shown;
  logic [19:0] bist_fail_shown;
  logic bist_pass;

  assign {state_shown, fatal_shown, perr_shown, bist_done_shown, count_shown, bist_fail_shown} = shown;
  assign bist_pass = bist_done_shown && bist_fail_shown == '0;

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
      prdata[7:0] = {bist_pass, bist_done_shown, perr_shown, fatal_shown, state_shown};
    end
    if (hit_bist_fail) begin
      prdata[19:0] = bist_fail_shown;
    end
    if (hit_perr_count) begin
      prdata[7:0] = count_shown;
    end
  end

endmodule
