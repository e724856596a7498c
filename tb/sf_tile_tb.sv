// Self-checking testbench of sf_tile
`timescale 1ns / 1ps

`define WAIT_FOR(condition, limit, what) \
  begin \
    int waited_cycles; \
    waited_cycles = 0; \
    while (!(condition)) begin \
      @(step_done); \
      waited_cycles++; \
      if (waited_cycles > (limit)) begin \
        fail($sformatf("timeout after %0d cycles waiting for %s", waited_cycles, what)); \
        finish_bench(); \
      end \
    end \
  end

module sf_tile_tb;

  import sf_pkg::*;
  import sf_ref_pkg::*;
  import sf_fault_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CLEAR = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL = 12'h010;
  localparam logic [11:0] REG_PERR_COUNT = 12'h014;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_MIN_CYCLES = 4;
  localparam int BIST_WALK_MARGIN = 640;
  localparam int STATUS_LAG_CYCLES = 6;
  localparam int STATUS_WAIT_LIMIT = 4;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic lnk_hdr_valid;
  logic [HDR_BITS-1:0] lnk_hdr;
  logic lnk_data_valid;
  logic [BEAT_BITS-1:0] lnk_data;
  logic lnk_credit;
  logic lnk_rx_ready;
  logic mesh_valid [PORTS];
  logic [HDR_BITS-1:0] mesh_hdr [PORTS];
  logic [BEAT_BITS-1:0] mesh_data [PORTS];
  logic mesh_ready [PORTS];
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic sb_park_req;
  logic sb_sf_pwrok;
  logic sb_park_ack;
  logic sb_sf_pwr_en;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  sf_tile dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .lnk_hdr_valid(lnk_hdr_valid),
    .lnk_hdr(lnk_hdr),
    .lnk_data_valid(lnk_data_valid),
    .lnk_data(lnk_data),
    .lnk_credit(lnk_credit),
    .lnk_rx_ready(lnk_rx_ready),
    .mesh0_valid(mesh_valid[0]),
    .mesh0_hdr(mesh_hdr[0]),
    .mesh0_data(mesh_data[0]),
    .mesh0_ready(mesh_ready[0]),
    .mesh1_valid(mesh_valid[1]),
    .mesh1_hdr(mesh_hdr[1]),
    .mesh1_data(mesh_data[1]),
    .mesh1_ready(mesh_ready[1]),
    .mesh2_valid(mesh_valid[2]),
    .mesh2_hdr(mesh_hdr[2]),
    .mesh2_data(mesh_data[2]),
    .mesh2_ready(mesh_ready[2]),
    .mesh3_valid(mesh_valid[3]),
    .mesh3_hdr(mesh_hdr[3]),
    .mesh3_data(mesh_data[3]),
    .mesh3_ready(mesh_ready[3]),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .sb_park_req(sb_park_req),
    .sb_sf_pwrok(sb_sf_pwrok),
    .sb_park_ack(sb_park_ack),
    .sb_sf_pwr_en(sb_sf_pwr_en),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  bit trace;
  int seed;
  real clk_period_ns;
  sf_scoreboard sb;
  int bench_errors;
  event step_done;

  // random numbers
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic beat_t random_beat();
    beat_t beat;
    for (int word = 0; word < BEAT_BITS / 32; word++) begin
      beat[32*word +: 32] = random32();
    end
    return beat;
  endfunction

  // errors and end of run
  function automatic void fail(string text);
    bench_errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic finish_bench();
    int total;
    total = bench_errors + sb.errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  // clocks
  longint cycle;

  // Started from the main initial block once the period and the resets are
  // set, so that no edge comes before the inputs have their first values.
  task automatic run_core_clock();
    forever begin
      #(clk_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  // Outputs of a clock domain are judged only once its reset has been low at
  // RESET_MIN_CYCLES rising edges of its clock, the reset's minimum length.
  // Until then the registers hold whatever power-up left in them.
  int core_reset_edges;
  int apb_reset_edges;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n && core_reset_edges < RESET_MIN_CYCLES) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn && apb_reset_edges < RESET_MIN_CYCLES) begin
      apb_reset_edges <= apb_reset_edges + 1;
    end
  end

  // pclk edges since presetn rose; the port is in reset up to the second
  int apb_release_edges;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_release_edges <= 0;
    end else if (apb_release_edges < 1000) begin
      apb_release_edges <= apb_release_edges + 1;
    end
  end

  initial begin
    pclk = 1'b0;
    #(3.17);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // regulator: sb_sf_pwrok follows sb_sf_pwr_en after a delay; a pulse
  // shorter than the delay is ignored, and regulator_fault holds the rail off
  real regulator_rise_ns;
  real regulator_fall_ns;
  bit regulator_fault;
  int regulator_generation;

  task automatic regulator_settle(int generation, bit level, real delay_ns);
    #(delay_ns);
    if (generation == regulator_generation && !regulator_fault) begin
      sb_sf_pwrok = level;
    end
  endtask

  always @(sb_sf_pwr_en or regulator_fault) begin
    regulator_generation++;
    if (regulator_fault) begin
      sb_sf_pwrok = 1'b0;
    end else begin
      fork
        regulator_settle(regulator_generation, sb_sf_pwr_en === 1'b1,
                         (sb_sf_pwr_en === 1'b1) ? regulator_rise_ns : regulator_fall_ns);
      join_none
    end
  end

  // link driver
  typedef struct {
    header_t header;
    bit has_data;
    beat_t beat0;
    beat_t beat1;
    int mark;
  } link_item_t;

  link_item_t link_queue [$];
  int link_credits;
  int link_lag_credits;
  bit link_rx_ready_seen;
  longint link_fall_cycle;
  int link_stop_lag;
  bit link_beat_due;
  beat_t link_beat;
  int link_stray_percent;
  bit link_pause;
  longint link_headers_sent;
  int link_lag_headers;
  int link_force_headers;
  longint link_first_credit_cycle;
  longint link_first_header_cycle;
  bit link_watch_first;
  int link_txn;

  // mesh sinks
  int ready_percent [PORTS];
  bit port_hold [PORTS];
  bit previous_waiting [PORTS];
  header_t previous_header [PORTS];
  beat_t previous_data [PORTS];

  // workload window
  longint window_start_cycle;
  longint window_headers;
  bit window_open;
  int window_length;

  // sequencing monitors
  bit core_reset_active;
  bit core_reset_cleared;
  longint core_reset_assert_cycle;
  longint core_reset_release_cycle;
  bit core_reset_released;
  int pwrok_low_count;
  bit pwrok_low_seen;
  bit rx_ready_previous;
  int rx_ready_rises;
  int rx_ready_falls;
  bit pwrok_previous;
  longint pwrok_rise_cycle;
  longint rx_ready_rise_cycle;
  longint rx_ready_fall_cycle;
  bit park_ack_previous;
  int park_ack_rises;
  bit pwr_en_previous;
  int pwr_en_rises;
  longint last_transfer_cycle;
  longint last_credit_cycle;
  bit credits_checked;

  // credits that the link may still spend at edge at_edge from before the last fall of lnk_rx_ready
  function automatic int link_lag_usable(longint at_edge);
    return at_edge <= link_fall_cycle + link_stop_lag ? link_lag_credits : 0;
  endfunction

  // One clock cycle of bench activity, run at the falling edge where every
  // tile output is stable. Inputs set here are sampled at the next rising edge.
  function automatic void cycle_step();
    bit reset_quiet;
    longint sample_edge;
    sample_edge = cycle + 1;

    // nothing is judged before the power-up reset has acted
    if (core_reset_edges < RESET_MIN_CYCLES) begin
      return;
    end

    // rst_core_n: what was in flight is lost once the first edge has seen it
    if (core_reset_active && !core_reset_cleared && cycle > core_reset_assert_cycle) begin
      sb.reset_all();
      core_reset_cleared = 1;
      link_beat_due = 0;
      for (int port = 0; port < PORTS; port++) begin
        previous_waiting[port] = 0;
      end
    end
    reset_quiet = core_reset_active && cycle > core_reset_assert_cycle &&
                  (!core_reset_released || cycle <= core_reset_release_cycle + 2);
    if (reset_quiet) begin
      for (int port = 0; port < PORTS; port++) begin
        if (mesh_valid[port]) begin
          fail($sformatf("mesh port %0d valid while in reset", port));
        end
      end
      if (lnk_credit || lnk_rx_ready) begin
        fail("link credit or ready while in reset");
      end
      if (sb_sf_pwr_en || sb_park_ack) begin
        fail("sb_sf_pwr_en or sb_park_ack high while in reset");
      end
    end

    // Edges 1 and 2 after the release still find the port in reset, so edge 3 is the first to sample
    // sb_sf_pwrok and edge 4 the second synchronizer stage. The registered sb_sf_pwr_en follows at edge 5.
    if (core_reset_active && core_reset_released && cycle > core_reset_release_cycle + 2 &&
        cycle <= core_reset_release_cycle + 4 && sb_sf_pwr_en) begin
      fail($sformatf("sb_sf_pwr_en high at edge %0d after the release of rst_core_n",
                     cycle - core_reset_release_cycle));
    end

    // unknown outputs
    if ($isunknown({lnk_credit, lnk_rx_ready, sb_park_ack, sb_sf_pwr_en})) begin
      fail("unknown value on a link or sideband output");
    end
    if (apb_reset_edges >= RESET_MIN_CYCLES && $isunknown({apb_pready, apb_pslverr})) begin
      fail("unknown value on an APB output");
    end
    for (int port = 0; port < PORTS; port++) begin
      if ($isunknown(mesh_valid[port]) || (mesh_valid[port] && $isunknown({mesh_hdr[port], mesh_data[port]}))) begin
        fail($sformatf("unknown value on mesh port %0d", port));
      end
    end

    // mesh sinks
    for (int port = 0; port < PORTS; port++) begin
      bit ready;
      ready = !port_hold[port] && (ready_percent[port] >= 100 || random_chance(ready_percent[port]));
      mesh_ready[port] = ready;
      if (previous_waiting[port] && !reset_quiet) begin
        if (!mesh_valid[port]) begin
          fail($sformatf("mesh port %0d dropped valid before the transfer was taken", port));
        end else if (mesh_hdr[port] !== previous_header[port] || mesh_data[port] !== previous_data[port]) begin
          fail($sformatf("mesh port %0d changed a transfer before it was taken", port));
        end
      end
      previous_waiting[port] = mesh_valid[port] && !ready;
      previous_header[port] = mesh_hdr[port];
      previous_data[port] = mesh_data[port];
      if (mesh_valid[port] && ready) begin
        if (trace) begin
          $display("TRACE edge %0d port %0d %s", sample_edge, port, sb.describe(mesh_hdr[port]));
        end
        sb.observe(port, mesh_hdr[port], mesh_data[port], sample_edge);
        last_transfer_cycle = cycle;
      end
    end

    // link: drive the next cycle from what was seen before this edge
    lnk_hdr_valid = 1'b0;
    lnk_data_valid = 1'b0;
    begin
      bit second_beat_cycle;
      bit in_lag;
      bit allowed;
      second_beat_cycle = link_beat_due;
      if (link_beat_due) begin
        lnk_data_valid = 1'b1;
        lnk_data = link_beat;
        link_beat_due = 0;
      end
      // credits held before a fall stay usable for their lag whatever lnk_rx_ready does meanwhile
      in_lag = link_lag_usable(sample_edge) > 0;
      allowed = in_lag || (link_rx_ready_seen && link_credits > 0);
      if (allowed && !link_pause && link_queue.size() != 0 && !(second_beat_cycle && link_queue[0].has_data)) begin
        link_item_t item;
        item = link_queue.pop_front();
        if (in_lag) begin
          link_lag_credits--;
          link_lag_headers++;
        end else begin
          link_credits--;
        end
        lnk_hdr_valid = 1'b1;
        lnk_hdr = item.header;
        if (item.has_data) begin
          lnk_data_valid = 1'b1;
          lnk_data = item.beat0;
          link_beat_due = 1;
          link_beat = item.beat1;
        end
        link_headers_sent++;
        if (trace) begin
          $display("TRACE edge %0d link %s data %0d", sample_edge, sb.describe(item.header), item.has_data);
        end
        if (link_watch_first) begin
          link_first_header_cycle = sample_edge;
          link_watch_first = 0;
        end
        if (!core_reset_active) begin
          sb.accept(item.header, item.has_data, item.beat0, item.beat1, sample_edge);
        end
        if (item.mark == 1) begin
          window_start_cycle = sample_edge;
          window_open = 1;
          window_headers = 0;
          sb.count_victims = 1;
          $display("FIGURE window_start_ns %0d", longint'($realtime + clk_period_ns / 2.0));
        end
        if (window_open) begin
          if (sample_edge < window_start_cycle + window_length) begin
            window_headers++;
          end
        end
      end else if (link_force_headers > 0 && !second_beat_cycle) begin
        // a header without a credit while lnk_rx_ready is low: the tile must drop it
        header_t header;
        link_force_headers--;
        header = make_response(line_address(random_range(0, 3), random_range(0, 255), 29'h1FFF_0000),
                               5'(random_range(0, 31)), 12'hFFF, 1'b0, random32(), 4'h0);
        if (lnk_rx_ready || link_rx_ready_seen) begin
          fail("bench meant to send a header without credit while lnk_rx_ready is low");
        end
        lnk_hdr_valid = 1'b1;
        lnk_hdr = header;
      end else if (!second_beat_cycle && link_stray_percent > 0 && random_chance(link_stray_percent)) begin
        // a beat with no header is a link protocol error that the tile ignores
        lnk_data_valid = 1'b1;
        lnk_data = random_beat();
      end
      if (window_open && sample_edge == window_start_cycle + window_length) begin
        window_open = 0;
        sb.count_victims = 0;
        $display("FIGURE window_end_ns %0d", longint'($realtime + clk_period_ns / 2.0));
      end
    end

    // link: credits and ready seen at this edge
    if (lnk_credit) begin
      last_credit_cycle = cycle;
    end
    if (!lnk_rx_ready) begin
      if (link_rx_ready_seen) begin
        link_lag_credits = link_credits + link_lag_usable(sample_edge + 1);
        link_fall_cycle = cycle;
      end else if (lnk_credit && !reset_quiet) begin
        fail("credit returned while lnk_rx_ready is low");
      end
      link_credits = 0;
    end else if (lnk_credit) begin
      link_credits++;
      if (link_credits + link_lag_usable(sample_edge + 1) > INGRESS_DEPTH) begin
        fail($sformatf("link holds %0d credits and %0d from before lnk_rx_ready fell, more than the pool",
                       link_credits, link_lag_usable(sample_edge + 1)));
      end
      if (link_first_credit_cycle < 0) begin
        link_first_credit_cycle = cycle;
        if (!credits_checked) begin
          credits_checked = 1;
          if (sb.inv_all_expected && !sb.all_inv_all_seen()) begin
            fail("credit returned before INV_ALL was taken on every port");
          end
        end
      end
    end
    link_rx_ready_seen = lnk_rx_ready;

    // lnk_rx_ready edges; a bring-up takes at least the settle count, the bank
    // reset and an init walk of 256 write slots, one every other cycle, after the rail is up
    if (sb_sf_pwrok && !pwrok_previous) begin
      pwrok_rise_cycle = cycle;
    end
    pwrok_previous = sb_sf_pwrok;
    if (lnk_rx_ready && !rx_ready_previous) begin
      rx_ready_rises++;
      rx_ready_rise_cycle = cycle;
      if (rx_ready_falls > 0 && cycle - rx_ready_fall_cycle < LINK_STOP) begin
        fail($sformatf("lnk_rx_ready rose %0d cycles after it fell", cycle - rx_ready_fall_cycle));
      end
      if (pwrok_rise_cycle > rx_ready_fall_cycle) begin
        if (trace) begin
          $display("TRACE lnk_rx_ready rose %0d cycles after sb_sf_pwrok", cycle - pwrok_rise_cycle);
        end
        if (cycle - pwrok_rise_cycle < SETTLE_CYCLES + BANK_RESET_CYCLES + 2 * SETS - 2) begin
          fail($sformatf("lnk_rx_ready rose %0d cycles after sb_sf_pwrok", cycle - pwrok_rise_cycle));
        end
      end
      if (core_reset_active) begin
        if (!sb.all_inv_all_seen()) begin
          fail("lnk_rx_ready rose before INV_ALL was taken on every port");
        end
        core_reset_active = 0;
        sb.inv_all_expected = 0;
      end
    end
    if (!lnk_rx_ready && rx_ready_previous) begin
      rx_ready_falls++;
      rx_ready_fall_cycle = cycle;
    end
    rx_ready_previous = lnk_rx_ready;

    // power sequencing: the rail must be seen off before it is asked for again
    if (sb_sf_pwrok) begin
      pwrok_low_count = 0;
    end else if (pwrok_low_count < 1000) begin
      pwrok_low_count++;
    end
    if (core_reset_active && cycle > core_reset_assert_cycle && pwrok_low_count >= 2) begin
      pwrok_low_seen = 1;
    end
    if (sb_sf_pwr_en && !pwr_en_previous) begin
      pwr_en_rises++;
      if (core_reset_active && !pwrok_low_seen) begin
        fail("sb_sf_pwr_en rose after rst_core_n before sb_sf_pwrok was seen low");
      end
    end
    pwr_en_previous = sb_sf_pwr_en;
    if (sb_park_ack && !park_ack_previous) begin
      park_ack_rises++;
      if (pwrok_low_count < 2) begin
        fail("sb_park_ack rose before sb_sf_pwrok was seen low");
      end
      if (sb_sf_pwr_en) begin
        fail("sb_park_ack high with sb_sf_pwr_en high");
      end
    end
    park_ack_previous = sb_park_ack;

    if (bench_errors + sb.errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  always @(negedge clk_core) begin
    cycle_step();
    ->step_done;
  end

  // scan inputs
  // In functional operation scan_in changes in every cycle, because the tile must ignore it while scan_en is
  // low. Its numbers come from a stream of their own, so the other stimulus of a run does not move.
  longint unsigned scan_random_state;

  always @(negedge clk_core) begin
    if (test_mode === 1'b0 && scan_en === 1'b0) begin
      logic [SCAN_CHAINS-1:0] change;
      do begin
        scan_random_state ^= scan_random_state << 13;
        scan_random_state ^= scan_random_state >> 7;
        scan_random_state ^= scan_random_state << 17;
        change = scan_random_state[SCAN_CHAINS+15:16];
      end while (change == '0);
      scan_in = scan_in ^ change;
    end else begin
      scan_in = '0;
    end
  end

  // rst_core_n asserted at a random point of a cycle and released after length_ns
  task automatic core_reset(real length_ns);
    @(step_done);
    #(random_range(1, 400) / 1000.0);
    core_reset_now(length_ns);
  endtask

  task automatic core_reset_now(real length_ns);
    rst_core_n = 1'b0;
    core_reset_assert_cycle = cycle;
    core_reset_active = 1;
    core_reset_cleared = 0;
    core_reset_released = 0;
    pwrok_low_seen = 0;
    credits_checked = 0;
    link_first_credit_cycle = -1;
    #(length_ns);
    rst_core_n = 1'b1;
    core_reset_release_cycle = cycle;
    core_reset_released = 1;
  endtask

  // A header without credit at every edge from the third of a reset of clk_core to the seventh after its
  // release. The link is in reset or in bring-up throughout, so the tile must drop every one of them.
  task automatic headers_through_core_reset();
    `WAIT_FOR(core_reset_active && !core_reset_released && cycle >= core_reset_assert_cycle + 2, 200,
              "rst_core_n for headers in reset")
    while (!core_reset_released || cycle <= core_reset_release_cycle + 5) begin
      link_force_headers = 1;
      @(step_done);
    end
    link_force_headers = 0;
  endtask

  // one queued header, sent in the first cycle that the first credit after a reset allows
  function automatic void watch_first_header();
    push_random(1, 4'b1111, 0, SETS - 1, 4, 0);
    link_watch_first = 1;
  endfunction

  task automatic check_first_header(string where);
    `WAIT_FOR(!link_watch_first, 100, {where, ": first header"})
    if (link_first_header_cycle != link_first_credit_cycle + 2) begin
      fail($sformatf("%s: first header at edge %0d, first credit seen at edge %0d", where, link_first_header_cycle,
                     link_first_credit_cycle));
    end
  endtask

  // APB master
  // A transfer that ends while the port is in reset must end at once with pslverr, and apb_in_reset tells
  // the caller that it did. Reads of the snapshot registers may wait for the first snapshot after presetn.
  bit apb_in_reset;
  int apb_wait_largest;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error, input bit chained = 0);
    int wait_states;
    bit snapshot_read;
    snapshot_read = !write && (address == REG_STATUS || address == REG_BIST_FAIL || address == REG_PERR_COUNT);
    if (!chained) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    wait_states = 0;
    forever begin
      #(PCLK_PERIOD_NS - 2.0);
      apb_in_reset = !presetn || apb_release_edges < 2;
      if (apb_pready) begin
        break;
      end
      wait_states++;
      if (apb_in_reset) begin
        fail($sformatf("APB access to %h waits while the port is in reset", address));
      end else if (!snapshot_read || apb_release_edges >= 2 + STATUS_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h waits at edge %0d after presetn", address, apb_release_edges + 1));
      end
      if (wait_states > 16) begin
        fail("apb_pready never rose");
        break;
      end
      @(posedge pclk);
      #1;
    end
    if (wait_states > apb_wait_largest) begin
      apb_wait_largest = wait_states;
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    if (apb_in_reset && !apb_pslverr) begin
      fail($sformatf("APB access to %h completed with OKAY while the port is in reset", address));
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit error_expected = 0, bit chained = 0);
    logic [31:0] unused;
    bit slave_error;
    apb_access(1'b1, address, data, unused, slave_error, chained);
    if (!apb_in_reset && slave_error != error_expected) begin
      fail($sformatf("APB write to %h: pslverr %0d, expected %0d", address, slave_error, error_expected));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit error_expected = 0);
    bit slave_error;
    apb_access(1'b0, address, '0, data, slave_error);
    if (!apb_in_reset && slave_error != error_expected) begin
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, slave_error, error_expected));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic wait_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 4; attempt++) begin
      apb_read(address, data);
      if ((data & mask) === (value & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  // STATUS lags clk_core: poll until it shows the state
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit_reads, string what);
    logic [31:0] status;
    for (int attempt = 0; attempt < limit_reads; attempt++) begin
      read_status(status);
      if ((status & mask) == (value & mask)) begin
        return;
      end
    end
    fail($sformatf("STATUS never showed %s (last %h)", what, status));
    finish_bench();
  endtask

  // traffic
  function automatic void push_item(header_t header, bit has_data, int mark = 0);
    link_item_t item;
    item.header = header;
    item.has_data = has_data;
    item.beat0 = has_data ? random_beat() : '0;
    item.beat1 = has_data ? random_beat() : '0;
    item.mark = mark;
    link_queue.push_back(item);
  endfunction

  function automatic void push_response(line_address_t la, int cluster, bit has_data, int mark = 0,
                                        bit odd_opcode = 0);
    header_t header;
    header = make_response(la, 5'(cluster), 12'(link_txn), has_data, random32(), 4'(random32()));
    if (odd_opcode) begin
      header[OPCODE_LSB +: 4] = has_data ? OP_RSP_ACK : OP_RSP_DATA;
    end
    link_txn++;
    push_item(header, has_data, mark);
  endfunction

  // random responses: banks from bank_mask, sets in [set_low, set_high],
  // tags from a pool of tag_pool values so that hits and evictions mix
  function automatic void push_random(int count, int bank_mask, int set_low, int set_high, int tag_pool,
                                      int data_percent, int odd_percent = 0);
    for (int index = 0; index < count; index++) begin
      int bank;
      do begin
        bank = random_range(0, BANKS - 1);
      end while (!bank_mask[bank]);
      push_response(line_address(bank, random_range(set_low, set_high), 29'(32'h40 + random_range(0, tag_pool - 1))),
                    random_range(0, CLUSTERS - 1), random_chance(data_percent), 0, random_chance(odd_percent));
    end
  endfunction

  function automatic void set_ready_all(int percent);
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = percent;
      port_hold[port] = 0;
    end
  endfunction

  function automatic void hold_all(bit hold);
    for (int port = 0; port < PORTS; port++) begin
      port_hold[port] = hold;
    end
  endfunction

  // wait until every queued response has left and every message is taken
  task automatic drain(int limit, string where);
    set_ready_all(100);
    `WAIT_FOR(link_queue.size() == 0 && !link_beat_due, limit, {where, ": link queue to empty"})
    `WAIT_FOR(sb.outstanding() == 0, limit, {where, ": outstanding messages"})
    `WAIT_FOR(!lnk_rx_ready || link_credits == INGRESS_DEPTH, 200, {where, ": credit pool to return"})
    repeat (20) @(step_done);
    sb.check_empty(where);
  endtask

  // bring-up: the INV_ALL and credit checks run in cycle_step
  task automatic wait_running(int limit, string where);
    `WAIT_FOR(lnk_rx_ready && link_rx_ready_seen, limit, {where, ": lnk_rx_ready"})
    repeat (20) @(step_done);
  endtask

  // a fresh line of `bank` and `set`
  function automatic line_address_t fresh_line(int bank, int set, int serial);
    return line_address(bank, set, 29'(32'h0100_0000 + serial));
  endfunction

  int fresh_serial;

  function automatic line_address_t next_fresh_line(int bank, int set);
    fresh_serial++;
    return fresh_line(bank, set, fresh_serial);
  endfunction

  // cluster of a quadrant
  function automatic int cluster_in(int quadrant);
    return quadrant * 8 + random_range(0, 7);
  endfunction

  // way of a line that the model records (the bench needs it to aim a fault)
  function automatic int model_way(int bank, line_address_t la);
    return sb.filter.find_way(bank, la);
  endfunction

  // flip one bit of a tag entry in the tag SRAM of `way`
  task automatic inject_tag_flip(int bank, int set, int way, int entry_bit);
    int applied_before;
    applied_before = fault_flips_applied;
    fault_set_flip("fakeram_256x128", $sformatf("u_bank%0d u_tag%0d", bank, way / 4), set, 32 * (way % 4) + entry_bit);
    repeat (3) @(step_done);
    if (fault_flips_applied != applied_before + 1) begin
      fail("tag SRAM fault was not applied (injection hook missing in the SRAM model)");
      finish_bench();
    end
    fault_clear();
    sb.filter.flip_entry_bit(bank, set, way, entry_bit);
  endtask

  // ---------------------------------------------------------------------------
  // runs

  task automatic start_up();
    `WAIT_FOR(cycle >= 2, 10, "clock")
    wait_running(20000, "bring-up");
  endtask

  task automatic test_workload();
    int serial;
    int pairs [6][2] = '{'{0, 1}, '{2, 3}, '{0, 2}, '{1, 3}, '{0, 3}, '{1, 2}};
    int window_count;

    // fill: allocate every way, then add a second sharer in another quadrant
    for (int pass = 0; pass < 2; pass++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int set = 0; set < SETS; set++) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            int pair;
            pair = (bank + set + way) % 6;
            push_response(line_address(bank, set, 29'(32'h100 + way)), pairs[pair][pass] * 8 + (set + 3 * pass) % 8, 1'b0);
          end
        end
      end
    end
    drain(40000, "fill");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (popcount(sb.filter.sharers[bank][set][way]) != 2 || !sb.filter.way_valid(bank, set, way)) begin
            fail($sformatf("fill left bank %0d set %0d way %0d without two sharers", bank, set, way));
            finish_bench();
          end
        end
      end
    end

    // window: one response a cycle, every other one with data, each allocating
    window_length = 2000;
    window_count = window_length + 64;
    for (int index = 0; index < window_count; index++) begin
      int bank;
      int step;
      int set;
      int port;
      bit has_data;
      bank = index % BANKS;
      step = index / BANKS;
      set = step % SETS;
      has_data = (index % 2) == 0;
      port = has_data ? (index / 2) % PORTS : (index / 2 + 2) % PORTS;
      push_response(line_address(bank, set, 29'(32'h200 + step / SETS)), port * 8 + (index / 8) % 8, has_data,
                    index == 0 ? 1 : 0);
    end
    drain(20000, "window");
    $display("FIGURE rsp_per_kcycle %0d", window_headers * 1000 / window_length);
    $display("FIGURE window_victims %0d", sb.victims);
    $display("FIGURE window_victim_sharers_min %0d", sb.victim_sharers_min);
    $display("FIGURE window_victim_sharers_max %0d", sb.victim_sharers_max);
    if (window_headers < window_length) begin
      fail($sformatf("tile took %0d responses in the %0d-cycle window", window_headers, window_length));
    end
    if (sb.victims < window_length || sb.victim_sharers_min != 2 || sb.victim_sharers_max != 2) begin
      fail("window victims were not all two-sharer lines");
    end
  endtask

  task automatic test_one_bank();
    int lookups_per_kcycle;
    int sets;
    int tags;
    int data_percent;
    if (!$value$plusargs("sets=%d", sets)) begin
      sets = 16;
    end
    if (!$value$plusargs("tags=%d", tags)) begin
      tags = 12;
    end
    if (!$value$plusargs("data=%d", data_percent)) begin
      data_percent = 50;
    end
    push_random(1700, 4'b0001, 0, sets - 1, tags, data_percent);
    repeat (300) @(step_done);
    sb.response_bank_filter = 0;
    sb.bank_response_count = 0;
    sb.bank_response_counting = 1;
    repeat (2000) @(step_done);
    sb.bank_response_counting = 0;
    lookups_per_kcycle = int'((sb.bank_response_count - 1) * 1000 /
                              (sb.bank_response_last_edge - sb.bank_response_first_edge));
    $display("FIGURE bank_lookups_per_kcycle %0d", lookups_per_kcycle);
    if (lookups_per_kcycle < 500) begin
      fail($sformatf("bank 0 finished %0d lookups a kcycle", lookups_per_kcycle));
    end
    if (link_queue.size() == 0) begin
      fail("one-bank traffic ran out before the window closed");
    end
    drain(20000, "one bank");
  endtask

  task automatic test_latency();
    link_stray_percent = 10;
    // mostly fresh sets, then a few full ones so that some responses also evict
    for (int index = 0; index < 240; index++) begin
      if (index < 160) begin
        push_random(1, 4'b1111, 0, SETS - 1, 2, 50, 10);
      end else begin
        push_random(1, 4'b1111, 0, 1, 12, 50, 10);
      end
      repeat (random_range(16, 31)) @(step_done);
    end
    drain(2000, "latency");
    link_stray_percent = 0;
    $display("FIGURE idle_latency_cycles %0d", sb.max_latency);
    $display("NOTE latency of a response that also evicts: %0d cycles", sb.max_latency_with_invalidation);
    if (sb.max_latency > 10 || sb.max_latency == 0) begin
      fail($sformatf("idle latency %0d cycles", sb.max_latency));
    end
  endtask

  // reset of clk_core alone in mid-traffic, first access as soon as allowed
  task automatic core_reset_in_traffic(real length_ns, bit hold_port_in_bring_up);
    set_ready_all(70);
    push_random(600, 4'b1111, 0, 31, 12, 50);
    repeat (random_range(150, 400)) @(step_done);
    if (link_queue.size() == 0 || sb.outstanding() == 0) begin
      fail("reset was meant to land in mid-traffic");
    end
    fork
      core_reset(length_ns);
      headers_through_core_reset();
    join
    link_queue.delete();
    `WAIT_FOR(core_reset_released && cycle > core_reset_release_cycle + 40, 200, "bring-up under way")
    link_force_headers = 2;
    `WAIT_FOR(link_force_headers == 0, 20, "headers sent during bring-up")
    watch_first_header();
    if (hold_port_in_bring_up) begin
      port_hold[3] = 1;
      `WAIT_FOR(sb.inv_all_seen[0] && sb.inv_all_seen[1] && sb.inv_all_seen[2], 20000, "INV_ALL on ports 0 to 2")
      repeat (200) @(step_done);
      if (lnk_rx_ready || rx_ready_previous) begin
        fail("lnk_rx_ready high while INV_ALL waits on port 3");
      end
      port_hold[3] = 0;
    end
    wait_running(20000, "bring-up after rst_core_n");
    check_first_header("after rst_core_n");
    push_random(400, 4'b1111, 0, 31, 12, 50);
    drain(20000, "after rst_core_n");
  endtask

  task automatic test_reset_core();
    core_reset_in_traffic(10 * clk_period_ns, 1);

    // The second time the regulator lags, so the rail is still up after the reset. CTRL is a pclk register,
    // so BIST_EN set before the reset holds through it and BIST runs once in the bring-up.
    apb_write(REG_CTRL, 32'h1);
    regulator_fall_ns = 450.0;
    core_reset_in_traffic(37 * clk_period_ns + 0.3, 0);
    regulator_fall_ns = 40.0;
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after rst_core_n");
    apb_expect(REG_STATUS, 32'hD0, 32'hC0, "BIST_DONE and BIST_PASS after rst_core_n with BIST_EN");
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after rst_core_n with BIST_EN");
    apb_write(REG_CTRL, 32'h0);
  endtask

  // presetn asserted at a random point of a pclk cycle
  task automatic apb_reset(real length_ns);
    @(posedge pclk);
    #(random_range(1, 9));
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // First access once the two-stage synchronizer has let go (released between edges), so its setup phase
  // is sampled at the third rising edge after the release. A write is read back.
  task automatic first_access_after_apb_reset(bit write, logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit slave_error;
    @(posedge pclk);
    @(posedge pclk);
    #1;
    apb_access(write, address, value, data, slave_error, 1);
    if (write) begin
      if (slave_error) begin
        fail("first APB write after presetn: pslverr");
      end
      apb_expect(address, 32'hFFFF_FFFF, value, "register written in the first cycle after presetn");
    end else if (slave_error || data !== value) begin
      fail($sformatf("first APB read after presetn: %h (pslverr %0d), expected %h", data, slave_error, value));
    end
  endtask

  task automatic test_reset_apb();
    int bank;

    // the power-up state of pclk: presetn alone at its minimum length in traffic
    set_ready_all(80);
    push_random(400, 4'b1111, 0, 63, 12, 50);
    repeat (random_range(50, 150)) @(step_done);
    apb_reset(RESET_MIN_CYCLES * PCLK_PERIOD_NS);
    first_access_after_apb_reset(1'b1, REG_CTRL, 32'h1);
    drain(20000, "after the first presetn");

    // PERR and PERR_COUNT are clk_core state, left alone by presetn; one CLEAR first, so that the
    // handshake has run before the reset
    bank = random_range(0, BANKS - 1);
    make_parity_error(bank, 20);
    wait_status(32'h20, 32'h20, 20, "PERR before CLEAR");
    apb_write(REG_CLEAR, 32'h1);
    wait_status(32'h20, 32'h00, 20, "PERR cleared");
    make_parity_error((bank + 1) % BANKS, 21);
    wait_register(REG_PERR_COUNT, 32'hFF, 32'h2, "PERR_COUNT before presetn");
    wait_status(32'h20, 32'h20, 20, "PERR before presetn");

    // In mid-traffic, with a CLEAR write, a CTRL write and a STATUS read during the reset. Each must end
    // with pslverr, and neither write may be taken.
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL before presetn");
    push_random(1500, 4'b1111, 0, 63, 12, 50);
    repeat (300) @(step_done);
    fork
      apb_reset(12 * PCLK_PERIOD_NS);
      begin
        logic [31:0] status;
        #(2 * PCLK_PERIOD_NS);
        apb_write(REG_CLEAR, 32'h1, 1);
        apb_write(REG_CTRL, 32'h1, 1);
        apb_read(REG_STATUS, status, 1);
      end
    join
    first_access_after_apb_reset(1'b0, REG_CTRL, 32'h0);
    apb_expect(REG_ID, 32'hFFFF_FFFF, 32'h5346_0001, "ID after presetn");
    apb_expect(REG_STATUS, 32'h3F, 32'h20 | SEQ_RUN, "STATUS after presetn");
    apb_expect(REG_PERR_COUNT, 32'hFF, 32'h2, "PERR_COUNT after presetn");
    if (rx_ready_falls != 0) begin
      fail("presetn disturbed the link");
    end
    apb_write(REG_CLEAR, 32'h1);
    wait_status(32'h20, 32'h00, 20, "PERR cleared after presetn");
    drain(20000, "after presetn");
  endtask

  // PERR set by a scrubbed way in a fresh line
  task automatic make_parity_error(int bank, int set);
    line_address_t la;
    int way;
    la = next_fresh_line(bank, set);
    push_response(la, cluster_in(random_range(0, 3)), 1'b0);
    drain(2000, "parity line");
    way = model_way(bank, la);
    inject_tag_flip(bank, set, way, random_range(0, 31));
    push_response(la, cluster_in(random_range(0, 3)), 1'b0);
    drain(2000, "parity lookup");
  endtask

  // STATUS reads that straddle a reset of clk_core, taken in order: each shows RUN from before the reset or a
  // bring-up state after it, never RUN again once a bring-up state was seen, and PERR, once clear, stays clear.
  // Nothing can raise PERR, PWR_FATAL or the BIST bits meanwhile.
  function automatic void check_status_through_reset(logic [31:0] status [3], string where);
    bit reset_seen;
    bit perr_cleared;
    reset_seen = 0;
    perr_cleared = 0;
    foreach (status[index]) begin
      logic [3:0] state;
      state = status[index][3:0];
      if (status[index][31:6] != 0 || status[index][4] || state > SEQ_RUN || (reset_seen && state == SEQ_RUN) ||
          (perr_cleared && status[index][5])) begin
        fail($sformatf("%s: STATUS read %0d of 3 is %h", where, index + 1, status[index]));
      end
      reset_seen = reset_seen || state != SEQ_RUN;
      perr_cleared = perr_cleared || !status[index][5];
    end
  endfunction

  task automatic test_reset_min();
    real core_length;
    real apb_length;
    int clears_done;
    int clears_refused;
    int resets_read;
    core_length = RESET_MIN_CYCLES * clk_period_ns;
    apb_length = RESET_MIN_CYCLES * PCLK_PERIOD_NS;

    // alone, from a random state, with the rail still up after the reset
    set_ready_all(random_range(30, 100));
    push_random(random_range(100, 600), 4'b1111, 0, random_range(0, 255), random_range(2, 20), 50);
    repeat (random_range(50, 300)) @(step_done);
    regulator_fall_ns = 300.0;
    fork
      core_reset(core_length);
      headers_through_core_reset();
    join
    link_queue.delete();
    watch_first_header();
    wait_running(20000, "after minimum rst_core_n");
    check_first_header("after minimum rst_core_n");
    regulator_fall_ns = 40.0;
    push_random(200, 4'b1111, 0, 63, 12, 50);
    set_ready_all(random_range(30, 100));
    repeat (random_range(50, 200)) @(step_done);
    apb_write(REG_CTRL, 32'h1);
    apb_reset(apb_length);
    first_access_after_apb_reset(1'b0, REG_STATUS, 32'(SEQ_RUN));
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after minimum presetn");
    drain(20000, "after minimum presetn");

    // Together, asserted at once and then released at once. BIST_EN is set as the resets begin, so the
    // bring-up runs BIST or not, but never in part.
    for (int release_together = 0; release_together <= 1; release_together++) begin
      push_random(300, 4'b1111, 0, 63, 12, 50);
      repeat (random_range(50, 200)) @(step_done);
      apb_write(REG_CTRL, 32'h1);
      @(step_done);
      #(random_range(1, 400) / 1000.0);
      fork
        begin
          presetn = 1'b0;
          #(apb_length);
          presetn = 1'b1;
        end
        begin
          #(release_together ? apb_length - core_length : 0.0);
          core_reset_now(core_length);
        end
        headers_through_core_reset();
      join
      link_queue.delete();
      first_access_after_apb_reset(1'b0, REG_CTRL, 32'h0);
      watch_first_header();
      wait_running(40000, "after both resets");
      check_first_header("after both resets");
      wait_register(REG_STATUS, 32'h3F, 32'(SEQ_RUN), "STATUS after both resets");
      begin
        logic [31:0] status;
        read_status(status);
        if (status[7:6] == 2'b01 || status[7:6] == 2'b10) begin
          fail($sformatf("BIST_DONE %0d and BIST_PASS %0d after both resets", status[6], status[7]));
        end
      end
      apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL after both resets");
      push_random(200, 4'b1111, 0, 63, 12, 50);
      drain(20000, "after both resets");
    end

    // presetn in each pclk cycle of a CLEAR write and of its handshake
    clears_done = 0;
    clears_refused = 0;
    for (int offset = 0; offset < 9; offset++) begin
      logic [31:0] status;
      logic [31:0] count;
      bit refused;
      make_parity_error(offset % BANKS, 40 + offset);
      wait_status(32'h20, 32'h20, 20, "PERR before CLEAR");
      apb_read(REG_PERR_COUNT, count);
      @(posedge pclk);
      #1;
      fork
        apb_write(REG_CLEAR, 32'h1, 0, 1);
        begin
          // setup, access, right after the access edge, then each pclk cycle of the handshake
          real delays [9] = '{4.0, 13.0, 19.3, 20.5, 22.0, 29.0, 39.0, 49.0, 59.0};
          #(delays[offset]);
          presetn = 1'b0;
          #(apb_length);
          presetn = 1'b1;
        end
      join
      refused = apb_in_reset;
      clears_refused += refused;
      repeat (8) @(posedge pclk);
      read_status(status);
      apb_expect(REG_PERR_COUNT, 32'hFF, count, "PERR_COUNT after presetn during CLEAR");

      // Done once or not done. Not done, PERR stays set. Done, a new error must stay set, because a
      // second clear from the cut handshake would take it.
      if (status[5]) begin
        repeat (200) @(step_done);
        apb_expect(REG_STATUS, 32'h20, 32'h20, "PERR after presetn during CLEAR");
      end else if (refused) begin
        fail("CLEAR that ended in the port's reset was done");
      end else begin
        clears_done++;
        make_parity_error((offset + 1) % BANKS, 120 + offset);
        wait_status(32'h20, 32'h20, 20, "PERR after a CLEAR done through presetn");
        repeat (200) @(step_done);
        apb_expect(REG_STATUS, 32'h20, 32'h20, "new PERR after presetn during CLEAR");
      end
      apb_write(REG_CLEAR, 32'h1);
      wait_status(32'h20, 32'h00, 20, "PERR cleared");
    end
    $display("NOTE presetn in 9 cycles of a CLEAR: done in %0d, not done in %0d, ended in the port's reset in %0d",
             clears_done, 9 - clears_done, clears_refused);
    $display("NOTE largest APB wait: %0d pclk cycles", apb_wait_largest);

    // rst_core_n in each clk_core cycle from the setup phase of a CLEAR write, through its request and
    // acknowledge, to the third of three STATUS reads chained after it
    clears_done = 0;
    resets_read = 0;
    for (int offset = -12; offset <= 56; offset++) begin
      logic [31:0] status [3];
      make_parity_error((offset + 12) % BANKS, 60 + offset);
      wait_status(32'h20, 32'h20, 20, "PERR before CLEAR");
      @(posedge pclk);
      #1;
      fork
        begin
          apb_write(REG_CLEAR, 32'h1, 0, 1);
          foreach (status[index]) begin
            bit slave_error;
            apb_access(1'b0, REG_STATUS, '0, status[index], slave_error, 1);
            if (slave_error) begin
              fail("pslverr on a STATUS read during rst_core_n");
            end
          end
        end
        begin
          // the access phase of the CLEAR ends at the second pclk edge from here
          #(19.3 + offset * clk_period_ns);
          core_reset_now(core_length);
        end
      join
      check_status_through_reset(status, $sformatf("rst_core_n at %0d cycles", offset));
      foreach (status[index]) begin
        if (status[index][3:0] == SEQ_RUN && !status[index][5]) begin
          clears_done++;
          break;
        end
      end
      resets_read += status[2][3:0] != SEQ_RUN;
      wait_running(20000, "after rst_core_n during CLEAR");
      apb_expect(REG_STATUS, 32'h20, 32'h0, "PERR after rst_core_n");
      apb_expect(REG_PERR_COUNT, 32'hFF, 32'h0, "PERR_COUNT after rst_core_n");
      // no late clear may land on a new error
      make_parity_error(offset & 3, 80 + offset);
      wait_status(32'h20, 32'h20, 20, "new PERR");
      repeat (100) @(step_done);
      apb_expect(REG_STATUS, 32'h20, 32'h20, "new PERR kept");
      apb_write(REG_CLEAR, 32'h1);
      wait_status(32'h20, 32'h00, 20, "PERR cleared");
    end
    $display("NOTE rst_core_n in 69 cycles of a CLEAR: done before the reset in %0d, reset seen by the third read in %0d",
             clears_done, resets_read);
    push_random(200, 4'b1111, 0, 255, 12, 50);
    drain(20000, "end");
  endtask

  // a park, from the request to the parked state, with the flush checked
  task automatic park_to_completion(int limit, string where);
    sb.flush_allowed = 1;
    sb_park_req = 1'b1;
    `WAIT_FOR(park_ack_rises > 0 && sb_park_ack, limit, {where, ": sb_park_ack"})
    sb.resolve_flush(1);
    if (sb.filter.valid_ways() != 0) begin
      fail($sformatf("%s: %0d ways still recorded after the park", where, sb.filter.valid_ways()));
    end
    if (lnk_rx_ready) begin
      fail("lnk_rx_ready high while parked");
    end
  endtask

  task automatic unpark(string where);
    int rises;
    rises = rx_ready_rises;
    sb_park_req = 1'b0;
    `WAIT_FOR(rx_ready_rises > rises, 20000, {where, ": lnk_rx_ready after unpark"})
    `WAIT_FOR(link_credits == INGRESS_DEPTH, 100, {where, ": credit pool after unpark"})
  endtask

  // Bank 0 lookups of fresh lines, one to a set, that never evict
  int bank0_line_serial;

  function automatic void push_bank0_fresh(int count, int data_percent);
    for (int index = 0; index < count; index++) begin
      bank0_line_serial++;
      push_response(next_fresh_line(0, 100 + bank0_line_serial % 128), cluster_in(random_range(0, 3)),
                    random_chance(data_percent));
    end
  endfunction

  // headers that bank 0 and the ingress FIFO take with every mesh port held
  task automatic measure_held_capacity(output int capacity);
    longint sent_before;
    drain(20000, "before the capacity count");
    hold_all(1);
    sent_before = link_headers_sent;
    push_bank0_fresh(120, 0);
    `WAIT_FOR(link_credits == 0 && cycle - last_credit_cycle > 40, 2000, "ingress FIFO to fill")
    capacity = int'(link_headers_sent - sent_before);
    link_queue.delete();
    drain(20000, "after the capacity count");
  endtask

  // A park withdrawn in DRAIN within LINK_STOP cycles of the fall of lnk_rx_ready, while the link spends credits
  // that it held. Every mesh port is held and bank 0 is filled to leave about `spare` places in the ingress FIFO,
  // all lent to the link, so a credit too many would cost a header there. The pin is high for `pulse` cycles.
  task automatic park_short_withdrawal(int capacity, int spare, int pulse, bit spend_early);
    int lag_before;
    int rises;
    int held;
    drain(20000, "before a short withdrawal");
    link_stop_lag = LINK_STOP - 1;

    hold_all(1);
    push_bank0_fresh(capacity - spare, 0);
    `WAIT_FOR(link_queue.size() == 0 && cycle - last_credit_cycle > 40, 2000, "bank 0 to fill")
    held = link_credits;
    link_pause = 1;
    push_bank0_fresh(60, 30);

    // park request for `pulse` cycles
    lag_before = link_lag_headers;
    rises = rx_ready_rises;
    sb_park_req = 1'b1;
    if (spend_early) begin
      link_pause = 0;
    end
    repeat (pulse) @(step_done);
    sb_park_req = 1'b0;
    `WAIT_FOR(!link_rx_ready_seen, 20, "lnk_rx_ready to fall")
    link_pause = 0;
    `WAIT_FOR(rx_ready_rises > rises, 100, "lnk_rx_ready after a short withdrawal")
    repeat (200) @(step_done);
    $display("NOTE park request of %0d cycles: link held %0d credits (%0d aimed at), %0d headers after the fall",
             pulse, held, spare, link_lag_headers - lag_before);
    drain(20000, "after a short withdrawal");
    link_stop_lag = 1;
  endtask

  // A finished walk counts for no later park. Banks 1 to 3 finish their flush walks while a held port 0 keeps
  // the messages of bank 0, and so the tile, in FLUSH. The park is withdrawn there, new lines are allocated,
  // and a second park must back-invalidate every one of them before the rail goes off.
  task automatic park_walk_withdrawn();
    int rises;
    int owed;
    int owed_elsewhere;
    if (sb.filter.valid_ways() != 0) begin
      fail("filter not empty before the withdrawn walk");
    end

    // bank 0 lines have a sharer in quadrant 0, the others none
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 4; index++) begin
        line_address_t la;
        int quadrant;
        la = next_fresh_line(bank, 60 * index + 7 * bank);
        quadrant = 1 + (index + bank) % 3;
        push_response(la, cluster_in(bank == 0 ? 0 : quadrant), 1'b0);
        push_response(la, cluster_in(quadrant % 3 + 1), 1'b0);
      end
    end
    drain(4000, "lines for a withdrawn walk");
    owed = 0;
    owed_elsewhere = 0;
    foreach (sb.filter.entry[bank, set, way]) begin
      if (sb.filter.way_valid(bank, set, way)) begin
        logic [3:0] ports;
        ports = ports_of_sharers(sb.filter.sharers[bank][set][way]);
        owed += popcount(32'(ports));
        owed_elsewhere += popcount(32'(ports & 4'b1110));
      end
    end

    // the walks run over every set; FLUSH must wait for port 0
    port_hold[0] = 1;
    sb.flush_allowed = 1;
    sb_park_req = 1'b1;
    `WAIT_FOR(sb.flush_delivered >= owed_elsewhere, 4000, "flush messages on ports 1 to 3")
    repeat (3000) @(step_done);
    wait_status(32'hF, SEQ_FLUSH, 4, "FLUSH with port 0 held");
    if (sb.flush_delivered != owed_elsewhere || !sb_sf_pwr_en || sb_park_ack) begin
      fail("tile went on from FLUSH while port 0 held flush messages");
    end
    rises = rx_ready_rises;
    sb_park_req = 1'b0;
    `WAIT_FOR(rx_ready_rises > rises, 2000, "lnk_rx_ready after a park withdrawn with its walks done")
    port_hold[0] = 0;
    `WAIT_FOR(sb.flush_delivered >= owed, 200, "flush messages of bank 0 on port 0")
    sb.resolve_flush(1);

    // new lines, some in the walked sets, then the second park
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 6; index++) begin
        line_address_t la;
        la = next_fresh_line(bank, index < 4 ? 60 * index + 7 * bank : random_range(0, SETS - 1));
        push_response(la, cluster_in(random_range(0, 3)), random_chance(50));
        push_response(la, cluster_in(random_range(0, 3)), 1'b0);
      end
    end
    drain(4000, "lines after a withdrawn walk");
    park_to_completion(20000, "park after a withdrawn walk");
    unpark("unpark after a withdrawn walk");
  endtask

  task automatic test_park();
    int rises;
    longint sent_before;

    // park with the link spending its held credits as the request rises; every
    // way of one set in each bank holds a line shared by all 32 clusters
    push_random(500, 4'b1111, 0, SETS - 1, 8, 50);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        line_address_t la;
        la = next_fresh_line(bank, 250 + bank);
        for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
          push_response(la, (cluster + way) % CLUSTERS, 1'b0);
        end
      end
    end
    drain(20000, "before park");
    link_stop_lag = LINK_STOP - 1;
    link_pause = 1;
    push_random(40, 4'b1111, 0, SETS - 1, 8, 20);
    repeat (3) @(step_done);
    set_ready_all(60);
    sent_before = link_headers_sent;
    sb.flush_allowed = 1;
    sb_park_req = 1'b1;
    link_pause = 0;

    // the walk must wait for store places while every mesh port is held
    `WAIT_FOR(sb.flush_delivered >= 1, 20000, "first flush message")
    hold_all(1);
    repeat (300) @(step_done);
    set_ready_all(60);
    park_to_completion(40000, "park with held credits");
    $display("NOTE link sent %0d headers after sb_park_req rose, %0d of them after lnk_rx_ready fell",
             link_headers_sent - sent_before, link_lag_headers);
    if (link_lag_headers == 0) begin
      fail("link sent nothing after lnk_rx_ready fell");
    end
    repeat (50) @(step_done);
    link_force_headers = 3;
    repeat (150) @(step_done);
    if (last_transfer_cycle > cycle - 150 || lnk_rx_ready || !sb_park_ack || sb_sf_pwr_en) begin
      fail("tile not quiet while parked");
    end
    link_stop_lag = 1;
    unpark("first unpark");
    drain(20000, "after unpark");

    // withdrawn in DRAIN within LINK_STOP cycles of the fall, while the link spends held credits
    begin
      int capacity;
      int lag_before;
      lag_before = link_lag_headers;
      measure_held_capacity(capacity);
      $display("NOTE bank 0 and the ingress FIFO take %0d headers with the mesh held", capacity);
      for (int pulse = 1; pulse <= LINK_STOP; pulse++) begin
        park_short_withdrawal(capacity, 2 * pulse - 1, pulse, pulse % 2 == 0);
      end
      park_short_withdrawal(capacity, INGRESS_DEPTH, 2, 1'b1);
      if (link_lag_headers == lag_before) begin
        fail("link sent nothing after lnk_rx_ready fell in the short withdrawals");
      end
    end

    // withdrawn in DRAIN: a response held by stalled mesh ports keeps the tile there
    push_random(200, 4'b1111, 0, SETS - 1, 8, 50);
    drain(20000, "before drain withdrawal");
    hold_all(1);
    push_random(20, 4'b1111, 0, SETS - 1, 8, 50);
    repeat (60) @(step_done);
    rises = rx_ready_rises;
    sb_park_req = 1'b1;
    repeat (40) @(step_done);
    wait_status(32'hF, SEQ_DRAIN, 10, "DRAIN");
    sb_park_req = 1'b0;
    repeat (40) @(step_done);
    hold_all(0);
    `WAIT_FOR(rx_ready_rises > rises, 2000, "lnk_rx_ready after a park withdrawn in DRAIN")
    drain(20000, "after drain withdrawal");

    // withdrawn in FLUSH
    push_random(2500, 4'b1111, 0, SETS - 1, 16, 50);
    drain(40000, "before flush withdrawal");
    rises = rx_ready_rises;
    sb.flush_allowed = 1;
    sb_park_req = 1'b1;
    `WAIT_FOR(sb.flush_delivered >= 40, 20000, "flush messages")
    wait_status(32'hF, SEQ_FLUSH, 4, "FLUSH");
    sb_park_req = 1'b0;
    link_pause = 1;
    `WAIT_FOR(rx_ready_rises > rises, 20000, "lnk_rx_ready after a park withdrawn in FLUSH")
    `WAIT_FOR(cycle - last_transfer_cycle > 300, 20000, "flush to stop")
    sb.resolve_flush(0);
    link_pause = 0;
    push_random(1500, 4'b1111, 0, SETS - 1, 16, 50);
    drain(20000, "after flush withdrawal");

    // withdrawn after CLAMP: the park completes and the unpark follows
    push_random(300, 4'b1111, 0, SETS - 1, 8, 50);
    drain(20000, "before late withdrawal");
    rises = park_ack_rises;
    sb.flush_allowed = 1;
    sb_park_req = 1'b1;
    `WAIT_FOR(!sb_sf_pwr_en, 20000, "sb_sf_pwr_en to fall")
    sb_park_req = 1'b0;
    `WAIT_FOR(park_ack_rises > rises, 20000, "sb_park_ack after a late withdrawal")
    sb.resolve_flush(1);
    if (sb.filter.valid_ways() != 0) begin
      fail("ways still recorded after a park withdrawn late");
    end
    rises = rx_ready_rises;
    `WAIT_FOR(rx_ready_rises > rises, 20000, "lnk_rx_ready after a late withdrawal")

    // a park withdrawn after its walks finished, new lines, and a second park
    park_walk_withdrawn();
    push_random(300, 4'b1111, 0, SETS - 1, 8, 50);
    drain(20000, "after late withdrawal");

    // reset with the rail up: the regulator lags
    regulator_fall_ns = 600.0;
    push_random(400, 4'b1111, 0, SETS - 1, 8, 50);
    repeat (200) @(step_done);
    core_reset(6 * clk_period_ns);
    link_queue.delete();
    `WAIT_FOR(sb_sf_pwrok == 1'b0, 2000, "rail to fall")
    regulator_fall_ns = 40.0;
    wait_running(20000, "after reset with the rail up");
    push_random(300, 4'b1111, 0, SETS - 1, 8, 50);
    drain(20000, "after reset with the rail up");

    // test mode holds the rail on and the acknowledge low while parked
    park_to_completion(20000, "final park");
    test_mode = 1'b1;
    #5;
    if (sb_sf_pwr_en !== 1'b1 || sb_park_ack !== 1'b0) begin
      fail("test mode did not hold sb_sf_pwr_en high and sb_park_ack low");
    end
    test_mode = 1'b0;
    #5;
    if (sb_sf_pwr_en !== 1'b0 || sb_park_ack !== 1'b1) begin
      fail("parked outputs not restored after test mode");
    end
  endtask

  // the regulator drops the rail for a while, then follows sb_sf_pwr_en again
  task automatic rail_loss(int length_cycles);
    regulator_fault = 1;
    repeat (length_cycles) @(step_done);
    regulator_fault = 0;
  endtask

  task automatic expect_fatal(string where);
    repeat (100) @(step_done);
    if (lnk_rx_ready || rx_ready_previous || sb_sf_pwr_en || sb_park_ack) begin
      fail({where, ": tile not held in FATAL"});
    end
    repeat (STATUS_LAG_CYCLES) @(posedge pclk);
    wait_status(32'h1F, 32'h1F, 4, {where, ": FATAL and PWR_FATAL"});
  endtask

  task automatic test_pwr_loss();
    logic [31:0] status;

    // loss in RUN
    push_random(1000, 4'b1111, 0, SETS - 1, 8, 50);
    repeat (400) @(step_done);
    sb.lenient_tail = 1;
    regulator_fault = 1;
    repeat (8) @(step_done);
    if (lnk_rx_ready || sb_sf_pwr_en) begin
      fail("lnk_rx_ready or sb_sf_pwr_en still high after the rail was lost");
    end
    repeat (60) @(step_done);
    begin
      longint quiet_from;
      quiet_from = cycle;
      regulator_fault = 0;
      for (int step = 0; step < 2000; step++) begin
        @(step_done);
        if (lnk_credit || lnk_rx_ready) begin
          fail("credits returned after the rail was lost");
          break;
        end
        if (last_transfer_cycle > quiet_from) begin
          fail("mesh transfer from a bank after the rail was lost");
          break;
        end
        if (step == 500) begin
          sb_park_req = 1'b1;
        end
        if (step == 1000) begin
          sb_park_req = 1'b0;
        end
      end
    end
    wait_status(32'h1F, 32'h1F, 4, "FATAL and PWR_FATAL");
    apb_write(REG_CLEAR, 32'h1);
    apb_expect(REG_STATUS, 32'h1F, 32'h1F, "PWR_FATAL after CLEAR");
    link_queue.delete();
    core_reset(5 * clk_period_ns);
    wait_running(20000, "recovery by rst_core_n");
    repeat (STATUS_LAG_CYCLES) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h1F, SEQ_RUN, "STATUS after recovery");
    push_random(600, 4'b1111, 0, SETS - 1, 8, 50);
    drain(20000, "after recovery");

    // loss in SETTLE
    core_reset(5 * clk_period_ns);
    begin
      int rises;
      rises = pwr_en_rises;
      `WAIT_FOR(pwr_en_rises > rises, 20000, "POWER_UP")
    end
    `WAIT_FOR(sb_sf_pwrok, 2000, "rail up")
    repeat (20) @(step_done);
    regulator_fault = 1;
    repeat (40) @(step_done);
    regulator_fault = 0;
    repeat (2000) @(step_done);
    if (lnk_rx_ready || rx_ready_previous || sb_sf_pwr_en) begin
      fail("tile came up after the rail was lost in SETTLE");
    end
    wait_status(32'h1F, 32'h1F, 4, "FATAL after loss in SETTLE");

    // loss in INIT
    core_reset(5 * clk_period_ns);
    begin
      int rises;
      rises = pwr_en_rises;
      `WAIT_FOR(pwr_en_rises > rises, 20000, "POWER_UP")
    end
    `WAIT_FOR(sb_sf_pwrok, 2000, "rail up")
    repeat (SETTLE_CYCLES + BANK_RESET_CYCLES + 100) @(step_done);
    regulator_fault = 1;
    repeat (40) @(step_done);
    regulator_fault = 0;
    repeat (1000) @(step_done);
    if (lnk_rx_ready || rx_ready_previous || sb_sf_pwr_en) begin
      fail("tile came up after the rail was lost in INIT");
    end
    wait_status(32'h1F, 32'h1F, 4, "FATAL after loss in INIT");
    core_reset(5 * clk_period_ns);
    wait_running(20000, "recovery after loss in INIT");

    // loss during the flush walk of a park
    push_random(1500, 4'b1111, 0, SETS - 1, 16, 50);
    drain(20000, "before loss in FLUSH");
    sb.flush_allowed = 1;
    sb_park_req = 1'b1;
    `WAIT_FOR(sb.flush_delivered >= 20, 20000, "flush messages")
    sb.lenient_tail = 1;
    regulator_fault = 1;
    repeat (40) @(step_done);
    regulator_fault = 0;
    sb_park_req = 1'b0;
    repeat (500) @(step_done);
    if (lnk_rx_ready || sb_park_ack || sb_sf_pwr_en) begin
      fail("tile left FATAL after the rail was lost in FLUSH");
    end
    wait_status(32'h1F, 32'h1F, 4, "FATAL after loss in FLUSH");
    core_reset(5 * clk_period_ns);
    wait_running(20000, "recovery after loss in FLUSH");

    // loss in DRAIN: held mesh ports keep a response in the tile
    hold_all(1);
    push_random(20, 4'b1111, 0, SETS - 1, 8, 50);
    repeat (60) @(step_done);
    sb_park_req = 1'b1;
    repeat (40) @(step_done);
    sb.lenient_tail = 1;
    rail_loss(40);
    hold_all(0);
    sb_park_req = 1'b0;
    expect_fatal("loss in DRAIN");
    core_reset(5 * clk_period_ns);
    wait_running(20000, "recovery after loss in DRAIN");

    // loss while INV_ALL waits on a held port
    core_reset(5 * clk_period_ns);
    port_hold[3] = 1;
    `WAIT_FOR(sb.inv_all_seen[0] && sb.inv_all_seen[1] && sb.inv_all_seen[2], 20000, "INV_ALL on ports 0 to 2")
    repeat (20) @(step_done);
    rail_loss(40);
    port_hold[3] = 0;
    expect_fatal("loss while sending INV_ALL");

    // loss at the end of SETTLE, in CLOCK_ON and early in INIT
    for (int offset = 0; offset < 6; offset++) begin
      longint rail_up_cycle;
      core_reset(5 * clk_period_ns);
      `WAIT_FOR(core_reset_cleared && sb_sf_pwr_en, 20000, "POWER_UP")
      `WAIT_FOR(sb_sf_pwrok, 2000, "rail up")
      rail_up_cycle = cycle;
      `WAIT_FOR(cycle >= rail_up_cycle + SETTLE_CYCLES - 2 + 2 * offset, 200, "drop point")
      rail_loss(20);
      expect_fatal($sformatf("loss %0d cycles after the rail rose", SETTLE_CYCLES - 2 + 2 * offset));
    end

    // loss in CLAMP: time a park from a quiet filter, then drop the rail shortly before POWER_DN
    begin
      longint park_cycles;
      longint start;
      core_reset(5 * clk_period_ns);
      wait_running(20000, "recovery before the timed park");
      repeat (50) @(step_done);
      start = cycle;
      sb_park_req = 1'b1;
      `WAIT_FOR(!sb_sf_pwr_en, 20000, "POWER_DN of the timed park")
      park_cycles = cycle - start;
      `WAIT_FOR(sb_park_ack, 2000, "sb_park_ack of the timed park")
      unpark("timed park");
      repeat (50) @(step_done);
      start = cycle;
      sb_park_req = 1'b1;
      `WAIT_FOR(cycle >= start + park_cycles - 7, 20000, "CLAMP")
      rail_loss(20);
      sb_park_req = 1'b0;
      expect_fatal("loss in CLAMP");
    end

    core_reset(5 * clk_period_ns);
    wait_running(20000, "last recovery");
    push_random(300, 4'b1111, 0, SETS - 1, 8, 50);
    drain(20000, "after last recovery");
  endtask

  // STATUS read back to back from before rst_core_n, after a failed BIST, until the bring-up has been in INIT
  // for a while. No read may show BIST_DONE with BIST_PASS. Every other time a BIST_FAIL read follows each
  // STATUS read, and one that the next STATUS read brackets with BIST_DONE must show the old failure.
  int bist_reset_sweeps;

  task automatic bist_reset_reads(logic [19:0] old_fail, string where);
    logic [31:0] status [$];
    logic [31:0] fail_bits [$];
    bit with_fail_reads;
    with_fail_reads = bist_reset_sweeps % 2 == 1;
    bist_reset_sweeps++;
    fork
      begin
        int init_reads;
        init_reads = 0;
        @(posedge pclk);
        #1;
        while (init_reads < 20 && status.size() < 1000) begin
          logic [31:0] data;
          bit slave_error;
          apb_access(1'b0, REG_STATUS, '0, data, slave_error, 1);
          status.push_back(data);
          init_reads += data[3:0] == SEQ_INIT;
          if (with_fail_reads) begin
            apb_access(1'b0, REG_BIST_FAIL, '0, data, slave_error, 1);
            fail_bits.push_back(data);
          end
        end
      end
      begin
        repeat (8) @(posedge pclk);
        core_reset(5 * clk_period_ns);
      end
    join
    if (status[0][7:6] != 2'b01) begin
      fail($sformatf("%s: STATUS %h before rst_core_n, expected a failed BIST", where, status[0]));
    end
    if (status[$][3:0] != SEQ_INIT) begin
      fail($sformatf("%s: no STATUS read showed INIT after rst_core_n", where));
    end
    foreach (status[index]) begin
      if (status[index][7:6] == 2'b11) begin
        fail($sformatf("%s: STATUS read %0d after a failed BIST is %h, BIST_DONE with BIST_PASS", where, index,
                       status[index]));
      end
      if (index > 0 && status[index][6] && !status[index - 1][6]) begin
        fail($sformatf("%s: BIST_DONE read one again at STATUS read %0d, before BIST ran", where, index));
      end
      if (with_fail_reads && index + 1 < status.size() && status[index + 1][6] && fail_bits[index] !== 32'(old_fail)) begin
        fail($sformatf("%s: BIST_FAIL read %0d is %h while BIST_DONE reads one, expected %h", where, index,
                       fail_bits[index], old_fail));
      end
    end
  endtask

  // BIST in the bring-up after rst_core_n, with and without a stuck bit. The fault is removed once BIST_DONE
  // reads one, or release_cycles after the release of rst_core_n.
  logic [19:0] bist_last_fail;

  task automatic bist_bring_up(logic [19:0] expected_fail, string where, int first_set = 0,
                               longint release_cycles = 0);
    if (bist_last_fail != 0 && release_cycles == 0) begin
      bist_reset_reads(bist_last_fail, where);
    end else begin
      core_reset(5 * clk_period_ns);
    end
    if (release_cycles > 0) begin
      `WAIT_FOR(cycle >= core_reset_release_cycle + release_cycles, 20000, {where, ": release of the fault"})
      fault_clear();
    end
    repeat (STATUS_LAG_CYCLES) @(posedge pclk);
    apb_expect(REG_STATUS, 32'h40, 32'h0, {where, ": BIST_DONE while BIST runs"});
    wait_status(32'h40, 32'h40, 2000, {where, ": BIST_DONE"});
    fault_clear();
    apb_expect(REG_STATUS, 32'hC0, expected_fail == 0 ? 32'hC0 : 32'h40, {where, ": BIST_PASS"});
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'(expected_fail), {where, ": BIST_FAIL"});
    bist_last_fail = expected_fail;
    wait_running(40000, {where, ": running after BIST"});
    push_random(300, 4'b1111, first_set, SETS - 1, 8, 50);
    drain(20000, where);
  endtask

  // An unpark with BIST_EN set runs BIST again, here with a bit stuck at 0 in a bank SRAM (unpark_sram "bank")
  // or in a line buffer SRAM ("line_buffer"), while the regulator takes 400 cycles to raise the rail. STATUS is
  // read back to back from STATUS_LAG_CYCLES after sb_park_ack falls. BIST_DONE must read 0 from POWER_UP until
  // this bring-up's BIST has finished, and then give its result.
  task automatic bist_unpark(string where, string unpark_sram);
    logic [31:0] status;
    logic [19:0] expected_fail;
    bit slave_error;
    bit states_seen [16];
    int reads;
    int rises;
    int first_set;
    park_to_completion(40000, {where, ": park"});
    if (unpark_sram == "line_buffer") begin
      int memory;
      memory = random_range(0, 3);
      expected_fail = 20'(1) << memory;
      first_set = 0;
      fault_set_stuck("fakeram7_64x256", $sformatf("u_line_buffer g_sram[%0d]", memory), random_range(0, 63),
                      random_range(0, 255), 1'b0);
    end else begin
      int bank;
      int memory;
      string bank_memories [4] = '{"u_tag0", "u_tag1", "u_sharer0", "u_sharer1"};
      bank = random_range(0, BANKS - 1);
      memory = random_range(0, 3);
      expected_fail = 20'(1) << (4 + 4 * bank + memory);
      first_set = SETS / 2;
      fault_set_stuck("fakeram_256x128", $sformatf("u_bank%0d %s", bank, bank_memories[memory]),
                      random_range(0, SETS / 2 - 1), random_range(0, 127), 1'b0);
    end
    regulator_rise_ns = 400 * clk_period_ns;
    rises = rx_ready_rises;
    sb_park_req = 1'b0;
    `WAIT_FOR(!sb_park_ack, 100, {where, ": sb_park_ack to fall"})
    repeat (STATUS_LAG_CYCLES) @(posedge pclk);
    #1;
    foreach (states_seen[state]) begin
      states_seen[state] = 0;
    end
    reads = 0;
    forever begin
      apb_access(1'b0, REG_STATUS, '0, status, slave_error, 1);
      reads++;
      if (reads == 1 && status[3:0] != SEQ_POWER_UP) begin
        fail($sformatf("%s: first STATUS read after sb_park_ack fell is %h, expected POWER_UP", where, status));
      end
      if (status[6] || reads >= 1000) begin
        break;
      end
      states_seen[status[3:0]] = 1;
    end
    if (!states_seen[SEQ_POWER_UP] || !states_seen[SEQ_SETTLE] || !states_seen[SEQ_INIT]) begin
      fail($sformatf("%s: BIST_DONE read one at STATUS %h before POWER_UP, SETTLE and INIT had read zero", where,
                     status));
    end
    apb_expect(REG_STATUS, 32'hC0, 32'h40, {where, ": BIST_PASS"});
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'(expected_fail), {where, ": BIST_FAIL"});
    $display("NOTE %s: %0d STATUS reads until BIST_DONE", where, reads);
    fault_clear();
    regulator_rise_ns = 40.0;
    bist_last_fail = expected_fail;
    `WAIT_FOR(rx_ready_rises > rises, 20000, {where, ": lnk_rx_ready after unpark"})
    `WAIT_FOR(link_credits == INGRESS_DEPTH, 100, {where, ": credit pool after unpark"})
    push_random(300, 4'b1111, first_set, SETS - 1, 8, 50);
    drain(20000, where);
  endtask

  task automatic test_bist();
    int bank;
    int memory;
    int line_memory;
    longint bring_up_cycles;
    string bank_memories [4] = '{"u_tag0", "u_tag1", "u_sharer0", "u_sharer1"};
    apb_expect(REG_STATUS, 32'hC0, 32'h00, "BIST_DONE without BIST");
    apb_write(REG_CTRL, 32'h1);
    bist_bring_up(20'h0, "clean BIST");
    bring_up_cycles = rx_ready_rise_cycle - core_reset_release_cycle;
    bist_unpark("BIST at an unpark, bank SRAM", "bank");
    bist_unpark("BIST at a second unpark, line buffer SRAM", "line_buffer");

    // The init walk after BIST clears what BIST left. A 1 stuck in the last word of a tag SRAM through BIST
    // stays stored once the fault is removed, here BIST_WALK_MARGIN cycles before the end of the bring-up,
    // timed from the clean one. BIST then only reads, and the walk has not yet begun.
    fault_set_stuck("fakeram_256x128", "u_bank0 u_tag0", SETS - 1, 5, 1'b1);
    bist_bring_up(20'h00010, "stuck bit removed before the init walk", 0, bring_up_cycles - BIST_WALK_MARGIN);
    for (int quadrant = 0; quadrant < PORTS; quadrant++) begin
      push_response(next_fresh_line(0, SETS - 1), cluster_in(quadrant), 1'b0);
    end
    drain(4000, "lookups in the last set");
    repeat (STATUS_LAG_CYCLES) @(posedge pclk);
    apb_expect(REG_PERR_COUNT, 32'hFF, 32'h0, "PERR_COUNT after the init walk");
    apb_expect(REG_STATUS, 32'h20, 32'h0, "STATUS.PERR after the init walk");

    // A stuck 0 fails only the reads of ones, a stuck 1 only the reads of zeros. One SRAM, then the same bit
    // of every SRAM of a kind at once, so that each fail bit must show its own SRAM. A bank SRAM keeps the stuck
    // value after the fault is removed, so the traffic that follows stays in the upper half of the sets.
    for (int value = 0; value <= 1; value++) begin
      bank = random_range(0, BANKS - 1);
      memory = random_range(0, 3);
      fault_set_stuck("fakeram_256x128", $sformatf("u_bank%0d %s", bank, bank_memories[memory]),
                      random_range(0, SETS / 2 - 1), random_range(0, 127), 1'(value));
      bist_bring_up(20'(1) << (4 + 4 * bank + memory), $sformatf("bank SRAM stuck at %0d", value), SETS / 2);
      fault_set_stuck("fakeram_256x128", "u_bank", random_range(0, SETS / 2 - 1), random_range(0, 127), 1'(value));
      bist_bring_up(20'hFFFF0, $sformatf("every bank SRAM stuck at %0d", value), SETS / 2);

      line_memory = random_range(0, 3);
      fault_set_stuck("fakeram7_64x256", $sformatf("u_line_buffer g_sram[%0d]", line_memory), random_range(0, 63),
                      random_range(0, 255), 1'(value));
      bist_bring_up(20'(1) << line_memory, $sformatf("line buffer SRAM stuck at %0d", value));
      fault_set_stuck("fakeram7_64x256", "u_line_buffer", random_range(0, 63), random_range(0, 255), 1'(value));
      bist_bring_up(20'h0000F, $sformatf("every line buffer SRAM stuck at %0d", value));
    end
    bist_bring_up(20'h0, "clean BIST after faults");

    apb_write(REG_CTRL, 32'h0);
  endtask

  // same-set lookups A, B, C with every mesh port stalled, at each store fill level
  task automatic test_stall();
    for (int level = 0; level <= STORE_DEPTH; level++) begin
      int bank;
      int set;
      line_address_t fillers [$];
      bank = level % BANKS;
      set = 16 * level + 5;
      for (int way = 0; way < WAYS; way++) begin
        line_address_t la;
        int quadrant;
        la = next_fresh_line(bank, set);
        quadrant = random_range(0, 3);
        push_response(la, cluster_in(quadrant), 1'b0);
        push_response(la, cluster_in((quadrant + random_range(1, 3)) % 4), 1'b0);
      end
      for (int index = 0; index < level; index++) begin
        line_address_t la;
        la = next_fresh_line(bank, set + 1 + index);
        fillers.push_back(la);
        push_response(la, cluster_in(random_range(0, 3)), 1'b0);
      end
      drain(4000, "stall setup");
      hold_all(1);
      foreach (fillers[index]) begin
        push_response(fillers[index], cluster_in(random_range(0, 3)), 1'b1);
      end
      if (random_chance(50)) begin
        link_pause = 1;
        repeat (level + 2) @(step_done);
        link_pause = 0;
      end
      for (int lookup = 0; lookup < 3; lookup++) begin
        push_response(next_fresh_line(bank, set), cluster_in(random_range(0, 3)), 1'b0);
      end
      repeat (120) @(step_done);
      hold_all(0);
      drain(4000, $sformatf("stall at fill level %0d", level));
    end

    // data in every store place that a response can take and in every line of the line buffer, three times over,
    // with the first STORE_DEPTH responses of each bank in a block so that each round puts other lines in the last
    // places. The last place of a store takes only an invalidation, because a lookup reads only while two remain.
    for (int round = 0; round < 3; round++) begin
      int sent;
      hold_all(1);
      for (int index = 0; index < 150; index++) begin
        int bank;
        bank = index < BANKS * STORE_DEPTH ? (index / STORE_DEPTH + round) % BANKS : index % BANKS;
        push_response(next_fresh_line(bank, 64 + (index / BANKS) + 40 * round), cluster_in(random_range(0, 3)), 1'b1);
      end
      repeat (600) @(step_done);
      sent = 150 - link_queue.size();
      if (sent < LINES - 8) begin
        fail($sformatf("only %0d data responses taken with the mesh held (line buffer of %0d)", sent, LINES));
      end
      hold_all(0);
      drain(8000, $sformatf("line buffer full, round %0d", round));
    end

    // a port waiting on one message does not hold up another port
    begin
      line_address_t lines [6];
      for (int index = 0; index < 6; index++) begin
        lines[index] = next_fresh_line(1, 200 + index);
        push_response(lines[index], cluster_in(index < 3 ? 0 : 1), 1'b0);
      end
      drain(4000, "independence setup");
      port_hold[0] = 1;
      for (int index = 0; index < 6; index++) begin
        push_response(lines[index], cluster_in(index < 3 ? 0 : 1), 1'b0);
      end
      `WAIT_FOR(sb.outstanding_on_port(1) == 0 && link_queue.size() == 0, 60, "port 1 past a stalled port 0")
      if (sb.outstanding_on_port(0) != 3) begin
        fail("port 0 took transfers while stalled");
      end
      port_hold[0] = 0;
      drain(4000, "independence");
    end

    // random stalls on a few busy sets
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = random_range(20, 70);
    end
    push_random(2500, 4'b1111, 0, 3, 10, 50, 5);
    for (int burst = 0; burst < 8; burst++) begin
      repeat (random_range(100, 300)) @(step_done);
      port_hold[random_range(0, 3)] = 1;
      repeat (random_range(20, 80)) @(step_done);
      hold_all(0);
    end
    drain(40000, "random stalls");
  endtask

  task automatic test_parity();
    line_address_t lines [WAYS];
    line_address_t la;
    int bank;
    int set;
    int way;

    // a flipped tag bit: the line misses, the way is scrubbed and reused
    bank = random_range(0, 3);
    set = random_range(0, 63);
    for (int index = 0; index < WAYS; index++) begin
      lines[index] = next_fresh_line(bank, set);
      push_response(lines[index], cluster_in(index % 4), 1'b0);
      push_response(lines[index], cluster_in((index + 1) % 4), 1'b0);
    end
    drain(4000, "parity fill");
    way = 3;
    inject_tag_flip(bank, set, way, random_range(0, TAG_BITS - 1));
    push_response(lines[way], cluster_in(2), 1'b1);
    drain(4000, "lookup of a corrupted line");
    if (model_way(bank, lines[way]) != way) begin
      fail("model did not reuse the scrubbed way");
    end
    wait_register(REG_PERR_COUNT, 32'hFF, 32'h1, "PERR_COUNT after one error");
    wait_register(REG_STATUS, 32'h20, 32'h20, "STATUS.PERR after one error");

    // a hit in the same set as a corrupted way (way 6, second tag SRAM)
    set = set + 64;
    for (int index = 0; index < WAYS; index++) begin
      lines[index] = next_fresh_line(bank, set);
      push_response(lines[index], cluster_in((index + 2) % 4), 1'b0);
    end
    drain(4000, "second parity fill");
    inject_tag_flip(bank, set, 6, 29);
    push_response(lines[1], cluster_in(1), 1'b0);
    drain(4000, "hit beside a corrupted way");

    // the parity bit itself, in another bank
    bank = (bank + 1) % BANKS;
    set = random_range(128, 191);
    la = next_fresh_line(bank, set);
    push_response(la, cluster_in(0), 1'b0);
    push_response(la, cluster_in(3), 1'b0);
    drain(4000, "third parity line");
    inject_tag_flip(bank, set, model_way(bank, la), 31);
    push_response(la, cluster_in(1), 1'b1);
    drain(4000, "lookup with a flipped parity bit");
    wait_register(REG_PERR_COUNT, 32'hFF, 32'h3, "PERR_COUNT after three errors");
    apb_write(REG_CLEAR, 32'h1);
    wait_status(32'h20, 32'h00, 10, "PERR cleared by CLEAR");
    apb_expect(REG_PERR_COUNT, 32'hFF, 32'h3, "PERR_COUNT kept by CLEAR");

    // the flush walk sends BINV_SET for a corrupted way with sharers
    bank = random_range(0, 3);
    set = random_range(192, 255);
    la = next_fresh_line(bank, set);
    push_response(la, cluster_in(2), 1'b0);
    push_response(la, cluster_in(1), 1'b0);
    push_random(200, 4'b1111, 0, 127, 8, 50);
    drain(4000, "line for the flush");
    inject_tag_flip(bank, set, model_way(bank, la), random_range(0, 31));
    park_to_completion(40000, "park with a corrupted way");
    unpark("unpark after parity");
    begin
      // whether the flush walk counts the error it finds is left open
      logic [31:0] count;
      apb_read(REG_PERR_COUNT, count);
      $display("NOTE PERR_COUNT after a flush over a corrupted way: %0d", count);
      if (count != 3 && count != 4) begin
        fail($sformatf("PERR_COUNT %0d after the flush", count));
      end
    end

    // a corrupted way of each index, with sharers and empty: BINV_SET only with sharers (the park left the filter
    // empty, so way n of each set holds its n-th line)
    for (int target = 0; target < WAYS; target++) begin
      int target_bank;
      int full_set;
      int open_set;
      line_address_t full_lines [WAYS];
      target_bank = target % BANKS;
      full_set = 2 * target;
      open_set = 2 * target + 1;
      for (int index = 0; index < WAYS; index++) begin
        full_lines[index] = next_fresh_line(target_bank, full_set);
        push_response(full_lines[index], cluster_in(index % 4), 1'b0);
        if (index < target) begin
          push_response(next_fresh_line(target_bank, open_set), cluster_in(index % 4), 1'b0);
        end
      end
      drain(4000, "ways for corruption");
      if (model_way(target_bank, full_lines[target]) != target) begin
        fail($sformatf("line %0d of a full set not in way %0d", target, target));
      end
      inject_tag_flip(target_bank, full_set, target, random_range(0, TAG_BITS - 1));
      inject_tag_flip(target_bank, open_set, target, random_range(0, TAG_BITS - 1));
      push_response(full_lines[target], cluster_in(1), 1'b0);
      push_response(next_fresh_line(target_bank, open_set), cluster_in(2), 1'b1);
      drain(4000, $sformatf("corrupted way %0d with and without sharers", target));
    end

    push_random(200, 4'b1111, 0, SETS - 1, 8, 50);
    drain(4000, "after parity park");

    // PERR_COUNT saturates at 255
    begin
      line_address_t targets [$];
      for (int index = 0; index < 260; index++) begin
        targets.push_back(next_fresh_line(index % BANKS, (index / BANKS) % SETS));
        push_response(targets[index], cluster_in(index % 4), 1'b0);
      end
      drain(4000, "lines to corrupt");
      foreach (targets[index]) begin
        int target_bank;
        target_bank = int'(bank_of(targets[index]));
        inject_tag_flip(target_bank, int'(targets[index][9:2]), model_way(target_bank, targets[index]), index % 32);
      end
      foreach (targets[index]) begin
        push_response(targets[index], cluster_in((index + 1) % 4), 1'b0);
      end
      drain(4000, "lookups of corrupted lines");
      wait_register(REG_PERR_COUNT, 32'hFFFF_FFFF, 32'hFF, "PERR_COUNT saturated");
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    bit slave_error;
    logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
    set_ready_all(90);
    push_random(1500, 4'b1111, 0, SETS - 1, 8, 50);

    apb_expect(REG_ID, 32'hFFFF_FFFF, 32'h5346_0001, "ID");
    apb_write(REG_ID, 32'h0, 1);
    apb_expect(REG_ID, 32'hFFFF_FFFF, 32'h5346_0001, "ID after a write");
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL.BIST_EN");
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reserved bits");
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL reserved bits");
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'(SEQ_RUN), "STATUS while running");
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1);
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'(SEQ_RUN), "STATUS after a write");
    apb_write(REG_CLEAR, 32'h1);
    apb_read(REG_CLEAR, data);
    if (data !== 32'h0) begin
      fail($sformatf("CLEAR reads %h", data));
    end
    apb_expect(REG_BIST_FAIL, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL");
    apb_write(REG_BIST_FAIL, 32'hFFFF_FFFF, 1);
    apb_expect(REG_PERR_COUNT, 32'hFFFF_FFFF, 32'h0, "PERR_COUNT");
    apb_write(REG_PERR_COUNT, 32'hFFFF_FFFF, 1);
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, 1);
      if (data !== 32'h0) begin
        fail($sformatf("unmapped %h reads %h", unmapped[index], data));
      end
      apb_write(unmapped[index], 32'hFFFF_FFFF, 1);
    end

    // back to back, with no idle cycle between transfers
    @(posedge pclk);
    #1;
    apb_access(1'b1, REG_CTRL, 32'h1, data, slave_error, 1);
    apb_access(1'b0, REG_CTRL, 32'h0, data, slave_error, 1);
    if (data !== 32'h1 || slave_error) begin
      fail("back-to-back CTRL write and read");
    end
    apb_access(1'b1, 12'h024, 32'h1, data, slave_error, 1);
    if (!slave_error) begin
      fail("back-to-back unmapped write without pslverr");
    end
    apb_access(1'b1, REG_CTRL, 32'h0, data, slave_error, 1);
    apb_access(1'b0, REG_CTRL, 32'h0, data, slave_error, 1);
    if (data !== 32'h0 || slave_error) begin
      fail("back-to-back CTRL clear");
    end
    drain(20000, "apb");
  endtask

  // ---------------------------------------------------------------------------
  // power-on orders

  // both resets at their minimum length, rst_core_n released first
  task automatic power_on_both();
    #(RESET_MIN_CYCLES * clk_period_ns + 0.2);
    rst_core_n = 1'b1;
    core_reset_release_cycle = cycle;
    core_reset_released = 1;
    #(RESET_MIN_CYCLES * PCLK_PERIOD_NS);
    presetn = 1'b1;
  endtask

  // presetn alone at its minimum length while clk_core runs from its power-up state, a write in the first
  // cycle that the APB port allows, then rst_core_n alone at its minimum length with pclk running
  task automatic power_on_apb_first();
    #(RESET_MIN_CYCLES * PCLK_PERIOD_NS + 0.5);
    presetn = 1'b1;
    first_access_after_apb_reset(1'b1, REG_CTRL, 32'h1);
    apb_write(REG_CTRL, 32'h0);
    repeat (random_range(1, 20)) @(posedge pclk);
    core_reset(RESET_MIN_CYCLES * clk_period_ns);
  endtask

  // rst_core_n alone at its minimum length while pclk runs from its power-up state; the run applies presetn
  task automatic power_on_core_alone();
    #(RESET_MIN_CYCLES * clk_period_ns + 0.2);
    rst_core_n = 1'b1;
    core_reset_release_cycle = cycle;
    core_reset_released = 1;
  endtask

  initial begin
    longint timeout_ns;
    bench_errors = 0;
    cycle = 0;
    sb = new();
    sb.errors = 0;
    fault_clear();
    fault_flips_applied = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.888;
    end
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0) begin
      random_state = 1;
    end
    scan_random_state = random_state ^ 64'h5DEE_CE66_D1CE_4E5B;
    if (scan_random_state == 0) begin
      scan_random_state = 1;
    end

    // inputs; a reset that a power-on order applies later starts high
    rst_core_n = test_name != "reset_core" ? 1'b0 : 1'b1;
    presetn = test_name != "reset_apb" ? 1'b0 : 1'b1;
    lnk_hdr_valid = 1'b0;
    lnk_hdr = '0;
    lnk_data_valid = 1'b0;
    lnk_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      mesh_ready[port] = 1'b1;
      ready_percent[port] = 100;
      port_hold[port] = 0;
      previous_waiting[port] = 0;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    sb_park_req = 1'b0;
    sb_sf_pwrok = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // bench state
    regulator_rise_ns = 40.0;
    regulator_fall_ns = 40.0;
    regulator_fault = 0;
    regulator_generation = 0;
    link_credits = 0;
    link_lag_credits = 0;
    link_rx_ready_seen = 0;
    link_fall_cycle = 0;
    link_stop_lag = 1;
    link_beat_due = 0;
    link_stray_percent = 0;
    link_pause = 0;
    link_headers_sent = 0;
    link_lag_headers = 0;
    link_force_headers = 0;
    link_first_credit_cycle = -1;
    link_first_header_cycle = -1;
    link_watch_first = 0;
    link_txn = 0;
    window_open = 0;
    window_headers = 0;
    window_start_cycle = 0;
    window_length = 2000;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    core_reset_active = 1;
    core_reset_cleared = 0;
    core_reset_assert_cycle = 0;
    core_reset_release_cycle = 0;
    core_reset_released = 0;
    pwrok_low_count = 0;
    pwrok_low_seen = 0;
    rx_ready_previous = 0;
    rx_ready_rises = 0;
    rx_ready_falls = 0;
    pwrok_previous = 0;
    pwrok_rise_cycle = -1;
    rx_ready_rise_cycle = -1;
    rx_ready_fall_cycle = 0;
    park_ack_previous = 0;
    park_ack_rises = 0;
    pwr_en_previous = 0;
    pwr_en_rises = 0;
    last_transfer_cycle = 0;
    last_credit_cycle = 0;
    credits_checked = 0;
    fresh_serial = 0;
    bank0_line_serial = 0;
    apb_release_edges = 0;
    apb_in_reset = 0;
    apb_wait_largest = 0;
    bist_reset_sweeps = 0;
    bist_last_fail = '0;

    case (test_name)
      "workload": timeout_ns = 60000;
      "reset_min": timeout_ns = 120000;
      "park": timeout_ns = 80000;
      "bist": timeout_ns = 80000;
      default: timeout_ns = 40000;
    endcase
    fork
      begin
        #(timeout_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, timeout_ns));
        finish_bench();
      end
    join_none

    // power-on, the first clk_core edge half a period in
    clk_core = 1'b0;
    fork
      run_core_clock();
    join_none
    case (test_name)
      "reset_core": power_on_apb_first();
      "reset_apb": power_on_core_alone();
      default: power_on_both();
    endcase
    start_up();

    case (test_name)
      "workload": test_workload();
      "one_bank": test_one_bank();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "park": test_park();
      "pwr_loss": test_pwr_loss();
      "bist": test_bist();
      "stall": test_stall();
      "parity": test_parity();
      "apb": test_apb();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
