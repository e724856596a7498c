// Power sequencer of the bank rail.
// A state machine on clk_core brings the banks up through rail, clock, reset and init steps,
// sends INV_ALL once after a core reset, and parks them on request through drain, flush,
// clamp and rail-off steps. Every output is a register decoded from the next state, and the
// test-mode holds follow those registers. A loss of the rail while it is needed is fatal.
module sf_power_seq
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // power sideband, asynchronous
  input  logic        park_req_async,
  input  logic        pwrok_async,
  output logic        sf_pwr_en,
  output logic        park_ack,

  // configuration
  input  logic        bist_enable,

  // bank status, clamped
  input  logic [3:0]  bank_init_done,
  input  logic [3:0]  bank_flush_done,
  input  logic [3:0]  bank_bist_done,
  input  logic [15:0] bank_bist_fail,

  // line buffer BIST
  input  logic        buffer_bist_done,
  input  logic [3:0]  buffer_bist_fail,

  // tile activity
  input  logic        tile_idle,
  input  logic        crossbar_idle,
  input  logic        inv_all_done,

  // bank control
  output logic        bank_clock_en,
  output logic        bank_rst_n,
  output logic [3:0]  status_open,
  output logic [3:0]  data_open,
  output logic        bist_en,
  output logic        flush_req,

  // tile control
  output logic        link_accept,
  output logic        inv_all_req,

  // status
  output logic [3:0]  state,
  output logic        pwr_fatal,
  output logic        bist_done,
  output logic [19:0] bist_fail
);

  // The tile must be seen idle for this many cycles in a row before a flush, and the
  // flush walk done with an empty crossbar as long before the clamps. The window covers
  // a lookup between its queue read, which returns its request credit, and its first
  // message in the crossbar, where no idle input sees it.
  localparam int QUIET_CYCLES = 16;
  localparam int COUNT_BITS = $clog2(SETTLE_CYCLES + BANK_RESET_CYCLES + QUIET_CYCLES);

  localparam logic [COUNT_BITS-1:0] SETTLE_COUNT = COUNT_BITS'(SETTLE_CYCLES - 1);
  localparam logic [COUNT_BITS-1:0] RESET_COUNT = COUNT_BITS'(BANK_RESET_CYCLES);
  localparam logic [COUNT_BITS-1:0] QUIET_COUNT = COUNT_BITS'(QUIET_CYCLES - 1);

  // sideband synchronizers
  logic park_req;
  logic pwrok;

  sf_sync u_sync_park (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (park_req_async),
    .sync_out (park_req)
  );

  // Reset to one, so that OFF waits for a low that was seen on the pin.
  sf_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_pwrok (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pwrok_async),
    .sync_out (pwrok)
  );

  // status input registers
  logic init_all;
  logic flush_all;
  logic bist_all;
  logic idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_all <= 1'b0;
      flush_all <= 1'b0;
      bist_all <= 1'b0;
      idle <= 1'b0;
    end else begin
      init_all <= &bank_init_done;
      flush_all <= &bank_flush_done;
      bist_all <= &bank_bist_done && buffer_bist_done;
      idle <= tile_idle && crossbar_idle;
    end
  end

  // state and wait counter
  logic [3:0] state_next;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic count_zero;
  logic bist_run;
  logic inv_all_pending;

  assign count_zero = count == '0;

  always_comb begin
    state_next = state;
    count_next = count_zero ? count : count - 1'b1;

    case (state)
      SEQ_OFF: begin
        if (!pwrok) begin
          state_next = SEQ_POWER_UP;
        end
      end

      SEQ_POWER_UP: begin
        if (pwrok) begin
          state_next = SEQ_SETTLE;
          count_next = SETTLE_COUNT;
        end
      end

      SEQ_SETTLE: begin
        if (!pwrok) begin
          state_next = SEQ_FATAL;
        end else if (count_zero) begin
          state_next = SEQ_CLOCK_ON;
          count_next = RESET_COUNT;
        end
      end

      SEQ_CLOCK_ON: begin
        if (!pwrok) begin
          state_next = SEQ_FATAL;
        end else if (count_zero) begin
          state_next = SEQ_INIT;
        end
      end

      SEQ_INIT: begin
        if (!pwrok) begin
          state_next = SEQ_FATAL;
        end else if (init_all && (bist_all || !bist_run)) begin
          state_next = inv_all_pending ? SEQ_INV_ALL : SEQ_RUN;
        end
      end

      SEQ_INV_ALL: begin
        if (!pwrok) begin
          state_next = SEQ_FATAL;
        end else if (inv_all_done) begin
          state_next = SEQ_RUN;
        end
      end

      SEQ_RUN: begin
        if (!pwrok) begin
          state_next = SEQ_FATAL;
        end else if (park_req) begin
          state_next = SEQ_DRAIN;
          count_next = QUIET_COUNT;
        end
      end

      // withdrawal returns to RUN; a busy cycle restarts the quiet count
      SEQ_DRAIN: begin
        if (!pwrok) begin
          state_next = SEQ_FATAL;
        end else if (!park_req) begin
          state_next = SEQ_RUN;
        end else if (!idle) begin
          count_next = QUIET_COUNT;
        end else if (count_zero) begin
          state_next = SEQ_FLUSH;
          count_next = QUIET_COUNT;
        end
      end

      SEQ_FLUSH: begin
        if (!pwrok) begin
          state_next = SEQ_FATAL;
        end else if (!park_req) begin
          state_next = SEQ_RUN;
        end else if (!flush_all || !idle) begin
          count_next = QUIET_COUNT;
        end else if (count_zero) begin
          state_next = SEQ_CLAMP;
          count_next = RESET_COUNT;
        end
      end

      SEQ_CLAMP: begin
        if (!pwrok) begin
          state_next = SEQ_FATAL;
        end else if (count_zero) begin
          state_next = SEQ_POWER_DN;
        end
      end

      SEQ_POWER_DN: begin
        if (!pwrok) begin
          state_next = SEQ_PARKED;
        end
      end

      SEQ_PARKED: begin
        if (!park_req) begin
          state_next = SEQ_POWER_UP;
        end
      end

      SEQ_FATAL: begin
        state_next = SEQ_FATAL;
      end

      default: begin
        state_next = SEQ_FATAL;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_OFF;
      count <= '0;
    end else begin
      state <= state_next;
      count <= count_next;
    end
  end

  // bring-up bookkeeping
  // BIST_EN is taken as an unpark starts, so that BIST_DONE falls at once. After rst_core_n
  // BIST_DONE is already low, and BIST_EN is taken only as SETTLE ends: at power-up the
  // first edge of presetn's reset may come after the sequencer has left OFF.
  logic bist_take;
  logic init_end;
  logic bist_run_next;

  assign bist_take = inv_all_pending ? state == SEQ_SETTLE && state_next == SEQ_CLOCK_ON
                                     : state == SEQ_PARKED && state_next == SEQ_POWER_UP;
  assign init_end = state == SEQ_INIT && state_next != SEQ_INIT && state_next != SEQ_FATAL;
  assign bist_run_next = bist_take ? bist_enable : bist_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
      inv_all_pending <= 1'b1;
    end else begin
      bist_run <= bist_run_next;
      if (state == SEQ_INV_ALL && state_next == SEQ_RUN) begin
        inv_all_pending <= 1'b0;
      end
    end
  end

  // BIST results, held until the next bring-up with BIST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (bist_take && bist_enable) begin
      bist_done <= 1'b0;
    end else if (init_end && bist_run) begin
      bist_done <= 1'b1;
      bist_fail <= {bank_bist_fail, buffer_bist_fail};
    end
  end

  // output registers from the next state
  logic clamp_hold;
  logic rail_needed;
  logic banks_running;
  logic pwr_en_reg;
  logic park_ack_reg;
  logic bank_rst_n_reg;

  assign clamp_hold = state_next == SEQ_CLAMP && count_next != '0;

  always_comb begin
    rail_needed = 1'b0;
    banks_running = 1'b0;
    case (state_next)
      SEQ_POWER_UP, SEQ_SETTLE, SEQ_CLOCK_ON, SEQ_CLAMP: begin
        rail_needed = 1'b1;
      end
      SEQ_INIT, SEQ_INV_ALL, SEQ_RUN, SEQ_DRAIN, SEQ_FLUSH: begin
        rail_needed = 1'b1;
        banks_running = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_en_reg <= 1'b0;
      park_ack_reg <= 1'b0;
      bank_clock_en <= 1'b0;
      bank_rst_n_reg <= 1'b0;
      bist_en <= 1'b0;
      flush_req <= 1'b0;
      link_accept <= 1'b0;
      inv_all_req <= 1'b0;
      pwr_fatal <= 1'b0;
    end else begin
      pwr_en_reg <= rail_needed;
      park_ack_reg <= state_next == SEQ_PARKED;
      bank_clock_en <= banks_running || state_next == SEQ_CLOCK_ON || clamp_hold;
      bank_rst_n_reg <= banks_running;
      bist_en <= bist_run_next && (state_next == SEQ_CLOCK_ON || state_next == SEQ_INIT);
      flush_req <= state_next == SEQ_FLUSH;
      link_accept <= state_next == SEQ_RUN;
      inv_all_req <= state_next == SEQ_INV_ALL;
      pwr_fatal <= state_next == SEQ_FATAL;
    end
  end

  // clamp enables, one register pair for each bank
  // Every bank's clamps stand at that bank's edge, and one shared enable register had to reach
  // all four edges in a cycle, so each bank gets copies of its own. A kit flop each keeps synthesis
  // from merging them, and the reset is folded into their inputs.
  logic status_open_next;
  logic data_open_next;
  logic [3:0] status_open_reg;
  logic [3:0] data_open_reg;

  assign status_open_next = rst_n && (banks_running || clamp_hold);
  assign data_open_next = rst_n && banks_running && state_next != SEQ_INIT;

  for (genvar bank = 0; bank < 4; bank++) begin : g_open
    sf_fanout_reg u_status_open (
      .clk (clk),
      .d   (status_open_next),
      .q   (status_open_reg[bank])
    );

    sf_fanout_reg u_data_open (
      .clk (clk),
      .d   (data_open_next),
      .q   (data_open_reg[bank])
    );
  end

  // test-mode holds
  sf_test_hold #(
    .HIGH_WIDTH (10),
    .LOW_WIDTH  (1)
  ) u_test_hold (
    .test_mode     (test_mode),
    .hold_high_in  ({pwr_en_reg, bank_rst_n_reg, status_open_reg, data_open_reg}),
    .hold_low_in   (park_ack_reg),
    .hold_high_out ({sf_pwr_en, bank_rst_n, status_open, data_open}),
    .hold_low_out  (park_ack)
  );

endmodule
