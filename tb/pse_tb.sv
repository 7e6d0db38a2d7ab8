// Self-checking top-level testbench of the Poisson solver engine
module pse_tb;

  localparam logic [31:0] ID_VALUE = 32'h5053_4501;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_WALL = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_SOLVE_CYCLES = 16'h0004;
  localparam logic [15:0] REG_SOLVE_COUNT = 16'h0005;

  localparam logic [31:0] CTRL_SOLVE = 32'h1;
  localparam logic [31:0] CTRL_REFILL = 32'h2;

  // STATUS bits
  localparam int SOLVING = 0;
  localparam int REFILLING = 1;
  localparam int SET_VALID = 2;
  localparam int SWAP_PENDING = 3;
  localparam int ACTIVE_BANK = 4;
  localparam int ACTIVE_WALL = 5;
  localparam int REFUSED = 6;
  localparam int ABORTED = 7;

  localparam int BEATS = 2048;
  localparam int TABLE_ENTRIES = 80;
  localparam int REFILL_CYCLES = 16384;
  localparam int SOLVE_LIMIT = 40000;
  localparam int FULL_RATE_SOLVE_CYCLES = 35136;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int REG_TIMEOUT = 600;
  localparam int SWAP_SPAN = 64;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic chg_valid = 1'b0;
  logic chg_ready;
  logic [255:0] chg_data = '0;
  logic pot_valid;
  logic pot_ready = 1'b0;
  logic [255:0] pot_data;
  logic [511:0] pass_in = '0;
  logic [511:0] pass_out;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pse dut (
    .clk(clk),
    .rst_n(rst_n),
    .chg_valid(chg_valid),
    .chg_ready(chg_ready),
    .chg_data(chg_data),
    .pot_valid(pot_valid),
    .pot_ready(pot_ready),
    .pot_data(pot_data),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 0;
  bit keep_going = 1'b0;
  bit checking = 1'b0;
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (!keep_going) begin
      $display("BENCH FAIL %s", text);
      $finish;
    end
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [511:0] random_bus();
    return {random_beat(), random_beat()};
  endfunction

  // clocks
  real clk_period = 0.937;
  real clk_high = 0.468;
  real reg_half = 2.0;
  real reg_stretch = 0.0;
  real reg_align_offset = 0.25;
  bit reg_realign = 1'b0;
  longint cycle = 0;

  task automatic run_clk();
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  endtask

  // A stretched low phase or a realignment to clk moves every later reg_clk edge. Both only lengthen
  // a reg_clk cycle, which the asynchronous port must accept anyway.
  task automatic run_reg_clk(real phase);
    #(phase);
    forever begin
      #(reg_half) reg_clk = 1'b1;
      #(reg_half) reg_clk = 1'b0;
      if (reg_stretch > 0.0) begin
        #(reg_stretch);
        reg_stretch = 0.0;
      end
      if (reg_realign) begin
        @(posedge clk);
        #(reg_align_offset);
        reg_realign = 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // reset monitors
  int core_reset_low = 0;
  int reg_reset_low = 0;
  bit reg_ack_forbidden = 1'b0;

  always @(posedge clk) begin
    core_reset_low = rst_n ? 0 : core_reset_low + 1;
  end

  always @(posedge reg_clk) begin
    reg_reset_low = reg_rst_n ? 0 : reg_reset_low + 1;
  end

  // The clk domain sees rst_n through two synchronizer flops and one distribution register, so the
  // streams are checked from the fifth cycle of a reset on.
  always @(negedge clk) begin
    if (checking && core_reset_low >= 5) begin
      if (chg_ready) fail("chg_ready high while rst_n is asserted");
      if (pot_valid) fail("pot_valid high while rst_n is asserted");
    end
  end

  always @(negedge reg_clk) begin
    if (checking && reg_reset_low >= REG_RESET_CYCLES && reg_ack) begin
      fail("reg_ack high after reg_rst_n was low for four reg_clk cycles");
    end
    if (checking && reg_ack_forbidden && reg_ack) begin
      fail("reg_ack raised for a request made while reg_rst_n was asserted");
    end
  end

  // case data
  logic [255:0] charge_beats [BEATS];
  logic [255:0] potential_beats [BEATS];
  logic [31:0] config_words [TABLE_ENTRIES + 1];
  string case_name = "";

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string charge_path;
    string potential_path;
    charge_path = {"tests/cases/", name, ".chg.hex"};
    potential_path = {"tests/cases/", name, ".pot.hex"};
    if (!file_exists(charge_path) || !file_exists(potential_path)) begin
      fail({"missing case files for ", name});
      return;
    end
    $readmemh(charge_path, charge_beats);
    $readmemh(potential_path, potential_beats);
    case_name = name;
  endtask

  task automatic load_config(string name);
    string path;
    path = {"tests/cases/", name, ".cfg.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      return;
    end
    $readmemh(path, config_words);
    if (config_words[0] > 1) fail({"bad wall type in ", path});
  endtask

  // charge stream
  typedef enum int {CHARGE_IDLE, CHARGE_STREAM, CHARGE_PROBE, CHARGE_RANDOM} charge_mode_t;
  charge_mode_t charge_mode = CHARGE_IDLE;
  int charge_count = 0;
  int charge_gap_percent = 0;
  int charge_pause = 0;
  longint first_charge_cycle = -1;
  bit chg_ready_seen = 1'b0;

  function automatic bit charge_offer();
    if (charge_pause > 0) begin
      charge_pause--;
      return 1'b0;
    end
    if (charge_gap_percent == 0 || $urandom_range(99) >= charge_gap_percent) return 1'b1;
    if ($urandom_range(31) == 0) charge_pause = $urandom_range(48, 1);
    return 1'b0;
  endfunction

  // Every input is driven at the falling edge, so a ready or valid seen here is the one the rising edge uses.
  always @(negedge clk) begin : charge_source
    bit offer;
    if (chg_ready) chg_ready_seen = 1'b1;
    case (charge_mode)
      CHARGE_STREAM: begin
        if (charge_count < BEATS) begin
          offer = charge_offer();
          chg_valid = offer;
          chg_data = offer ? charge_beats[charge_count] : random_beat();
        end else begin
          // offer the last beat again, unchanged, which the port must refuse
          offer = 1'b1;
          chg_valid = 1'b1;
          chg_data = charge_beats[BEATS-1];
        end
        if (offer && chg_ready) begin
          if (charge_count < BEATS) begin
            if (charge_count == 0) first_charge_cycle = cycle + 1;
            charge_count++;
          end else if (checking) begin
            fail($sformatf("charge beat %0d accepted, but a solve takes %0d", charge_count, BEATS));
          end
        end
      end
      CHARGE_PROBE: begin
        chg_valid = 1'b1;
        chg_data = random_beat();
        if (checking && chg_ready) fail("chg_ready high while no solve is loading");
      end
      CHARGE_RANDOM: begin
        chg_valid = $urandom_range(1);
        chg_data = random_beat();
      end
      default: chg_valid = 1'b0;
    endcase
  end

  // potential stream
  typedef enum int {READY_HIGH, READY_STALLS, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  bit pot_expect = 1'b0;
  int pot_count = 0;
  longint last_pot_cycle = -1;
  int mismatch_beats = 0;
  int mismatch_words = 0;
  bit unload_seen = 1'b0;
  int stall_gap = 0;
  int stall_step = 1;
  int stall_low = 0;
  int stall_high = 0;
  bit stall_long_done = 1'b0;
  bit pot_waiting = 1'b0;
  logic [255:0] pot_waiting_data = '0;

  // First half of the unload: pot_ready drops for one cycle after gaps of 1, 2, ... 19 cycles, which puts
  // a drop at every offset of the credit and FIFO pipeline. Second half: long random stalls.
  function automatic bit stall_ready();
    if (!unload_seen) return $urandom_range(3) != 0;
    if (pot_count < BEATS / 2) begin
      if (stall_gap == 0) begin
        stall_gap = stall_step;
        stall_step = stall_step % 19 + 1;
        return 1'b0;
      end
      stall_gap--;
      return 1'b1;
    end
    if (stall_low > 0) begin
      stall_low--;
      return 1'b0;
    end
    if (stall_high > 0) begin
      stall_high--;
      return 1'b1;
    end
    if (!stall_long_done && pot_count >= 3 * BEATS / 4) begin
      stall_long_done = 1'b1;
      stall_low = 700;
    end else begin
      stall_low = $urandom_range(64, 1);
    end
    stall_high = $urandom_range(40, 1);
    return 1'b0;
  endfunction

  task automatic report_mismatch(int beat, logic [255:0] got, logic [255:0] expected);
    int column;
    column = beat / 2;
    for (int word = 0; word < 8; word++) begin
      if (got[32*word +: 32] !== expected[32*word +: 32]) begin
        mismatch_words++;
        if (mismatch_words <= 8) begin
          $display("  potential beat %0d (x %0d, y %0d) word %0d (z %0d, partition %0d): got %08h expected %08h",
                   beat, column % 32, column / 32, word, word + 8 * (beat % 2), word / 2 + 4 * (beat % 2),
                   got[32*word +: 32], expected[32*word +: 32]);
        end
      end
    end
  endtask

  always @(negedge clk) begin : potential_sink
    bit ready;
    if (pot_expect && pot_valid && !unload_seen) begin
      unload_seen = 1'b1;
      stall_gap = 0;
    end
    case (ready_mode)
      READY_STALLS: ready = stall_ready();
      READY_RANDOM: ready = $urandom_range(1);
      default: ready = 1'b1;
    endcase
    pot_ready = ready;

    // a beat on offer stays on offer, unchanged
    if (checking && pot_waiting && rst_n && core_reset_low == 0) begin
      if (!pot_valid) fail($sformatf("pot_valid fell before potential beat %0d was taken", pot_count));
      else if (pot_data !== pot_waiting_data) fail($sformatf("pot_data changed while beat %0d waited", pot_count));
    end
    pot_waiting = pot_valid && !ready;
    pot_waiting_data = pot_data;

    if (pot_valid && ready) begin
      if (pot_expect && pot_count < BEATS) begin
        if (pot_data !== potential_beats[pot_count]) begin
          if (mismatch_beats == 0) $display("ERROR cycle %0d: %s potentials differ from the model", cycle, case_name);
          mismatch_beats++;
          report_mismatch(pot_count, pot_data, potential_beats[pot_count]);
        end
        pot_count++;
        if (pot_count == BEATS) last_pot_cycle = cycle + 1;
      end else if (checking) begin
        fail("potential beat delivered while none was expected");
      end
    end
  end

  // pass-through
  typedef enum int {PASS_RANDOM, PASS_WALK_ONES, PASS_WALK_ZEROS, PASS_PATTERNS} pass_mode_t;
  pass_mode_t pass_mode = PASS_RANDOM;
  int pass_step = 0;
  int pass_driven = 0;
  int pass_checked = 0;
  logic [511:0] pass_history [2];

  always @(negedge clk) begin : pass_through
    logic [511:0] next;
    if (pass_driven >= 2) begin
      if (pass_out !== pass_history[1]) begin
        fail($sformatf("pass_out differs from pass_in two cycles earlier in %0d bits (first bit %0d)",
                       $countones(pass_out ^ pass_history[1]), first_set_bit(pass_out ^ pass_history[1])));
      end
      pass_checked++;
    end
    case (pass_mode)
      PASS_WALK_ONES: next = 512'b1 << (pass_step % 512);
      PASS_WALK_ZEROS: next = ~(512'b1 << (pass_step % 512));
      PASS_PATTERNS: begin
        case (pass_step % 4)
          0: next = '0;
          1: next = '1;
          2: next = {128{4'h5}};
          default: next = {128{4'hA}};
        endcase
      end
      default: next = random_bus();
    endcase
    pass_step++;
    pass_history[1] = pass_history[0];
    pass_history[0] = next;
    pass_in = next;
    pass_driven++;
  end

  function automatic int first_set_bit(logic [511:0] value);
    for (int i = 0; i < 512; i++) begin
      if (value[i]) return i;
    end
    return -1;
  endfunction

  // register port host
  int last_access_cycles = 0;
  int reg_timeout = REG_TIMEOUT;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit immediate = 1'b0, input bit lenient = 1'b0);
    int waited;
    if (!immediate) @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < reg_timeout);
    read_data = reg_rdata;
    if (!reg_ack && !lenient) begin
      fail($sformatf("no reg_ack for the %s of 0x%04h", string'(write ? "write" : "read"), address));
    end
    reg_req = 1'b0;
    last_access_cycles = waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && waited < reg_timeout);
    if (reg_ack && !lenient) fail($sformatf("reg_ack stayed high after reg_req fell (address 0x%04h)", address));
    last_access_cycles += waited;
    reg_write = $urandom_range(1);
    reg_addr = $urandom;
    reg_wdata = $urandom;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected) fail($sformatf("%s: 0x%04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read_word(REG_STATUS, status);
  endtask

  function automatic void check_status(logic [31:0] status, logic [7:0] care, logic [7:0] value, string what);
    if (status[31:8] != 0 || ((status[7:0] ^ value) & care) != 0) begin
      fail($sformatf("%s: STATUS %08h, expected bits %08b under mask %08b", what, status, value, care));
    end
  endfunction

  task automatic expect_status(input logic [7:0] care, input logic [7:0] value, input string what);
    logic [31:0] status;
    read_status(status);
    check_status(status, care, value, what);
  endtask

  // WALL, SOLVE_CYCLES and SOLVE_COUNT read 0 after rst_n (interface, register map and rst_n alone)
  task automatic expect_cleared(input string what);
    expect_reg(REG_WALL, 32'h0, {"WALL ", what});
    expect_reg(REG_SOLVE_CYCLES, 32'h0, {"SOLVE_CYCLES ", what});
    expect_reg(REG_SOLVE_COUNT, 32'h0, {"SOLVE_COUNT ", what});
  endtask

  // eigenvalue tables, entries 0-31 EIG_X, 32-63 EIG_Y, 64-79 EIG_Z as in the case files
  logic [15:0] table_shadow [TABLE_ENTRIES];
  bit wall_shadow = 1'b0;

  function automatic logic [15:0] table_address(int index);
    if (index < 32) return 16'h0100 + 16'(index);
    if (index < 64) return 16'h0200 + 16'(index - 32);
    return 16'h0300 + 16'(index - 64);
  endfunction

  task automatic check_tables(string what);
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      expect_reg(table_address(i), {16'h0, table_shadow[i]}, what);
    end
    expect_reg(REG_WALL, {31'h0, wall_shadow}, what);
  endtask

  task automatic program_config();
    reg_write_word(REG_WALL, config_words[0]);
    wall_shadow = config_words[0][0];
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      reg_write_word(table_address(i), config_words[i + 1]);
      table_shadow[i] = config_words[i + 1][15:0];
    end
  endtask

  // resets
  task automatic core_reset_pulse(int length = CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Assert both resets in one instant at a random point of the cycle, then release each after its own
  // minimum length. The host is held in reset too, so it drops any request.
  task automatic reset_both();
    realtime core_release;
    realtime reg_release;
    #($urandom_range(3999) / 1000.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_release = $realtime;
      end
      begin
        @(negedge reg_clk);
        reg_req = 1'b0;
      end
    join
    if (core_release > reg_release) @(negedge reg_clk);
  endtask

  // A register access that reg_rst_n (and rst_n, with_core) interrupts after delay reg_clk cycles, at the
  // falling edge or just before the next rising edge. An access in the first cycle after the resets end
  // reads check_address.
  task automatic interrupted_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                    input int delay, input bit before_edge, input bit with_core,
                                    input logic [15:0] check_address, output logic [31:0] check_data);
    realtime core_release;
    realtime reg_release;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    repeat (delay) @(negedge reg_clk);
    if (before_edge) #(reg_half - 0.05);
    reg_rst_n = 1'b0;
    if (with_core) rst_n = 1'b0;
    core_release = 0.0;
    fork
      begin
        if (with_core) begin
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          core_release = $realtime;
        end
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_release = $realtime;
      end
      begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_addr = $urandom;
        reg_wdata = $urandom;
      end
    join
    if (core_release > reg_release) @(negedge reg_clk);
    reg_access(1'b0, check_address, 32'h0, check_data, 1'b1);
  endtask

  // A register access during which rst_n alone is asserted for its minimum length, delay clk cycles
  // after the request rises. The host keeps to the handshake, so the access must complete.
  task automatic access_across_core_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                          input int delay, output logic [31:0] read_data);
    @(negedge reg_clk);
    fork
      reg_access(write, address, data, read_data, 1'b1);
      begin
        repeat (delay) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  // Random stimulus on every input before the first reset, so the resets start from an arbitrary state.
  // Nothing is judged here.
  task automatic random_history(int cycles);
    logic [31:0] unused;
    longint stop;
    stop = cycle + cycles;
    charge_mode = CHARGE_RANDOM;
    ready_mode = READY_RANDOM;
    reg_timeout = 16;
    while (cycle < stop) begin
      case ($urandom_range(3))
        0: reg_access($urandom_range(1), 16'($urandom_range(5)), $urandom, unused, 1'b0, 1'b1);
        1: reg_access($urandom_range(1), table_address($urandom_range(TABLE_ENTRIES - 1)), $urandom, unused, 1'b0, 1'b1);
        2: reg_access($urandom_range(1), 16'($urandom), $urandom, unused, 1'b0, 1'b1);
        default: repeat ($urandom_range(8)) @(negedge reg_clk);
      endcase
    end
    reg_timeout = REG_TIMEOUT;
    charge_mode = CHARGE_IDLE;
    ready_mode = READY_HIGH;
  endtask

  // refills and solves
  longint refill_start_cycle = 0;
  longint solve_timeout = 60000;
  longint solve_start_cycle = 0;
  logic [31:0] solve_count_before = 0;
  longint longest_solve = 0;

  task automatic start_refill();
    reg_write_word(REG_CTRL, CTRL_REFILL);
    refill_start_cycle = cycle;
  endtask

  task automatic wait_refill(string what);
    logic [31:0] status;
    longint limit;
    limit = refill_start_cycle + REFILL_CYCLES + 4000;
    while (cycle < refill_start_cycle + REFILL_CYCLES - 200) @(negedge clk);
    do begin
      read_status(status);
    end while (!status[SWAP_PENDING] && status[REFILLING] && cycle < limit);
    if (!status[SWAP_PENDING]) begin
      fail($sformatf("%s: refill did not complete, STATUS %08h", what, status));
    end else if (cycle - refill_start_cycle < REFILL_CYCLES - 64) begin
      fail($sformatf("%s: refill complete after only %0d cycles", what, cycle - refill_start_cycle));
    end
  endtask

  task automatic prepare_solve(string name);
    logic [31:0] count;
    load_case(name);
    reg_read_word(REG_SOLVE_COUNT, count);
    solve_count_before = count;
    charge_count = 0;
    pot_count = 0;
    mismatch_beats = 0;
    mismatch_words = 0;
    first_charge_cycle = -1;
    last_pot_cycle = -1;
    unload_seen = 1'b0;
    stall_gap = 0;
    stall_step = 1;
    stall_low = 0;
    stall_high = 0;
    stall_long_done = 1'b0;
    solve_start_cycle = cycle;
    pot_expect = 1'b1;
    charge_mode = CHARGE_STREAM;
  endtask

  task automatic start_solve(string name);
    prepare_solve(name);
    reg_write_word(REG_CTRL, CTRL_SOLVE);
  endtask

  task automatic finish_solve(output longint cycles);
    logic [31:0] value;
    cycles = 0;
    while (pot_count < BEATS && cycle < solve_start_cycle + solve_timeout) @(negedge clk);
    if (pot_count < BEATS) begin
      read_status(value);
      fail($sformatf("solve of %s stuck: %0d charge beats taken (first at cycle %0d), %0d potential beats, STATUS %08h",
                     case_name, charge_count, first_charge_cycle, pot_count, value));
      charge_mode = CHARGE_IDLE;
      pot_expect = 1'b0;
      return;
    end
    repeat (4) @(negedge clk);
    charge_mode = CHARGE_IDLE;
    pot_expect = 1'b0;
    cycles = last_pot_cycle - first_charge_cycle;
    reg_read_word(REG_SOLVE_CYCLES, value);
    $display("solve %s: first charge beat at cycle %0d, %0d cycles (SOLVE_CYCLES %0d), %0d of %0d beats differ",
             case_name, first_charge_cycle, cycles, value, mismatch_beats, BEATS);
    if (mismatch_beats != 0) begin
      fail($sformatf("%s: %0d potential beats (%0d words) differ from the model",
                     case_name, mismatch_beats, mismatch_words));
    end
    if (cycles > longest_solve) longest_solve = cycles;

    // No phase waits on the data or on a refill, so at full stream rate every solve has one length.
    if (ready_mode == READY_HIGH && charge_gap_percent == 0 && cycles != FULL_RATE_SOLVE_CYCLES) begin
      fail($sformatf("%s took %0d cycles with both streams at full rate, expected %0d", case_name, cycles,
                     FULL_RATE_SOLVE_CYCLES));
    end

    if (longint'(value) < cycles - 1 || longint'(value) > cycles + 1) begin
      fail($sformatf("SOLVE_CYCLES reads %0d, the stream took %0d cycles", value, cycles));
    end
    expect_reg(REG_SOLVE_COUNT, solve_count_before + 1, "SOLVE_COUNT after a solve");
    expect_status(8'h01, 8'h00, "solve finished");
  endtask

  task automatic check_refused(string what);
    logic [31:0] status;
    chg_ready_seen = 1'b0;
    charge_mode = CHARGE_PROBE;
    reg_write_word(REG_CTRL, CTRL_SOLVE);
    repeat (300) @(negedge clk);
    read_status(status);
    check_status(status, 8'h41, 8'h40, what);
    charge_mode = CHARGE_IDLE;
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] solve_cycles;
    logic [31:0] solve_count;
    logic [15:0] unmapped [$];

    // identity and control
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CTRL, 32'h0, "CTRL reads zero");
    expect_status(8'hDF, 8'h00, "after reset");

    // wall type
    reg_write_word(REG_WALL, 32'hFFFF_FFFF);
    expect_reg(REG_WALL, 32'h1, "WALL holds bit 0 only");
    reg_write_word(REG_WALL, 32'hFFFF_FFFE);
    expect_reg(REG_WALL, 32'h0, "WALL holds bit 0 only");
    reg_write_word(REG_WALL, 32'h1);
    wall_shadow = 1'b1;

    // every table entry, written and read back twice
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        int index;
        index = round == 0 ? i : TABLE_ENTRIES - 1 - i;
        value = $urandom;
        reg_write_word(table_address(index), value);
        table_shadow[index] = value[15:0];
      end
      check_tables("table read back");
    end

    // read-only registers ignore writes
    read_status(status);
    reg_read_word(REG_SOLVE_CYCLES, solve_cycles);
    reg_read_word(REG_SOLVE_COUNT, solve_count);
    reg_write_word(REG_ID, $urandom);
    reg_write_word(REG_STATUS, $urandom);
    reg_write_word(REG_SOLVE_CYCLES, $urandom);
    reg_write_word(REG_SOLVE_COUNT, $urandom);
    reg_write_word(REG_CTRL, $urandom & 32'hFFFF_FFFC);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_STATUS, status, "STATUS after writes without a command");
    expect_reg(REG_SOLVE_CYCLES, solve_cycles, "SOLVE_CYCLES after a write");
    expect_reg(REG_SOLVE_COUNT, solve_count, "SOLVE_COUNT after a write");

    // unmapped addresses read zero and take no write
    unmapped = '{16'h0006, 16'h0007, 16'h000F, 16'h0010, 16'h00FF, 16'h0120, 16'h013F, 16'h01FF, 16'h0220,
                 16'h02FF, 16'h0310, 16'h031F, 16'h03FF, 16'h0400, 16'h0500, 16'h0800, 16'h1000, 16'h1100,
                 16'h2200, 16'h4300, 16'h8000, 16'h8001, 16'h8002, 16'h8100, 16'h8200, 16'h8300, 16'hFFFF};
    for (int i = 0; i < 16; i++) begin
      value = $urandom;
      if (value[15:0] > 16'h0005 && !(value[15:8] inside {8'h01, 8'h02, 8'h03})) unmapped.push_back(value[15:0]);
    end
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], $urandom | 32'h1);
      expect_reg(unmapped[i], 32'h0, "unmapped address");
    end
    check_tables("tables after unmapped writes");
    expect_reg(REG_ID, ID_VALUE, "ID after unmapped writes");
    expect_reg(REG_STATUS, status, "STATUS after unmapped writes");

    // start without a valid set
    check_refused("start with no Green set");

    // refill start, aborts and restart
    start_refill();
    expect_status(8'h0F, 8'h02, "refill running");
    for (int i = 0; i < TABLE_ENTRIES; i += 7) begin
      expect_reg(table_address(i), {16'h0, table_shadow[i]}, "table read during a refill");
    end
    foreach (unmapped[i]) begin
      if (i < 6) reg_write_word(unmapped[i], $urandom);
    end
    reg_write_word(REG_ID, $urandom);
    reg_write_word(REG_STATUS, $urandom);
    reg_write_word(REG_CTRL, 32'h0);
    expect_status(8'h8A, 8'h02, "reads and writes elsewhere leave a refill running");
    reg_write_word(REG_WALL, {31'h0, wall_shadow});
    expect_status(8'h8A, 8'h80, "WALL write aborts a refill");
    start_refill();
    expect_status(8'h8A, 8'h02, "refill start clears the abort flag");
    reg_write_word(table_address(TABLE_ENTRIES - 1), {16'h0, table_shadow[TABLE_ENTRIES - 1]});
    expect_status(8'h8A, 8'h80, "EIG_Z write aborts a refill");
    start_refill();
    reg_write_word(table_address(3), {16'h0, table_shadow[3]});
    expect_status(8'h8A, 8'h80, "EIG_X write aborts a refill");
    start_refill();
    reg_write_word(table_address(40), {16'h0, table_shadow[40]});
    expect_status(8'h8A, 8'h80, "EIG_Y write aborts a refill");
    check_refused("start after an aborted refill");
    start_refill();
    repeat (500) @(negedge clk);
    start_refill();
    expect_status(8'h0F, 8'h02, "refill restarted");

    // rst_n alone in the middle of a refill, then an access in the first cycle after it
    fork
      core_reset_pulse();
      begin
        wait (!rst_n);
        wait (rst_n);
        @(negedge reg_clk);
        reg_access(1'b0, REG_STATUS, 32'h0, status, 1'b1);
        check_status(status, 8'h1F, 8'h00, "first access after rst_n");
      end
    join
    check_refused("start after rst_n alone");
    expect_reg(REG_ID, ID_VALUE, "ID after rst_n");
  endtask

  task automatic test_passthrough();
    int checked;
    checked = pass_checked;
    pass_mode = PASS_WALK_ONES;
    pass_step = 0;
    repeat (512) @(negedge clk);
    pass_mode = PASS_WALK_ZEROS;
    pass_step = 0;
    repeat (512) @(negedge clk);
    pass_mode = PASS_PATTERNS;
    repeat (64) @(negedge clk);
    pass_mode = PASS_RANDOM;
    repeat (200) @(negedge clk);

    // the pass-through has no reset
    fork
      core_reset_pulse(100);
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (30) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    pass_mode = PASS_WALK_ONES;
    pass_step = 0;
    fork
      core_reset_pulse();
      repeat (600) @(negedge clk);
    join
    pass_mode = PASS_RANDOM;
    repeat (200) @(negedge clk);
    if (pass_checked - checked < 2000) fail("pass-through checked in too few cycles");
    expect_reg(REG_ID, ID_VALUE, "ID after the pass-through test");
  endtask

  task automatic test_workload();
    string cases [4];
    logic [31:0] status;
    bit last_bank;
    longint cycles;
    cases = '{"cos_random", "sin_random", "cos_nonneutral", "sin_impulses"};
    load_config(cases[0]);
    program_config();
    start_refill();
    wait_refill("first refill");
    for (int i = 0; i < 4; i++) begin
      start_solve(cases[i]);
      read_status(status);
      check_status(status, 8'h6D, {2'b00, config_words[0][0], 5'b00101}, {"solve start ", cases[i]});
      if (i > 0 && status[ACTIVE_BANK] == last_bank) fail("the active Green bank did not swap");
      last_bank = status[ACTIVE_BANK];
      if (i < 3) begin
        load_config(cases[i + 1]);
        program_config();
        start_refill();
      end
      finish_solve(cycles);
      if (i < 3) wait_refill({"refill during ", cases[i]});
    end
    $display("FIGURE solve_cycles %0d", longest_solve);
    if (longest_solve > SOLVE_LIMIT) fail($sformatf("longest solve took %0d cycles, over %0d", longest_solve, SOLVE_LIMIT));
  endtask

  task automatic test_stalls();
    logic [31:0] status;
    longint cycles;
    load_config("sin_tables");
    program_config();
    start_refill();

    // reg_rst_n alone during the refill, with a read in flight
    for (int i = 0; i < 4; i++) begin
      repeat ($urandom_range(3000, 1000)) @(negedge clk);
      interrupted_access(1'b0, table_address($urandom_range(TABLE_ENTRIES - 1)), 32'h0, $urandom_range(6),
                         $urandom_range(1), 1'b0, REG_STATUS, status);
      check_status(status, 8'h0B, 8'h02, "refill after reg_rst_n alone");
    end
    wait_refill("refill across reg_rst_n");

    // back-pressure on both streams
    ready_mode = READY_STALLS;
    charge_gap_percent = 30;
    solve_timeout = 120000;
    start_solve("sin_tables");
    while (pot_count < BEATS && cycle < solve_start_cycle + solve_timeout) begin
      repeat ($urandom_range(4000, 500)) @(negedge clk);
      interrupted_access(1'b0, REG_SOLVE_COUNT, 32'h0, $urandom_range(6), $urandom_range(1), 1'b0, REG_STATUS, status);
      if (!unload_seen) check_status(status, 8'h01, 8'h01, "solve after reg_rst_n alone");
    end
    finish_solve(cycles);
    ready_mode = READY_HIGH;
    charge_gap_percent = 0;
  endtask

  task automatic test_refill();
    logic [31:0] status;
    longint cycles;
    longint restart_cycle;

    // set A (cosine), with an abort and a restart on the way
    check_refused("start with no Green set");
    load_config("cos_corners");
    program_config();
    start_refill();
    repeat (2000) @(negedge clk);
    expect_status(8'h8A, 8'h02, "refill A running");
    reg_write_word(table_address(32), config_words[33]);
    expect_status(8'h8E, 8'h80, "table write aborts refill A");
    check_refused("start after an aborted refill");
    start_refill();
    expect_status(8'h80, 8'h00, "refill start clears the abort flag");
    repeat (5000) @(negedge clk);
    start_refill();
    restart_cycle = refill_start_cycle;
    wait_refill("restarted refill A");
    if (cycle - restart_cycle < REFILL_CYCLES - 64) fail("a restarted refill did not start over");
    expect_status(8'h0F, 8'h08, "refill A complete, not yet swapped in");

    // A swaps in, B (sine) refills during the solve
    start_solve("cos_corners");
    expect_status(8'h7D, 8'h15, "solve on A");
    load_config("sin_random");
    program_config();
    start_refill();
    finish_solve(cycles);
    wait_refill("refill B");

    // solve after half of refill C uses A
    start_refill();
    expect_status(8'h0E, 8'h06, "refill C cancels the pending B");
    repeat (8000) @(negedge clk);
    start_solve("cos_impulses");
    expect_status(8'h3D, 8'h17, "solve during refill C keeps A");
    finish_solve(cycles);
    expect_status(8'h0E, 8'h0C, "refill C complete during the solve");

    // solve after aborted refill D uses A
    load_config("sin_random");
    start_refill();
    repeat (3000) @(negedge clk);
    reg_write_word(table_address(70), config_words[71]);
    expect_status(8'h8E, 8'h84, "table write aborts refill D");
    start_solve("cos_nonneutral");
    expect_status(8'hBD, 8'h95, "solve after aborted refill D keeps A");
    finish_solve(cycles);
  endtask

  // Starts a refill, then a solve swap_distance reg_clk cycles plus offset clk cycles later. reg_clk is
  // realigned to clk first, so the same offset gives the same clk cycle in every trial.
  int swap_distance = 0;

  task automatic swap_trial(input int offset, input bit full_solve, input string name, output bit accepted);
    logic [31:0] status;
    int spent;
    longint cycles;
    expect_status(8'h01, 8'h00, "engine idle before a swap trial");
    if (full_solve) prepare_solve(name);
    reg_realign = 1'b1;
    wait (!reg_realign);
    @(negedge reg_clk);
    reg_access(1'b1, REG_CTRL, CTRL_REFILL, status, 1'b1);
    spent = last_access_cycles;
    reg_stretch = offset * clk_period;
    repeat (swap_distance - spent) @(negedge reg_clk);
    chg_ready_seen = 1'b0;
    reg_access(1'b1, REG_CTRL, CTRL_SOLVE, status, 1'b1);
    solve_start_cycle = cycle;
    repeat (64) @(negedge clk);
    read_status(status);
    accepted = status[SOLVING];
    $display("swap trial at offset %0d: %s, STATUS %08h", offset, string'(accepted ? "accepted" : "refused"), status);
    if (accepted != chg_ready_seen) begin
      fail($sformatf("STATUS.solving is %0d but chg_ready rose %0d", accepted, chg_ready_seen));
    end
    if (!accepted && !status[REFUSED]) fail("solve start neither accepted nor refused");
    if (full_solve) begin
      if (!accepted) begin
        fail("solve refused where the search found it accepted");
        return;
      end
      finish_solve(cycles);
    end else if (accepted) begin
      core_reset_pulse();
      program_config();
    end
  endtask

  task automatic test_swap();
    bit tried [SWAP_SPAN + 1];
    int low;
    int high;
    int boundary;
    bit accepted;
    logic [31:0] status;

    // start a solve in each cycle around the completion of a refill, with no valid set
    swap_distance = int'($floor((REFILL_CYCLES - 8) * clk_period / (2.0 * reg_half)));
    load_config("sin_random");
    program_config();
    for (int i = 0; i <= SWAP_SPAN; i++) tried[i] = 1'b0;
    low = -1;
    high = SWAP_SPAN + 1;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      swap_trial(middle, 1'b0, "", accepted);
      tried[middle] = 1'b1;
      if (accepted) high = middle;
      else low = middle;
    end
    if (high > SWAP_SPAN) begin
      fail($sformatf("a solve %0d clk cycles after the refill start is still refused",
                     int'(swap_distance * 2.0 * reg_half / clk_period) + SWAP_SPAN));
      return;
    end
    if (low < 0) begin
      fail("a solve before the refill could have completed was accepted");
      return;
    end
    boundary = high;
    for (int offset = boundary - 2; offset <= boundary + 2; offset++) begin
      if (offset >= 0 && offset <= SWAP_SPAN && !tried[offset]) begin
        swap_trial(offset, 1'b0, "", accepted);
        if (accepted != (offset >= boundary)) begin
          fail($sformatf("solve at offset %0d %s, first accepted offset %0d", offset,
                         string'(accepted ? "accepted" : "refused"), boundary));
        end
      end
    end
    $display("refill completion: first accepted solve at offset %0d", boundary);

    // the first cycle that swaps in the new set, with a full solve
    swap_trial(boundary, 1'b1, "sin_random", accepted);

    // one cycle earlier with a valid set: the solve keeps the old set while the refill ends
    load_config("cos_random");
    program_config();
    swap_trial(boundary - 1, 1'b1, "sin_impulses", accepted);
    read_status(status);
    check_status(status, 8'h3C, 8'h3C, "refill completed during the solve");
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    logic [31:0] value;
    longint cycles;

    // rst_n alone at its minimum length in the z pass
    load_config("sin_random");
    program_config();
    start_refill();
    wait_refill("refill before the cut solve");
    start_solve("sin_random");
    while (first_charge_cycle < 0 || cycle < first_charge_cycle + 12000) @(negedge clk);
    if (charge_count != BEATS) fail("load not finished 12000 cycles after the first beat");
    fork
      reg_access(1'b0, REG_STATUS, 32'h0, value, 1'b0);
      begin
        repeat (3) @(negedge clk);
        core_reset_pulse();
        charge_mode = CHARGE_PROBE;
        pot_expect = 1'b0;
      end
    join
    expect_status(8'h1F, 8'h00, "after rst_n in the z pass");
    expect_cleared("after rst_n in the z pass");
    wall_shadow = 1'b0;
    fork
      core_reset_pulse();
      begin
        wait (!rst_n);
        wait (rst_n);
        @(negedge reg_clk);
        reg_access(1'b0, REG_STATUS, 32'h0, status, 1'b1);
        check_status(status, 8'h1F, 8'h00, "first access after rst_n");
      end
    join
    check_refused("start after rst_n alone");
    charge_mode = CHARGE_PROBE;
    repeat (3000) @(negedge clk);
    charge_mode = CHARGE_IDLE;

    // both resets together in a refill, with a table write in flight
    load_config("cos_random");
    program_config();
    start_refill();
    repeat (8000) @(negedge clk);
    interrupted_access(1'b1, table_address(9), {16'h0, ~table_shadow[9]}, 1, 1'b0, 1'b1, table_address(9), value);
    if (value[15:0] !== table_shadow[9] && value[15:0] !== ~table_shadow[9]) begin
      fail($sformatf("write cut by both resets left %08h", value));
    end
    expect_status(8'h1F, 8'h00, "after both resets in a refill");

    // a full solve after both
    program_config();
    start_refill();
    wait_refill("refill after the resets");
    start_solve("cos_random");
    finish_solve(cycles);

    // rst_n alone after a completed solve clears its counters and WALL
    reg_write_word(REG_WALL, 32'h1);
    core_reset_pulse();
    expect_cleared("after rst_n following a solve");
    wall_shadow = 1'b0;
  endtask

  task automatic test_crossing();
    int hold_resets [10] = '{0, 1, 2, 3, 5, 20, 60, 97, 99, 40};
    logic [31:0] value;
    logic [31:0] status;
    int crossing;
    int index;
    int neighbour;
    logic [15:0] old_value;
    logic [15:0] new_value;
    realtime fall_delay;

    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      value = $urandom;
      reg_write_word(table_address(i), value);
      table_shadow[i] = value[15:0];
    end
    reg_write_word(REG_WALL, 32'h0);
    wall_shadow = 1'b0;

    // length of an undisturbed write, request to acknowledge low
    @(negedge reg_clk);
    reg_access(1'b1, table_address(0), {16'h0, table_shadow[0]}, value, 1'b1);
    crossing = last_access_cycles;
    $display("register write takes %0d reg_clk cycles", crossing);

    // reg_rst_n alone held while the host drives a write and a refill command
    for (int variant = 0; variant < 4; variant++) begin
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
      @(negedge reg_clk);
      reg_ack_forbidden = 1'b1;
      reg_write = 1'b1;
      reg_addr = variant[0] ? REG_CTRL : table_address(17);
      reg_wdata = variant[0] ? CTRL_REFILL : {16'h0, ~table_shadow[17]};
      reg_req = 1'b1;
      repeat (6) @(negedge reg_clk);
      reg_req = 1'b0;
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      if (variant < 2) begin
        reg_ack_forbidden = 1'b0;
        reg_access(1'b0, table_address(17), 32'h0, value, 1'b1);
      end else begin
        repeat (30) @(negedge reg_clk);
        reg_ack_forbidden = 1'b0;
        reg_read_word(table_address(17), value);
      end
      if (value !== {16'h0, table_shadow[17]}) begin
        fail($sformatf("write made while reg_rst_n was asserted: EIG_X[17] %08h", value));
      end
      expect_status(8'h0F, 8'h00, "command made while reg_rst_n was asserted");
    end

    // each reset in each cycle of a write crossing, at the falling edge and just before the rising edge
    for (int mode = 0; mode < 2; mode++) begin
      for (int delay = 0; delay <= crossing + 2; delay++) begin
        for (int before_edge = 0; before_edge < 2; before_edge++) begin
          index = $urandom_range(TABLE_ENTRIES - 1);
          old_value = table_shadow[index];
          new_value = ~old_value;
          interrupted_access(1'b1, table_address(index), {16'($urandom), new_value}, delay, before_edge[0],
                             mode == 1, table_address(index), value);
          if (value !== {16'h0, old_value} && value !== {16'h0, new_value}) begin
            fail($sformatf("%s at cycle %0d%s of a write to 0x%04h: reads %08h, old %04h, new %04h",
                           string'(mode == 1 ? "both resets" : "reg_rst_n"), delay,
                           string'(before_edge ? " (before the edge)" : ""),
                           table_address(index), value, old_value, new_value));
          end
          table_shadow[index] = value[15:0];
          neighbour = (index + 1) % TABLE_ENTRIES;
          expect_reg(table_address(neighbour), {16'h0, table_shadow[neighbour]}, "neighbour of a cut write");
        end
      end
      check_tables("tables after resets in crossings");
    end

    // reg_rst_n before the edge that registers a table write's reg_req, WALL driven once reg_req is low
    reg_write_word(REG_WALL, 32'h0);
    wall_shadow = 1'b0;
    for (int trial = 0; trial < 6; trial++) begin
      index = $urandom_range(TABLE_ENTRIES - 1);
      old_value = table_shadow[index];
      new_value = ~old_value;
      case (trial % 3)
        0: fall_delay = 0.0;
        1: fall_delay = reg_half;
        default: fall_delay = 2.0 * reg_half - 0.2;
      endcase

      // The host drives just after the rising edge here instead of at the falling one, so that
      // reg_rst_n can fall anywhere in the cycle before reg_req is registered.
      @(posedge reg_clk);
      #0.1;
      reg_write = 1'b1;
      reg_addr = table_address(index);
      reg_wdata = {16'($urandom), new_value};
      reg_req = 1'b1;
      #(fall_delay);
      reg_rst_n = 1'b0;

      @(posedge reg_clk);
      #0.1;
      reg_req = 1'b0;
      reg_write = 1'b1;
      reg_addr = REG_WALL;
      reg_wdata = 32'h1;
      repeat (REG_RESET_CYCLES - 1) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;

      reg_access(1'b0, table_address(index), 32'h0, value, 1'b1);
      if (value !== {16'h0, old_value} && value !== {16'h0, new_value}) begin
        fail($sformatf("reg_rst_n %0.1f ns into the request of a write to 0x%04h: reads %08h, old %04h, new %04h",
                       fall_delay, table_address(index), value, old_value, new_value));
      end
      table_shadow[index] = value[15:0];
      reg_read_word(REG_WALL, value);
      if (value !== 32'h0) begin
        fail($sformatf("reg_rst_n %0.1f ns into the request of a write to 0x%04h: WALL reads %08h, %s",
                       fall_delay, table_address(index), value, "written from fields driven with reg_req low"));
        reg_write_word(REG_WALL, 32'h0);
      end
    end

    // rst_n alone in each clk cycle of a crossing, host keeps the handshake
    for (int delay = 0; delay <= crossing * 5 + 4; delay++) begin
      if (delay % 2 == 0) begin
        index = $urandom_range(TABLE_ENTRIES - 1);
        new_value = 16'($urandom);
        access_across_core_reset(1'b1, table_address(index), {16'h0, new_value}, delay, value);
        table_shadow[index] = new_value;
        expect_reg(table_address(index), {16'h0, new_value}, $sformatf("write across rst_n at cycle %0d", delay));
      end else begin
        access_across_core_reset(1'b0, REG_ID, 32'h0, delay, value);
        if (value !== ID_VALUE) fail($sformatf("ID read across rst_n at cycle %0d returned %08h", delay, value));
      end
    end

    // no acknowledge while the clk domain is held in reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    fork
      reg_access(1'b0, REG_ID, 32'h0, value);
      begin
        repeat (300) begin
          @(negedge clk);
          if (reg_ack) fail("reg_ack while rst_n is asserted");
        end
        rst_n = 1'b1;
      end
    join
    if (value !== ID_VALUE) fail($sformatf("ID read across a long rst_n returned %08h", value));

    // a request held high after its acknowledge across rst_n is not replayed
    reg_write_word(table_address(5), 32'h1234);
    reg_write_word(table_address(41), 32'hBEEF);
    table_shadow[5] = 16'h1234;
    table_shadow[41] = 16'hBEEF;
    for (int variant = 0; variant < 10; variant++) begin
      int reset_at;
      int waited;
      reset_at = hold_resets[variant];
      @(negedge reg_clk);
      reg_write = variant == 9;
      reg_addr = table_address(5);
      reg_wdata = 32'h1234;
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (!reg_ack && waited < REG_TIMEOUT);
      if (!reg_ack) fail("no reg_ack for EIG_X[5]");
      if (variant != 9 && reg_rdata !== 32'h1234) fail($sformatf("EIG_X[5] reads %08h", reg_rdata));
      fork
        begin
          repeat (reset_at) @(negedge reg_clk);
          core_reset_pulse();
        end
        begin
          repeat (100) begin
            @(negedge reg_clk);
            if (!reg_ack) fail("reg_ack fell while reg_req was still high");
          end
          reg_req = 1'b0;
          waited = 0;
          do begin
            @(negedge reg_clk);
            waited++;
          end while (reg_ack && waited < REG_TIMEOUT);
          reg_access(1'b0, table_address(41), 32'h0, value, 1'b1);
        end
      join
      if (value !== 32'hBEEF) begin
        fail($sformatf("read of EIG_Y[9] after a held request and rst_n returned %08h%s", value,
                       string'(value == 32'h1234 ? " (EIG_X[5] replayed)" : "")));
      end
    end
    check_tables("tables after the crossing tests");
  endtask

  // main
  initial begin : main
    real reg_phase;
    logic [31:0] first_read;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    keep_going = $test$plusargs("keep_going");
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    reg_phase = 0.1 + $urandom_range(3800) / 1000.0;
    if (watchdog_cycles == 0) begin
      case (test_name)
        "workload": watchdog_cycles = 240000;
        "stalls": watchdog_cycles = 160000;
        "registers": watchdog_cycles = 60000;
        "passthrough": watchdog_cycles = 20000;
        "refill": watchdog_cycles = 220000;
        "swap": watchdog_cycles = 450000;
        "reset_core": watchdog_cycles = 160000;
        "crossing": watchdog_cycles = 120000;
        default: watchdog_cycles = 1000;
      endcase
    end
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk phase %0.3f ns", test_name, seed, clk_period, reg_phase);
    fork
      run_clk();
      run_reg_clk(reg_phase);
    join_none

    random_history(300);
    reset_both();
    checking = 1'b1;
    reg_access(1'b0, REG_ID, 32'h0, first_read, 1'b1);
    if (first_read !== ID_VALUE) fail($sformatf("ID in the first access after both resets reads %08h", first_read));
    expect_status(8'hDF, 8'h00, "after both resets");
    expect_cleared("after both resets");

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "registers": test_registers();
      "passthrough": test_passthrough();
      "refill": test_refill();
      "swap": test_swap();
      "reset_core": test_reset_core();
      "crossing": test_crossing();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (20) @(negedge clk);
    $display("test %s: %0d cycles, %0d errors", test_name, cycle, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
