// Utahite-SF gateway tile: four filter banks and the response distributor around them.
// Link responses enter the ingress, their data waits in the line buffer, and each header is
// looked up in the bank of its address through a registered, credited bank port. The crossbar
// sends bank messages to the four mesh ports. The power sequencer runs the banks' rail, clocks,
// resets and clamps, and the APB registers reach it and the status through synchronizers.
module sf_tile
  import sf_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // link
  input  logic                   lnk_hdr_valid,
  input  logic [HDR_BITS-1:0]    lnk_hdr,
  input  logic                   lnk_data_valid,
  input  logic [BEAT_BITS-1:0]   lnk_data,
  output logic                   lnk_credit,
  output logic                   lnk_rx_ready,

  // mesh ports
  output logic                   mesh0_valid,
  output logic [HDR_BITS-1:0]    mesh0_hdr,
  output logic [BEAT_BITS-1:0]   mesh0_data,
  input  logic                   mesh0_ready,
  output logic                   mesh1_valid,
  output logic [HDR_BITS-1:0]    mesh1_hdr,
  output logic [BEAT_BITS-1:0]   mesh1_data,
  input  logic                   mesh1_ready,
  output logic                   mesh2_valid,
  output logic [HDR_BITS-1:0]    mesh2_hdr,
  output logic [BEAT_BITS-1:0]   mesh2_data,
  input  logic                   mesh2_ready,
  output logic                   mesh3_valid,
  output logic [HDR_BITS-1:0]    mesh3_hdr,
  output logic [BEAT_BITS-1:0]   mesh3_data,
  input  logic                   mesh3_ready,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // power sideband
  input  logic                   sb_park_req,
  input  logic                   sb_sf_pwrok,
  output logic                   sb_park_ack,
  output logic                   sb_sf_pwr_en,

  // test
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched by the flow, which also joins each bank's chains to scan_in.
  assign scan_out = '0;

  // clock roots
  logic core_clock;
  logic apb_clock;

  sf_clock_mux u_clock_mux_core (
    .clk_func  (clk_core),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  sf_clock_mux u_clock_mux_pclk (
    .clk_func  (pclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clock)
  );

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  sf_reset_sync u_reset_sync_core (
    .clk         (core_clock),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  sf_reset_sync u_reset_sync_apb (
    .clk         (apb_clock),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_n)
  );

  // sequencer and configuration
  logic bist_enable;
  logic bank_clock_en;
  logic bank_rst_n;
  logic [3:0] status_open;
  logic [3:0] data_open;
  logic bist_en;
  logic flush_req;
  logic link_accept;
  logic inv_all_req;
  logic [3:0] seq_state;
  logic pwr_fatal;
  logic bist_done;
  logic [19:0] bist_fail;

  // ingress
  logic ingress_empty;
  logic req_valid;
  logic [1:0] req_bank;
  logic [HDR_BITS-1:0] req_hdr;
  logic [LINE_BITS-1:0] req_line;
  logic req_data;
  logic [BANKS-1:0] bank_ready;
  logic write_valid;
  logic [LINE_BITS-1:0] write_line;
  logic write_beat;
  logic [BEAT_BITS-1:0] write_data;
  logic [PORTS-1:0] free_valid;
  logic [PORTS-1:0][LINE_BITS-1:0] free_line;

  sf_ingress u_ingress (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .lnk_hdr_valid  (lnk_hdr_valid),
    .lnk_hdr        (lnk_hdr),
    .lnk_data_valid (lnk_data_valid),
    .lnk_data       (lnk_data),
    .lnk_credit     (lnk_credit),
    .lnk_rx_ready   (lnk_rx_ready),
    .accept_enable  (link_accept),
    .empty          (ingress_empty),
    .req_valid      (req_valid),
    .req_bank       (req_bank),
    .req_hdr        (req_hdr),
    .req_line       (req_line),
    .req_data       (req_data),
    .bank_ready     (bank_ready),
    .write_valid    (write_valid),
    .write_line     (write_line),
    .write_beat     (write_beat),
    .write_data     (write_data),
    .free_valid     (free_valid),
    .free_line      (free_line)
  );

  // line buffer
  logic [PORTS-1:0] read_valid;
  logic [PORTS-1:0][LINE_BITS-1:0] read_line;
  logic [PORTS-1:0] read_beat;
  logic [PORTS-1:0] read_grant;
  logic [PORTS-1:0][BEAT_BITS-1:0] read_data;
  logic buffer_bist_done;
  logic [3:0] buffer_bist_fail;

  sf_line_buffer u_line_buffer (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .write_valid (write_valid),
    .write_line  (write_line),
    .write_beat  (write_beat),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_line   (read_line),
    .read_beat   (read_beat),
    .read_grant  (read_grant),
    .read_data   (read_data),
    .bist_start  (bist_en),
    .bist_done   (buffer_bist_done),
    .bist_fail   (buffer_bist_fail)
  );

  // bank ports and banks
  logic [BANKS-1:0] bank_clock;
  logic [BANKS-1:0] port_valid;
  logic [BANKS-1:0] queue_empty;
  logic [BANKS-1:0] store_free;

  logic [BANKS-1:0] bank_req_valid;
  logic [BANKS-1:0][HDR_BITS-1:0] bank_req_hdr;
  logic [BANKS-1:0][LINE_BITS-1:0] bank_req_line;
  logic [BANKS-1:0] bank_req_data;
  logic [BANKS-1:0] bank_msg_credit;

  logic [BANKS-1:0] raw_req_credit;
  logic [BANKS-1:0] raw_msg_valid;
  logic [BANKS-1:0][HDR_BITS-1:0] raw_msg_hdr;
  logic [BANKS-1:0][LINE_BITS-1:0] raw_msg_line;
  logic [BANKS-1:0] raw_msg_data;
  logic [BANKS-1:0] raw_perr;
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0] raw_scan_out;
  logic [BANKS-1:0] raw_init_done;
  logic [BANKS-1:0] raw_flush_done;
  logic [BANKS-1:0] raw_bist_done;
  logic [BANKS-1:0][3:0] raw_bist_fail;

  logic [BANKS-1:0] msg_valid;
  logic [BANKS-1:0][HDR_BITS-1:0] msg_hdr;
  logic [BANKS-1:0][LINE_BITS-1:0] msg_line;
  logic [BANKS-1:0] msg_data;
  logic [BANKS-1:0] perr;
  logic [BANKS-1:0] init_done;
  logic [BANKS-1:0] flush_done;
  logic [BANKS-1:0] bank_bist_done;
  logic [BANKS-1:0][3:0] bank_bist_fail;

  // The clamped bank chain outputs wait for the flow's scan stitching.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0] bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      port_valid[bank] = req_valid && req_bank == 2'(bank);
    end
  end

  // bank 0
  sf_bank_port u_bank_port0 (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .bank_rst_n      (bank_rst_n),
    .status_open     (status_open[0]),
    .data_open       (data_open[0]),
    .in_valid        (port_valid[0]),
    .in_hdr          (req_hdr),
    .in_line         (req_line),
    .in_data         (req_data),
    .in_ready        (bank_ready[0]),
    .queue_empty     (queue_empty[0]),
    .store_free      (store_free[0]),
    .req_valid       (bank_req_valid[0]),
    .req_hdr         (bank_req_hdr[0]),
    .req_line        (bank_req_line[0]),
    .req_data        (bank_req_data[0]),
    .msg_credit      (bank_msg_credit[0]),
    .bank_req_credit (raw_req_credit[0]),
    .bank_msg_valid  (raw_msg_valid[0]),
    .bank_msg_hdr    (raw_msg_hdr[0]),
    .bank_msg_line   (raw_msg_line[0]),
    .bank_msg_data   (raw_msg_data[0]),
    .bank_perr       (raw_perr[0]),
    .bank_scan_out   (raw_scan_out[0]),
    .bank_init_done  (raw_init_done[0]),
    .bank_flush_done (raw_flush_done[0]),
    .bank_bist_done  (raw_bist_done[0]),
    .bank_bist_fail  (raw_bist_fail[0]),
    .msg_valid       (msg_valid[0]),
    .msg_hdr         (msg_hdr[0]),
    .msg_line        (msg_line[0]),
    .msg_data        (msg_data[0]),
    .perr            (perr[0]),
    .scan_out        (bank_scan_out[0]),
    .init_done       (init_done[0]),
    .flush_done      (flush_done[0]),
    .bist_done       (bank_bist_done[0]),
    .bist_fail       (bank_bist_fail[0])
  );

  sf_clock_gate u_bank_gate0 (
    .clk       (core_clock),
    .enable    (bank_clock_en),
    .test_mode (test_mode),
    .clk_gated (bank_clock[0])
  );

  sf_bank u_bank0 (
    .clk_core   (bank_clock[0]),
    .rst_n      (bank_rst_n),
    .bank_id    (2'd0),
    .bist_en    (bist_en),
    .req_valid  (bank_req_valid[0]),
    .req_hdr    (bank_req_hdr[0]),
    .req_line   (bank_req_line[0]),
    .req_data   (bank_req_data[0]),
    .msg_credit (bank_msg_credit[0]),
    .flush_req  (flush_req),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .req_credit (raw_req_credit[0]),
    .msg_valid  (raw_msg_valid[0]),
    .msg_hdr    (raw_msg_hdr[0]),
    .msg_line   (raw_msg_line[0]),
    .msg_data   (raw_msg_data[0]),
    .perr       (raw_perr[0]),
    .scan_out   (raw_scan_out[0]),
    .init_done  (raw_init_done[0]),
    .flush_done (raw_flush_done[0]),
    .bist_done  (raw_bist_done[0]),
    .bist_fail  (raw_bist_fail[0])
  );

  // bank 1
  sf_bank_port u_bank_port1 (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .bank_rst_n      (bank_rst_n),
    .status_open     (status_open[1]),
    .data_open       (data_open[1]),
    .in_valid        (port_valid[1]),
    .in_hdr          (req_hdr),
    .in_line         (req_line),
    .in_data         (req_data),
    .in_ready        (bank_ready[1]),
    .queue_empty     (queue_empty[1]),
    .store_free      (store_free[1]),
    .req_valid       (bank_req_valid[1]),
    .req_hdr         (bank_req_hdr[1]),
    .req_line        (bank_req_line[1]),
    .req_data        (bank_req_data[1]),
    .msg_credit      (bank_msg_credit[1]),
    .bank_req_credit (raw_req_credit[1]),
    .bank_msg_valid  (raw_msg_valid[1]),
    .bank_msg_hdr    (raw_msg_hdr[1]),
    .bank_msg_line   (raw_msg_line[1]),
    .bank_msg_data   (raw_msg_data[1]),
    .bank_perr       (raw_perr[1]),
    .bank_scan_out   (raw_scan_out[1]),
    .bank_init_done  (raw_init_done[1]),
    .bank_flush_done (raw_flush_done[1]),
    .bank_bist_done  (raw_bist_done[1]),
    .bank_bist_fail  (raw_bist_fail[1]),
    .msg_valid       (msg_valid[1]),
    .msg_hdr         (msg_hdr[1]),
    .msg_line        (msg_line[1]),
    .msg_data        (msg_data[1]),
    .perr            (perr[1]),
    .scan_out        (bank_scan_out[1]),
    .init_done       (init_done[1]),
    .flush_done      (flush_done[1]),
    .bist_done       (bank_bist_done[1]),
    .bist_fail       (bank_bist_fail[1])
  );

  sf_clock_gate u_bank_gate1 (
    .clk       (core_clock),
    .enable    (bank_clock_en),
    .test_mode (test_mode),
    .clk_gated (bank_clock[1])
  );

  sf_bank u_bank1 (
    .clk_core   (bank_clock[1]),
    .rst_n      (bank_rst_n),
    .bank_id    (2'd1),
    .bist_en    (bist_en),
    .req_valid  (bank_req_valid[1]),
    .req_hdr    (bank_req_hdr[1]),
    .req_line   (bank_req_line[1]),
    .req_data   (bank_req_data[1]),
    .msg_credit (bank_msg_credit[1]),
    .flush_req  (flush_req),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .req_credit (raw_req_credit[1]),
    .msg_valid  (raw_msg_valid[1]),
    .msg_hdr    (raw_msg_hdr[1]),
    .msg_line   (raw_msg_line[1]),
    .msg_data   (raw_msg_data[1]),
    .perr       (raw_perr[1]),
    .scan_out   (raw_scan_out[1]),
    .init_done  (raw_init_done[1]),
    .flush_done (raw_flush_done[1]),
    .bist_done  (raw_bist_done[1]),
    .bist_fail  (raw_bist_fail[1])
  );

  // bank 2
  sf_bank_port u_bank_port2 (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .bank_rst_n      (bank_rst_n),
    .status_open     (status_open[2]),
    .data_open       (data_open[2]),
    .in_valid        (port_valid[2]),
    .in_hdr          (req_hdr),
    .in_line         (req_line),
    .in_data         (req_data),
    .in_ready        (bank_ready[2]),
    .queue_empty     (queue_empty[2]),
    .store_free      (store_free[2]),
    .req_valid       (bank_req_valid[2]),
    .req_hdr         (bank_req_hdr[2]),
    .req_line        (bank_req_line[2]),
    .req_data        (bank_req_data[2]),
    .msg_credit      (bank_msg_credit[2]),
    .bank_req_credit (raw_req_credit[2]),
    .bank_msg_valid  (raw_msg_valid[2]),
    .bank_msg_hdr    (raw_msg_hdr[2]),
    .bank_msg_line   (raw_msg_line[2]),
    .bank_msg_data   (raw_msg_data[2]),
    .bank_perr       (raw_perr[2]),
    .bank_scan_out   (raw_scan_out[2]),
    .bank_init_done  (raw_init_done[2]),
    .bank_flush_done (raw_flush_done[2]),
    .bank_bist_done  (raw_bist_done[2]),
    .bank_bist_fail  (raw_bist_fail[2]),
    .msg_valid       (msg_valid[2]),
    .msg_hdr         (msg_hdr[2]),
    .msg_line        (msg_line[2]),
    .msg_data        (msg_data[2]),
    .perr            (perr[2]),
    .scan_out        (bank_scan_out[2]),
    .init_done       (init_done[2]),
    .flush_done      (flush_done[2]),
    .bist_done       (bank_bist_done[2]),
    .bist_fail       (bank_bist_fail[2])
  );

  sf_clock_gate u_bank_gate2 (
    .clk       (core_clock),
    .enable    (bank_clock_en),
    .test_mode (test_mode),
    .clk_gated (bank_clock[2])
  );

  sf_bank u_bank2 (
    .clk_core   (bank_clock[2]),
    .rst_n      (bank_rst_n),
    .bank_id    (2'd2),
    .bist_en    (bist_en),
    .req_valid  (bank_req_valid[2]),
    .req_hdr    (bank_req_hdr[2]),
    .req_line   (bank_req_line[2]),
    .req_data   (bank_req_data[2]),
    .msg_credit (bank_msg_credit[2]),
    .flush_req  (flush_req),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .req_credit (raw_req_credit[2]),
    .msg_valid  (raw_msg_valid[2]),
    .msg_hdr    (raw_msg_hdr[2]),
    .msg_line   (raw_msg_line[2]),
    .msg_data   (raw_msg_data[2]),
    .perr       (raw_perr[2]),
    .scan_out   (raw_scan_out[2]),
    .init_done  (raw_init_done[2]),
    .flush_done (raw_flush_done[2]),
    .bist_done  (raw_bist_done[2]),
    .bist_fail  (raw_bist_fail[2])
  );

  // bank 3
  sf_bank_port u_bank_port3 (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .bank_rst_n      (bank_rst_n),
    .status_open     (status_open[3]),
    .data_open       (data_open[3]),
    .in_valid        (port_valid[3]),
    .in_hdr          (req_hdr),
    .in_line         (req_line),
    .in_data         (req_data),
    .in_ready        (bank_ready[3]),
    .queue_empty     (queue_empty[3]),
    .store_free      (store_free[3]),
    .req_valid       (bank_req_valid[3]),
    .req_hdr         (bank_req_hdr[3]),
    .req_line        (bank_req_line[3]),
    .req_data        (bank_req_data[3]),
    .msg_credit      (bank_msg_credit[3]),
    .bank_req_credit (raw_req_credit[3]),
    .bank_msg_valid  (raw_msg_valid[3]),
    .bank_msg_hdr    (raw_msg_hdr[3]),
    .bank_msg_line   (raw_msg_line[3]),
    .bank_msg_data   (raw_msg_data[3]),
    .bank_perr       (raw_perr[3]),
    .bank_scan_out   (raw_scan_out[3]),
    .bank_init_done  (raw_init_done[3]),
    .bank_flush_done (raw_flush_done[3]),
    .bank_bist_done  (raw_bist_done[3]),
    .bank_bist_fail  (raw_bist_fail[3]),
    .msg_valid       (msg_valid[3]),
    .msg_hdr         (msg_hdr[3]),
    .msg_line        (msg_line[3]),
    .msg_data        (msg_data[3]),
    .perr            (perr[3]),
    .scan_out        (bank_scan_out[3]),
    .init_done       (init_done[3]),
    .flush_done      (flush_done[3]),
    .bist_done       (bank_bist_done[3]),
    .bist_fail       (bank_bist_fail[3])
  );

  sf_clock_gate u_bank_gate3 (
    .clk       (core_clock),
    .enable    (bank_clock_en),
    .test_mode (test_mode),
    .clk_gated (bank_clock[3])
  );

  sf_bank u_bank3 (
    .clk_core   (bank_clock[3]),
    .rst_n      (bank_rst_n),
    .bank_id    (2'd3),
    .bist_en    (bist_en),
    .req_valid  (bank_req_valid[3]),
    .req_hdr    (bank_req_hdr[3]),
    .req_line   (bank_req_line[3]),
    .req_data   (bank_req_data[3]),
    .msg_credit (bank_msg_credit[3]),
    .flush_req  (flush_req),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .req_credit (raw_req_credit[3]),
    .msg_valid  (raw_msg_valid[3]),
    .msg_hdr    (raw_msg_hdr[3]),
    .msg_line   (raw_msg_line[3]),
    .msg_data   (raw_msg_data[3]),
    .perr       (raw_perr[3]),
    .scan_out   (raw_scan_out[3]),
    .init_done  (raw_init_done[3]),
    .flush_done (raw_flush_done[3]),
    .bist_done  (raw_bist_done[3]),
    .bist_fail  (raw_bist_fail[3])
  );

  // crossbar
  logic inv_all_done;
  logic crossbar_empty;
  logic [PORTS-1:0] mesh_valid;
  logic [PORTS-1:0][HDR_BITS-1:0] mesh_hdr;
  logic [PORTS-1:0][BEAT_BITS-1:0] mesh_data;
  logic [PORTS-1:0] mesh_ready;

  assign mesh_ready = {mesh3_ready, mesh2_ready, mesh1_ready, mesh0_ready};

  sf_crossbar u_crossbar (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .msg_valid       (msg_valid),
    .msg_hdr         (msg_hdr),
    .msg_line        (msg_line),
    .msg_data        (msg_data),
    .store_free      (store_free),
    .read_valid      (read_valid),
    .read_line       (read_line),
    .read_beat       (read_beat),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .free_valid      (free_valid),
    .free_line       (free_line),
    .inv_all_request (inv_all_req),
    .inv_all_done    (inv_all_done),
    .empty           (crossbar_empty),
    .mesh_valid      (mesh_valid),
    .mesh_hdr        (mesh_hdr),
    .mesh_data       (mesh_data),
    .mesh_ready      (mesh_ready)
  );

  assign mesh0_valid = mesh_valid[0];
  assign mesh0_hdr = mesh_hdr[0];
  assign mesh0_data = mesh_data[0];
  assign mesh1_valid = mesh_valid[1];
  assign mesh1_hdr = mesh_hdr[1];
  assign mesh1_data = mesh_data[1];
  assign mesh2_valid = mesh_valid[2];
  assign mesh2_hdr = mesh_hdr[2];
  assign mesh2_data = mesh_data[2];
  assign mesh3_valid = mesh_valid[3];
  assign mesh3_hdr = mesh_hdr[3];
  assign mesh3_data = mesh_data[3];

  // parity errors
  // Up to four errors a cycle are added to a saturating total.
  logic [BANKS-1:0] perr_seen;
  logic [2:0] perr_events;
  logic [8:0] perr_sum;
  logic [7:0] perr_total;
  logic perr_sticky;
  logic perr_clear;

  always_comb begin
    perr_events = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      perr_events = perr_events + 3'(perr_seen[bank]);
    end
  end

  assign perr_sum = {1'b0, perr_total} + 9'(perr_events);

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      perr_seen <= '0;
      perr_total <= '0;
      perr_sticky <= 1'b0;
    end else begin
      perr_seen <= perr;
      perr_total <= perr_sum[8] ? 8'hFF : perr_sum[7:0];
      perr_sticky <= (perr_sticky && !perr_clear) || perr_seen != '0;
    end
  end

  // APB registers
  sf_apb_regs u_apb_regs (
    .pclk            (apb_clock),
    .prst_n          (apb_rst_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .seq_state       (seq_state),
    .pwr_fatal       (pwr_fatal),
    .perr_sticky     (perr_sticky),
    .perr_count      (perr_total),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_enable     (bist_enable),
    .perr_clear      (perr_clear)
  );

  // power sequencer
  logic tile_idle;

  assign tile_idle = ingress_empty && queue_empty == '1;

  sf_power_seq u_power_seq (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .park_req_async   (sb_park_req),
    .pwrok_async      (sb_sf_pwrok),
    .sf_pwr_en        (sb_sf_pwr_en),
    .park_ack         (sb_park_ack),
    .bist_enable      (bist_enable),
    .bank_init_done   (init_done),
    .bank_flush_done  (flush_done),
    .bank_bist_done   (bank_bist_done),
    .bank_bist_fail   (bank_bist_fail),
    .buffer_bist_done (buffer_bist_done),
    .buffer_bist_fail (buffer_bist_fail),
    .tile_idle        (tile_idle),
    .crossbar_idle    (crossbar_empty),
    .inv_all_done     (inv_all_done),
    .bank_clock_en    (bank_clock_en),
    .bank_rst_n       (bank_rst_n),
    .status_open      (status_open),
    .data_open        (data_open),
    .bist_en          (bist_en),
    .flush_req        (flush_req),
    .link_accept      (link_accept),
    .inv_all_req      (inv_all_req),
    .state            (seq_state),
    .pwr_fatal        (pwr_fatal),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

endmodule
