// Testbench of sf_apb_regs alone
`timescale 1ns / 1ps

module sf_apb_regs_tb;

  import sf_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CLEAR = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL = 12'h010;
  localparam logic [11:0] REG_PERR_COUNT = 12'h014;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real CORE_PERIOD_NS = 0.888;
  localparam real AGE_LIMIT_NS = 6 * PCLK_PERIOD_NS;
  localparam int WAIT_LIMIT = 4;
  localparam int STATUS_BITS = 4 + 1 + 1 + 1 + 8 + 20;
  localparam int STEPS_PER_PHASE = 20000;
  localparam int PHASES = 3;
  localparam int LATE_BIT = STATUS_BITS - 3;

  // ports
  logic pclk;
  logic prst_n;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic clk_core;
  logic rst_n;
  logic [3:0] seq_state;
  logic pwr_fatal;
  logic perr_sticky;
  logic [7:0] perr_count;
  logic bist_done;
  logic [19:0] bist_fail;
  logic bist_enable;
  logic perr_clear;

  logic [STATUS_BITS-1:0] status_in;

  assign {seq_state, pwr_fatal, perr_sticky, bist_done, perr_count, bist_fail} = status_in;

  sf_apb_regs dut (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .clk         (clk_core),
    .rst_n       (rst_n),
    .seq_state   (seq_state),
    .pwr_fatal   (pwr_fatal),
    .perr_sticky (perr_sticky),
    .perr_count  (perr_count),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_enable (bist_enable),
    .perr_clear  (perr_clear)
  );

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

  // errors
  int bench_errors;
  int phase;
  string phase_names [PHASES] = '{"skews at random", "bit 1 of seq_state at 300 ps", "resets in traffic"};
  int reads [PHASES];
  int mixed_reads [PHASES];
  int unheld_states [PHASES];
  int old_reads [PHASES];
  int kind_errors [string];

  // the first few errors of each kind are printed, and all are counted
  function automatic void fail(string kind, string text);
    bench_errors++;
    if (!kind_errors.exists(kind)) begin
      kind_errors[kind] = 0;
    end
    kind_errors[kind]++;
    if (kind_errors[kind] <= 4) begin
      $display("ERROR at %0.3f ns, phase %0d: %s", $realtime, phase, text);
    end
  endfunction

  // clocks: clk_core rises at 0.444 ns and every period after, pclk at a random phase
  real pclk_phase_ns;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  function automatic real latest_core_edge(real at_ns);
    return CORE_PERIOD_NS / 2.0 + $floor((at_ns - CORE_PERIOD_NS / 2.0 + 0.0005) / CORE_PERIOD_NS) * CORE_PERIOD_NS;
  endfunction

  // status inputs
  // Each bit reaches the module at its own skew after the clk_core edge, up to 0.85 ns. A step's fields all
  // derive from its serial number, so a read shows whether they come from one step.
  typedef struct {
    logic [STATUS_BITS-1:0] value;
    real applied_ns;
  } step_t;

  step_t steps [$];
  real skew_ns [STATUS_BITS];
  int skew_order [STATUS_BITS];
  int step_serial;
  bit inv_all_owed;
  int core_reset_edges_left;
  bit status_done;

  function automatic logic [STATUS_BITS-1:0] step_value(int serial, logic [3:0] state);
    logic [31:0] mix;
    logic [19:0] fail_bits;
    mix = 32'(serial) * 32'h9E37_79B1;
    mix ^= mix >> 15;
    mix *= 32'h85EB_CA6B;
    mix ^= mix >> 13;
    fail_bits = mix[5:3] == 3'b000 ? 20'h0 : mix[31:12];
    return {state, mix[0], mix[1], mix[2], 8'(serial), fail_bits};
  endfunction

  function automatic void set_skews(bit late_bit_only);
    for (int bit_index = 0; bit_index < STATUS_BITS; bit_index++) begin
      if (late_bit_only) begin
        skew_ns[bit_index] = bit_index == LATE_BIT ? 0.301 : 0.001;
      end else begin
        skew_ns[bit_index] = random_range(1, 850) / 1000.0;
      end
      skew_order[bit_index] = bit_index;
    end
    skew_order.sort() with (skew_ns[item]);
  endfunction

  task automatic apply_step(logic [STATUS_BITS-1:0] value);
    real elapsed;
    step_t step;
    step.value = value;
    step.applied_ns = $realtime;
    steps.push_back(step);
    elapsed = 0.0;
    foreach (skew_order[index]) begin
      if (skew_ns[skew_order[index]] > elapsed) begin
        #(skew_ns[skew_order[index]] - elapsed);
        elapsed = skew_ns[skew_order[index]];
      end
      status_in[skew_order[index]] = value[skew_order[index]];
    end
  endtask

  // the sequencer's own steps
  function automatic logic [3:0] fatal_or(logic [3:0] state);
    return random_chance(2) ? SEQ_FATAL : state;
  endfunction

  function automatic logic [3:0] next_state(logic [3:0] state);
    case (state)
      SEQ_OFF: return SEQ_POWER_UP;
      SEQ_POWER_UP: return SEQ_SETTLE;
      SEQ_SETTLE: return fatal_or(SEQ_CLOCK_ON);
      SEQ_CLOCK_ON: return fatal_or(SEQ_INIT);
      SEQ_INIT: return fatal_or(inv_all_owed ? SEQ_INV_ALL : SEQ_RUN);
      SEQ_INV_ALL: return fatal_or(SEQ_RUN);
      SEQ_RUN: return fatal_or(SEQ_DRAIN);
      SEQ_DRAIN: return fatal_or(random_chance(30) ? SEQ_RUN : SEQ_FLUSH);
      SEQ_FLUSH: return fatal_or(random_chance(30) ? SEQ_RUN : SEQ_CLAMP);
      SEQ_CLAMP: return fatal_or(SEQ_POWER_DN);
      SEQ_POWER_DN: return SEQ_PARKED;
      SEQ_PARKED: return SEQ_POWER_UP;
      default: return SEQ_FATAL;
    endcase
  endfunction

  // rst_n is asserted between edges and released just after one, as from a reset synchronizer
  task automatic assert_core_reset();
    #(random_range(50, 800) / 1000.0);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    #0.05;
    rst_n = 1'b1;
  endtask

  // A step applied at a clk_core edge holds until the edge hold_left cycles later. A core reset is asserted
  // in the last cycle of its step, and the next edge jumps to OFF with every field zero.
  task automatic drive_status();
    logic [3:0] state;
    int hold_left;
    bit reset_due;
    state = SEQ_OFF;
    hold_left = 0;
    reset_due = 0;
    inv_all_owed = 1;
    set_skews(0);
    while (step_serial < PHASES * STEPS_PER_PHASE) begin
      @(posedge clk_core);
      if (core_reset_edges_left > 0) begin
        core_reset_edges_left--;
        if (core_reset_edges_left == 0) begin
          fork
            release_core_reset();
          join_none
        end
      end
      if (hold_left > 1) begin
        hold_left--;
        if (hold_left == 1 && reset_due) begin
          fork
            assert_core_reset();
          join_none
        end
        continue;
      end

      step_serial++;
      if (step_serial % STEPS_PER_PHASE == 0 && step_serial < PHASES * STEPS_PER_PHASE) begin
        phase = step_serial / STEPS_PER_PHASE;
        set_skews(phase == 1);
      end
      if (reset_due) begin
        reset_due = 0;
        state = SEQ_OFF;
        inv_all_owed = 1;
        core_reset_edges_left = random_range(3, 11);
        hold_left = core_reset_edges_left + random_range(1, 40);
        apply_step('0);
      end else begin
        if (state == SEQ_INV_ALL) begin
          inv_all_owed = 0;
        end
        state = next_state(state);
        hold_left = random_range(1, 40);
        reset_due = state == SEQ_FATAL || random_chance(2);
        if (reset_due && hold_left == 1) begin
          fork
            assert_core_reset();
          join_none
        end
        apply_step(step_value(step_serial, state));
      end
    end
    status_done = 1;
  endtask

  // monitors of the clk_core outputs
  int clear_pulses;
  int core_edges_since_reset;
  bit ctrl_expected;
  real ctrl_changed_ns;
  bit core_reset_seen;
  bit prst_reset_seen;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      core_edges_since_reset <= 0;
      core_reset_seen <= 1;
    end else if (core_edges_since_reset < 1000) begin
      core_edges_since_reset <= core_edges_since_reset + 1;
    end
    if (perr_clear) begin
      clear_pulses <= clear_pulses + 1;
    end
  end

  // BIST_EN follows CTRL two clk_core edges after it changes, unless rst_n is low
  always @(negedge clk_core) begin
    if (rst_n && core_edges_since_reset >= 3 && $realtime - ctrl_changed_ns > 3 * CORE_PERIOD_NS &&
        bist_enable !== ctrl_expected) begin
      fail("bist_enable", $sformatf("bist_enable %b with CTRL.BIST_EN %0d", bist_enable, ctrl_expected));
    end
  end

  // APB port reset: registers clear at the first pclk edge with prst_n low
  int port_edges;

  always @(posedge pclk) begin
    if (!prst_n) begin
      port_edges <= 0;
      prst_reset_seen <= 1;
      if (ctrl_expected) begin
        ctrl_expected = 1'b0;
        ctrl_changed_ns = $realtime;
      end
    end else if (port_edges < 1000) begin
      port_edges <= port_edges + 1;
    end
  end

  // APB master: each transfer starts 1 ns after a pclk edge, and the next one can follow at once
  int wait_largest;
  real age_largest;

  function automatic bit is_status_read(bit write, logic [11:0] address);
    return !write && (address == REG_STATUS || address == REG_BIST_FAIL || address == REG_PERR_COUNT);
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit slave_error, output bit in_reset,
                              output real complete_ns);
    int wait_states;
    int edge_index;
    string what;
    what = $sformatf(write ? "write to %h" : "read of %h", address);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    wait_states = 0;
    forever begin
      #(PCLK_PERIOD_NS - 2.0);
      edge_index = port_edges + 1;
      in_reset = !prst_n;
      if (pready) begin
        break;
      end
      if (in_reset) begin
        fail("reset response", {"pready low with prst_n low for a ", what});
      end else if (!is_status_read(write, address) || edge_index > WAIT_LIMIT) begin
        fail("wait", $sformatf("pready low at edge %0d after prst_n for a %s", edge_index, what));
      end
      wait_states++;
      if (wait_states > 16) begin
        fail("wait", "pready never rose");
        break;
      end
      @(posedge pclk);
      #1;
    end
    if (wait_states > wait_largest) begin
      wait_largest = wait_states;
    end
    read_data = prdata;
    slave_error = pslverr;
    complete_ns = $realtime + 1.0;
    if (in_reset && !pslverr) begin
      fail("reset response", {what, " completed with OKAY while prst_n is low"});
    end
    if (!in_reset && pslverr) begin
      fail("error response", {what, " completed with pslverr out of reset"});
    end
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) begin
      @(posedge pclk);
      #1;
    end
  endtask

  // fields of a read against a step's inputs
  function automatic bit fields_match(logic [11:0] address, logic [31:0] data, logic [STATUS_BITS-1:0] value);
    logic [3:0] state;
    logic fatal;
    logic perr;
    logic done;
    logic [7:0] count;
    logic [19:0] fail_bits;
    {state, fatal, perr, done, count, fail_bits} = value;
    case (address)
      REG_STATUS: return data == {24'h0, done && fail_bits == '0, done, perr, fatal, state};
      REG_BIST_FAIL: return data == {12'h0, fail_bits};
      default: return data == {24'h0, count};
    endcase
  endfunction

  function automatic bit state_held(logic [3:0] state, real complete_ns);
    for (int index = steps.size() - 1; index >= 0; index--) begin
      real last_edge;
      last_edge = index + 1 < steps.size() ? steps[index + 1].applied_ns : complete_ns;
      if (complete_ns - last_edge > AGE_LIMIT_NS) begin
        return 0;
      end
      if (steps[index].applied_ns + CORE_PERIOD_NS <= complete_ns && steps[index].value[STATUS_BITS-1 -: 4] == state) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The youngest step whose fields all match, among those that a clk_core edge sampled: step i from the
  // edge after it was applied until the edge at which step i + 1 was applied.
  task automatic check_read(logic [11:0] address, logic [31:0] data, real complete_ns);
    bit found;
    real age;
    found = 0;
    age = 0.0;
    for (int index = steps.size() - 1; index >= 0 && !found; index--) begin
      real first_edge;
      real last_edge;
      first_edge = steps[index].applied_ns + CORE_PERIOD_NS;
      last_edge = index + 1 < steps.size() ? steps[index + 1].applied_ns : complete_ns;
      last_edge = latest_core_edge(last_edge < complete_ns ? last_edge : complete_ns);
      if (complete_ns - last_edge > 20 * AGE_LIMIT_NS) begin
        break;
      end
      if (first_edge <= complete_ns && fields_match(address, data, steps[index].value)) begin
        found = 1;
        age = complete_ns - last_edge;
      end
    end
    reads[phase]++;
    if (!found && address == REG_STATUS && !state_held(data[3:0], complete_ns)) begin
      unheld_states[phase]++;
      fail("state", $sformatf("STATUS read %h shows state %0d, which the inputs did not hold in the last %0.0f ns",
                              data, data[3:0], AGE_LIMIT_NS));
    end else if (!found) begin
      mixed_reads[phase]++;
      fail("fields", $sformatf("read of %h returns %h, fields that the inputs held together at no clk_core edge",
                               address, data));
    end else if (age > AGE_LIMIT_NS) begin
      old_reads[phase]++;
      fail("age", $sformatf("read of %h returns %h, last held %0.3f ns before", address, data, age));
    end else if (age > age_largest) begin
      age_largest = age;
    end
  endtask

  task automatic status_read(logic [11:0] address);
    logic [31:0] data;
    bit slave_error;
    bit in_reset;
    real complete_ns;
    apb_transfer(1'b0, address, '0, data, slave_error, in_reset, complete_ns);
    if (!in_reset) begin
      check_read(address, data, complete_ns);
    end
  endtask

  function automatic logic [11:0] random_status_address();
    case (random_range(0, 2))
      0: return REG_STATUS;
      1: return REG_BIST_FAIL;
      default: return REG_PERR_COUNT;
    endcase
  endfunction

  // CTRL write and read back; BIST_EN is watched by the monitor
  task automatic ctrl_write(bit value);
    logic [31:0] data;
    bit slave_error;
    bit in_reset;
    real complete_ns;
    apb_transfer(1'b1, REG_CTRL, 32'(value), data, slave_error, in_reset, complete_ns);
    if (!in_reset && ctrl_expected != value) begin
      ctrl_expected = value;
      ctrl_changed_ns = complete_ns;
    end
    apb_transfer(1'b0, REG_CTRL, '0, data, slave_error, in_reset, complete_ns);
    if (!in_reset && data !== 32'(ctrl_expected)) begin
      fail("CTRL", $sformatf("CTRL reads %h, expected %0d", data, ctrl_expected));
    end
  endtask

  // A CLEAR outside both resets gives one perr_clear pulse.
  task automatic clear_write();
    logic [31:0] data;
    bit slave_error;
    bit in_reset;
    real complete_ns;
    int pulses_before;
    pulses_before = clear_pulses;
    core_reset_seen = !rst_n;
    prst_reset_seen = 0;
    apb_transfer(1'b1, REG_CLEAR, 32'h1, data, slave_error, in_reset, complete_ns);
    repeat (6) status_read(random_status_address());
    if (!in_reset && !core_reset_seen && !prst_reset_seen && clear_pulses != pulses_before + 1) begin
      fail("CLEAR", $sformatf("CLEAR gave %0d perr_clear pulses", clear_pulses - pulses_before));
    end
  endtask

  // prst_n in traffic: every transfer while it is low ends at once with pslverr and no effect, and the first
  // status read after it waits for a fresh snapshot
  int port_resets;

  task automatic port_reset_in_traffic();
    logic [31:0] data;
    bit slave_error;
    bit in_reset;
    real complete_ns;
    int pulses_before;
    int reset_cycles;
    bit ctrl_before;

    // CTRL set or cleared before the reset
    ctrl_before = random_chance(50);
    ctrl_write(ctrl_before);
    apb_idle(8);
    pulses_before = clear_pulses;

    // asserted at a random point of a read
    fork
      status_read(random_status_address());
      begin
        #(random_range(100, 18900) / 1000.0);
        prst_n = 1'b0;
      end
    join
    port_resets++;

    // transfers in reset
    apb_transfer(1'b1, REG_CTRL, 32'h1, data, slave_error, in_reset, complete_ns);
    apb_transfer(1'b1, REG_CLEAR, 32'h1, data, slave_error, in_reset, complete_ns);
    apb_transfer(1'b0, REG_STATUS, '0, data, slave_error, in_reset, complete_ns);
    apb_transfer(1'b0, REG_PERR_COUNT, '0, data, slave_error, in_reset, complete_ns);
    reset_cycles = random_range(0, 4);
    apb_idle(reset_cycles);

    // The first status read has its setup phase in the last cycle of the reset or in one of the two cycles
    // after it, so its access phase samples pready first at release edge 1, 2 or 3.
    begin
      int setup_delay;
      setup_delay = random_range(0, 2);
      if (setup_delay == 0) begin
        fork
          status_read(random_status_address());
          begin
            @(posedge pclk);
            #0.5;
            prst_n = 1'b1;
          end
        join
      end else begin
        @(posedge pclk);
        #0.5;
        prst_n = 1'b1;
        #0.5;
        apb_idle(setup_delay - 1);
        status_read(random_status_address());
      end
    end

    // neither write took effect
    apb_transfer(1'b0, REG_CTRL, '0, data, slave_error, in_reset, complete_ns);
    if (data !== 32'h0) begin
      fail("write in reset", $sformatf("CTRL reads %h after a write of 1 in reset", data));
    end
    repeat (4) status_read(random_status_address());
    if (clear_pulses != pulses_before) begin
      fail("write in reset", "CLEAR written in reset gave a perr_clear pulse");
    end
  endtask

  // traffic of the phase: back-to-back status reads, with CTRL, CLEAR and prst_n in the last phase
  task automatic drive_apb();
    @(posedge pclk);
    #1;
    while (!status_done) begin
      if (phase == 2 && random_chance(3)) begin
        port_reset_in_traffic();
      end else if (phase == 2 && random_chance(3)) begin
        ctrl_write(random_chance(50));
      end else if (phase == 2 && random_chance(3)) begin
        clear_write();
      end else begin
        status_read(random_status_address());
        if (random_chance(5)) begin
          apb_idle(random_range(1, 3));
        end
      end
    end
  endtask

  initial begin
    int seed;
    bench_errors = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0) begin
      random_state = 1;
    end
    pclk_phase_ns = random_range(1, 9999) / 1000.0;
    $display("NOTE seed %0d, pclk phase %0.3f ns", seed, pclk_phase_ns);

    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    prst_n = 1'b0;
    rst_n = 1'b0;
    status_in = '0;
    step_serial = 0;
    core_reset_edges_left = 0;
    status_done = 0;
    clear_pulses = 0;
    ctrl_expected = 1'b0;
    ctrl_changed_ns = 0.0;
    wait_largest = 0;
    age_largest = 0.0;
    port_resets = 0;
    foreach (reads[index]) begin
      reads[index] = 0;
      mixed_reads[index] = 0;
      unheld_states[index] = 0;
      old_reads[index] = 0;
    end
    begin
      step_t step;
      step.value = '0;
      step.applied_ns = 0.0;
      steps.push_back(step);
    end

    fork
      begin
        pclk = 1'b0;
        #(pclk_phase_ns);
        forever begin
          #(PCLK_PERIOD_NS / 2.0);
          pclk = ~pclk;
        end
      end
      begin
        #(2000000.0);
        fail("watchdog", "watchdog");
        finish_bench();
      end
    join_none

    // both resets at power-up, the first read as soon as the port leaves reset
    repeat (8) @(posedge clk_core);
    #0.05;
    rst_n = 1'b1;
    fork
      drive_status();
    join_none
    repeat (4) @(posedge pclk);
    #0.5;
    prst_n = 1'b1;
    #0.5;
    drive_apb();
    finish_bench();
  end

  task automatic finish_bench();
    for (int index = 0; index < PHASES; index++) begin
      $display("NOTE phase %0d (%s): %0d status reads, %0d with a state not held, %0d with fields from no single clk_core edge, %0d older than %0.0f ns",
               index, phase_names[index], reads[index], unheld_states[index], mixed_reads[index], old_reads[index],
               AGE_LIMIT_NS);
    end
    foreach (kind_errors[kind]) begin
      $display("NOTE errors of kind %s: %0d", kind, kind_errors[kind]);
    end
    $display("NOTE largest age of a status read: %0.3f ns (%0.2f pclk cycles)", age_largest,
             age_largest / PCLK_PERIOD_NS);
    $display("NOTE largest wait of a status read after prst_n: %0d pclk cycles (%0d port resets)", wait_largest,
             port_resets);
    $display("NOTE %0d steps, %0d perr_clear pulses", step_serial, clear_pulses);
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", bench_errors);
    end
    $finish;
  endtask

endmodule
