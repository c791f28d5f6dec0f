// Self-checking top-level testbench of mlse_top
module mlse_top_tb;
  import mlse_tb_pkg::*;

  localparam int LOOKAHEAD = mlse_pkg::LOOKAHEAD;
  localparam logic [31:0] ID_VALUE = 32'h4D4C_0001 | (LOOKAHEAD << 8);
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_NS = 40.0;

  logic core_clk;
  logic pclk;
  logic core_rst_n;
  logic presetn;
  logic [671:0] sym_data;
  logic sym_valid;
  logic [191:0] dec_data;
  logic dec_valid;
  logic [391:0] txb_in;
  logic [391:0] txb_out;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  mlse_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .txb_in(txb_in),
    .txb_out(txb_out),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real core_period;

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9035;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // pclk starts at an odd phase so that its edges sweep across core_clk
  initial begin
    pclk = 0;
    #3.217;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Run control
  string test_name;
  mlse_model model;
  int cycle;

  task automatic fail(string message);
    $display("BENCH FAIL: %s (core cycle %0d, %0t)", message, cycle, $realtime);
    $finish;
  endtask

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Traffic
  typedef enum {IDLE, CHANNEL, UNIFORM, CONSTANT, EXTREMES, MIDPOINTS, NEAR_PAIR, ENDINGS, VECTORS} traffic_t;

  traffic_t traffic;
  int channel_c0;
  int channel_c1;
  int noise;
  int watched_noise;
  int valid_percent;
  int constant_symbol;
  int previous_level;
  bit random_ports;

  logic [672:0] vector_stimulus[300];
  logic [192:0] vector_expected[300];
  int vector_lines;
  int vector_start;
  bit vector_check;
  string vector_name;

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int reference_level(int a, int b);
    return saturate(channel_c0 * level_of(a) + channel_c1 * level_of(b), -128, 127);
  endfunction

  function automatic logic [671:0] make_symbols(int k);
    logic [671:0] data;
    int level;
    int x;
    int sum;
    int spread;
    for (int i = 0; i < SYMBOLS; i++) begin
      level = random_between(0, 3);
      case (traffic)
        UNIFORM:
          x = random_between(-64, 63);
        CONSTANT:
          x = constant_symbol;
        EXTREMES:
          x = $urandom_range(1) ? 63 : -64;
        MIDPOINTS: begin
          sum = reference_level(level % 3, previous_level) + reference_level(level % 3 + 1, previous_level);
          x = sum >>> 1;
          if (sum % 2 != 0 && $urandom_range(1))
            x++;
        end
        NEAR_PAIR: begin
          if (i == 48 || i == 49)
            x = (reference_level(1, previous_level) + reference_level(2, previous_level)) >>> 1;
          else
            x = reference_level(level, previous_level);
        end
        default: begin
          if (traffic == ENDINGS && i >= SYMBOLS - 4)
            level = (k % 2 == 0) ? 3 : 0;
          spread = (i >= 44 && i <= 50) ? watched_noise : noise;
          x = reference_level(level, previous_level) + random_between(-spread, spread);
        end
      endcase
      previous_level = level;
      data[7 * i +: 7] = 7'(saturate(x, -64, 63));
    end
    return data;
  endfunction

  // Core cycle: advance the model, check the outputs, drive the next inputs
  logic [391:0] txb_sent[4];
  bit [3:0] txb_known;

  always @(posedge core_clk) begin
    if (model != null)
      model.sample_reset(cycle, core_rst_n);
    cycle++;
  end

  always @(negedge core_clk) begin
    string message;
    logic [671:0] data;
    bit valid;
    int k;

    k = cycle;
    if (model != null) begin
      model.advance(k);
      message = model.check(k, dec_data, dec_valid);
      if (message != "")
        fail(message);
      model.take_snapshots(k);
      model.merge(k);
      if (model.candidates.size() > MAX_CANDIDATES)
        fail("the model lost track of the core state: too many candidates");
    end

    if (txb_known[2] && txb_out !== txb_sent[(k - 2) & 3])
      fail($sformatf("txb_out in cycle %0d is not txb_in of cycle %0d", k, k - 2));

    if (traffic == VECTORS && vector_start > k)
      vector_start = k;
    if (vector_check && k >= vector_start && k < vector_start + vector_lines) begin
      if ({dec_valid, dec_data} !== vector_expected[k - vector_start])
        fail($sformatf("%s line %0d: dec_data differs from the file in symbols %s", vector_name, k - vector_start,
                       mlse_model::differing(dec_data, vector_expected[k - vector_start][191:0])));
    end

    // next inputs
    valid = $urandom_range(99) < valid_percent;
    if (traffic == VECTORS && k >= vector_start && k < vector_start + vector_lines) begin
      data = vector_stimulus[k - vector_start][671:0];
      valid = vector_stimulus[k - vector_start][672];
    end else if (traffic == IDLE) begin
      data = '0;
      valid = 0;
    end else
      data = make_symbols(k);
    sym_data = data;
    sym_valid = valid;
    for (int w = 0; w < 13; w++)
      txb_in[32 * w +: 32] = w == 12 ? 32'($urandom_range(255)) : $urandom;
    txb_sent[k & 3] = txb_in;
    txb_known = {txb_known[2:0], 1'b1};
    if (model != null)
      model.record_input(k, data, valid);

    if (random_ports) begin
      psel = $urandom_range(1);
      penable = $urandom_range(1);
      pwrite = $urandom_range(1);
      paddr = 12'($urandom);
      pwdata = $urandom;
    end
  end

  // APB resets as the slave's synchronizer sees them
  int apb_reset_streak;
  int apb_release_age;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_streak++;
      apb_release_age = 0;
    end else begin
      if (apb_reset_streak >= 3)
        apb_release_age = 1;
      else if (apb_release_age > 0)
        apb_release_age++;
      apb_reset_streak = 0;
    end
  end

  always @(negedge pclk) begin
    #1.0;
    if ((apb_reset_streak >= 3 || apb_release_age == 1) && pready === 1'b1 && !random_ports)
      fail("pready is high while the APB reset is active");
  end

  // Reset bookkeeping for the APB checks
  int core_resets;
  int apb_resets;
  realtime core_low_since;
  realtime last_reset_end;
  event apb_setup;

  task automatic core_reset(real length);
    @(negedge core_clk);
    core_rst_n = 0;
    core_resets++;
    core_low_since = $realtime;
    #(length);
    core_rst_n = 1;
    last_reset_end = $realtime;
  endtask

  task automatic apb_reset(real length);
    @(negedge pclk);
    presetn = 0;
    apb_resets++;
    #(length);
    presetn = 1;
    last_reset_end = $realtime;
  endtask

  task automatic both_resets(real length);
    @(negedge core_clk);
    core_rst_n = 0;
    presetn = 0;
    core_resets++;
    apb_resets++;
    core_low_since = $realtime;
    #(length);
    core_rst_n = 1;
    presetn = 1;
    last_reset_end = $realtime;
  endtask

  // APB master. A write's core cycle is not visible at the ports, so the
  // model keeps a candidate state for every core cycle of the access in
  // which the write may have landed. Each candidate runs on, and those that
  // disagree with a later output or read are dropped.
  int accesses;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int last_cycle;
    realtime start_time;
    int core_resets_before;
    int apb_resets_before;
    bit core_low_before;
    bit apb_low_before;
    int waits;
    int index;
    bit overlap_core;
    bit overlap_apb;
    bit may_fail;
    bit must_fail;
    string message;

    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;
    start_time = $realtime;
    core_resets_before = core_resets;
    apb_resets_before = apb_resets;
    core_low_before = !core_rst_n;
    apb_low_before = !presetn;
    ->apb_setup;

    // The request is taken at this edge at the earliest and needs two core
    // cycles through the synchronizer.
    @(posedge pclk);
    if (write)
      model.begin_write(address, data, cycle + 1);
    else
      model.begin_read(address, cycle + 1);

    @(negedge pclk);
    penable = 1;
    waits = 0;
    #1.0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      #1.0;
      waits++;
      if (waits > 300)
        fail($sformatf("APB access to 0x%03h never ends", address));
    end
    read_data = prdata;
    error = pslverr;

    // The acknowledge passed two pclk flip-flops before pready rose, so the
    // core acted at least 15 ns before now.
    last_cycle = cycle - int'($floor(15.0 / core_period)) + 2;
    @(posedge pclk);
    #0.5;
    psel = 0;
    penable = 0;
    accesses++;

    // expected completion
    index = address_index(address);
    overlap_core = core_low_before || core_resets != core_resets_before || !core_rst_n;
    overlap_apb = apb_low_before || apb_resets != apb_resets_before;
    may_fail = overlap_core || overlap_apb || start_time - last_reset_end < 9 * PCLK_PERIOD;
    must_fail = core_low_before && !core_rst_n && start_time - core_low_since >= 5 * PCLK_PERIOD;
    if (index == 0) begin
      if (write && !error)
        fail("a write to ID ended without pslverr");
      if (!write && (error || read_data !== ID_VALUE))
        fail($sformatf("ID read gave 0x%08h, pslverr %0d", read_data, error));
      if (!write && waits != 0 && !overlap_apb)
        fail($sformatf("ID read took %0d wait states", waits));
    end else if (index > 10) begin
      if (!error)
        fail($sformatf("access to unlisted offset 0x%03h ended without pslverr", address));
      if (!write && read_data !== 0)
        fail($sformatf("read of unlisted offset 0x%03h gave 0x%08h", address, read_data));
    end else if (write && index >= 8) begin
      if (!error)
        fail($sformatf("write to read-only offset 0x%03h ended without pslverr", address));
    end else if (must_fail) begin
      if (!error || waits > 3)
        fail($sformatf("access to 0x%03h while the core is in reset: pslverr %0d after %0d wait states", address, error, waits));
    end else if (error && !may_fail)
      fail($sformatf("access (pwrite %0d) to 0x%03h ended with pslverr", write, address));

    // model
    if (write)
      message = model.end_write(!error, error && overlap_apb, last_cycle);
    else
      message = model.end_read(read_data, !error && index >= 1 && index <= 10, last_cycle);
    if (message != "")
      fail(message);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_access(1, address, data, ignored, error);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_access(0, address, 0, value, error);
  endtask

  task automatic read_checked(logic [11:0] address);
    logic [31:0] value;
    read_register(address, value);
  endtask

  // Access from the first pclk cycle after a reset, repeated until it is accepted
  task automatic read_after_reset(logic [11:0] address, output logic [31:0] value);
    bit error;
    realtime start;
    start = $realtime;
    do begin
      apb_access(0, address, 0, value, error);
      if (error && $realtime - start > 20 * PCLK_PERIOD)
        fail($sformatf("read of 0x%03h still ends with pslverr %0t after the reset", address, $realtime - start));
    end while (error);
  endtask

  task automatic write_after_reset(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    realtime start;
    start = $realtime;
    do begin
      apb_access(1, address, data, ignored, error);
      if (error && $realtime - start > 20 * PCLK_PERIOD)
        fail($sformatf("write of 0x%03h still ends with pslverr %0t after the reset", address, $realtime - start));
    end while (error);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Random port activity, then both resets at their minimum length
  task automatic start_run();
    random_ports = 1;
    traffic = UNIFORM;
    valid_percent = 50;
    wait_cycles(40);
    fork
      both_resets(RESET_NS);
      begin
        #(RESET_NS / 2.0);
        random_ports = 0;
        traffic = IDLE;
        valid_percent = 0;
        @(negedge pclk);
        psel = 0;
        penable = 0;
        pwrite = 0;
        paddr = 0;
        pwdata = 0;
      end
    join
    wait_pclk(12);
    read_checked(ADDR_ID);
  endtask

  task automatic use_channel(int c0, int c1, int spread);
    traffic = CHANNEL;
    channel_c0 = c0;
    channel_c1 = c1;
    noise = spread;
    watched_noise = spread;
  endtask

  // Reads every core register against the model
  task automatic read_all();
    for (int index = 1; index <= 10; index++)
      read_checked(12'(4 * index));
  endtask

  task automatic pass();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d core cycles, %0d compared, %0d APB accesses, at most %0d candidate core states",
             cycle, model.compared, accesses, model.most_candidates);
    $display("BENCH PASS");
    $finish;
  endtask

  // Sustained handover run
  task automatic run_workload();
    int segment_cycles = 2400;
    int run_start;
    int run_cycles;
    int latency_mlse;
    int latency_dfe;
    int output_cycles;
    logic [31:0] handovers;
    logic [31:0] id;

    start_run();
    read_register(ADDR_ID, id);
    use_channel(16, 4, 20);
    watched_noise = 3;
    write_register(ADDR_C1, 4 << 8);
    write_register(ADDR_MARGIN, 2);
    write_register(ADDR_WINDOW, 255);
    write_register(ADDR_THRESH_LO, 16);
    write_register(ADDR_THRESH_HI, 96);
    write_register(ADDR_CTRL, 4);
    wait_cycles(100);

    // clean watched positions pull the controller to the DFE, noisy ones back
    valid_percent = 100;
    run_start = cycle;
    model.delivered = 0;
    model.delivered_first = -1;
    for (int segment = 0; segment < 20; segment++) begin
      watched_noise = segment % 2 == 0 ? 3 : 20;
      if (segment == 0) begin
        wait_cycles(300);
        latency_mlse = model.measure_latency(cycle, 0, 200);
      end
      if (segment % 4 == 3) begin
        read_checked(ADDR_C1);
        read_checked(ADDR_COUNT);
      end
      // a settled stretch of the DFE alone, for its power (signoff/*.dfe.toml)
      if (segment == 2) begin
        wait (cycle >= run_start + segment * segment_cycles + 1000);
        detector_alone(4'b1001);
        $display("FIGURE dfe_from_ns %0d", longint'($realtime));
        wait (cycle >= run_start + (segment + 1) * segment_cycles - 100);
        $display("FIGURE dfe_to_ns %0d", longint'($realtime));
        detector_alone(4'b1001);
      end
      wait (cycle >= run_start + (segment + 1) * segment_cycles);
      if (segment == 0)
        latency_dfe = model.measure_latency(cycle, 1, 200);
    end
    run_cycles = cycle - run_start;
    output_cycles = model.delivered_last - model.delivered_first + 1;
    read_register(ADDR_HANDOVERS, handovers);
    read_checked(ADDR_STATUS);

    if (latency_mlse < 0 || latency_dfe < 0)
      fail($sformatf("no single latency fits the output: trellis %0d, DFE %0d", latency_mlse, latency_dfe));
    if (latency_mlse != model.latency() || latency_dfe != model.latency())
      fail($sformatf("latency is %0d (trellis) and %0d (DFE), not %0d", latency_mlse, latency_dfe, model.latency()));
    if (handovers[15:0] != model.seen_to_mlse || handovers[31:16] != model.seen_to_dfe)
      fail($sformatf("HANDOVERS is %0d/%0d but the output switched %0d/%0d times", handovers[15:0], handovers[31:16],
                     model.seen_to_mlse, model.seen_to_dfe));
    if (handovers[15:0] < 10 || handovers[31:16] < 10)
      fail($sformatf("only %0d handovers to the trellis and %0d to the DFE", handovers[15:0], handovers[31:16]));

    // decisions delivered per cycle between the first and the last valid output
    $display("FIGURE symbols_per_cycle %0d", SYMBOLS * model.delivered / output_cycles);
    $display("FIGURE latency_mlse_cycles %0d", latency_mlse);
    $display("FIGURE latency_dfe_cycles %0d", latency_dfe);
    $display("FIGURE lookahead_depth %0d", id[15:8]);
    $display("FIGURE handovers_to_mlse %0d", handovers[15:0]);
    $display("FIGURE handovers_to_dfe %0d", handovers[31:16]);
    $display("FIGURE handover_run_cycles %0d", run_cycles);
  endtask

  // Steady trellis operation: the trellis forced with the LMS on, and a
  // valid window in every cycle through a noisy channel. This is the
  // activity of power and static drop (signoff/*.toml, [power]), between the
  // two FIGURE times.
  task automatic run_trellis();
    int steady_cycles = 6000;
    int steady_start;

    start_run();
    use_channel(16, 4, 20);
    write_register(ADDR_C1, 4 << 8);
    write_register(ADDR_CTRL, 5);
    valid_percent = 100;
    wait_cycles(model.latency() + 100);
    detector_alone(4'b0100);
    steady_start = cycle;
    $display("FIGURE trellis_from_ns %0d", longint'($realtime));
    wait (cycle >= steady_start + steady_cycles);
    $display("FIGURE trellis_to_ns %0d", longint'($realtime));
    detector_alone(4'b0100);
    read_checked(ADDR_HANDOVERS);
    if (model.seen_to_dfe != 0)
      fail($sformatf("the output showed the DFE %0d times with the trellis forced", model.seen_to_dfe));
    $display("FIGURE trellis_cycles %0d", cycle - steady_start);
  endtask

  // STATUS[3:0] of one detector alone: 4'b0100 the trellis (selected and
  // enabled, the DFE gated off), 4'b1001 the DFE
  task automatic detector_alone(logic [3:0] expected);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[3:0] != expected)
      fail($sformatf("STATUS is 0x%08h where bits 3:0 should read %4b", status, expected));
  endtask

  // Directed and random channels through both detectors
  // The monitor counts valid cycles only, so a table written while valid is
  // low leaves no doubt about the count.
  task automatic quiet_write(logic [11:0] address, logic [31:0] data);
    int percent = valid_percent;
    valid_percent = 0;
    wait_cycles(model.latency() + 8);
    write_register(address, data);
    valid_percent = percent;
  endtask

  task automatic channel_pass(int c0, int c1);
    int percent = valid_percent;
    valid_percent = 0;
    wait_cycles(model.latency() + 8);
    write_register(ADDR_C0, c0);
    write_register(ADDR_C1, c1 << 8);
    write_register(ADDR_CTRL, 1);
    valid_percent = percent;
    wait_cycles(200);
    write_register(ADDR_CTRL, 2);
    wait_cycles(200);
    read_checked(ADDR_COUNT);
  endtask

  task automatic run_channels();
    start_run();
    valid_percent = 100;

    // a cycle ending on +3, then one ending on -3
    use_channel(16, 6, 2);
    traffic = ENDINGS;
    channel_pass(16, 6);

    use_channel(16, 4, 0);
    traffic = UNIFORM;
    channel_pass(16, 4);
    traffic = EXTREMES;
    channel_pass(16, 4);
    traffic = MIDPOINTS;
    channel_pass(16, 4);
    use_channel(21, -7, 0);
    traffic = MIDPOINTS;
    channel_pass(21, -7);

    // saturated references and all-equal metrics
    traffic = UNIFORM;
    channel_pass(63, 31);
    channel_pass(63, -32);
    channel_pass(0, 0);
    traffic = CONSTANT;
    constant_symbol = -64;
    channel_pass(0, 0);
    constant_symbol = 63;
    channel_pass(63, 31);

    // A flat bus on a tap that nearly cancels the cursor. Several paths then
    // stay within a few counts of each other through the warm-up, and the
    // decisions turn on exact metrics and compares in the first steps.
    constant_symbol = -38;
    channel_pass(6, -5);

    // Symbols at the rails on a tap as large as the cursor. Reference levels
    // then coincide in pairs and most branch metrics clip at 63, so ties and
    // clipped metrics decide the paths.
    traffic = EXTREMES;
    channel_pass(16, 16);
    channel_pass(14, 14);

    // random channels with gaps in valid
    for (int pass_number = 0; pass_number < 6; pass_number++) begin
      use_channel(random_between(4, 40), random_between(-12, 12), random_between(0, 12));
      valid_percent = random_between(50, 100);
      channel_pass(channel_c0, channel_c1);
    end
    read_all();
  endtask

  // Tap estimation, and the monitor holding through gaps in valid
  task automatic check_tap(int channel_tap);
    logic [31:0] value;
    int tap;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(200);
      read_checked(ADDR_C1);
    end
    read_register(ADDR_C1, value);
    tap = int'($signed(value)) >>> 8;
    if (tap < channel_tap - 1 || tap > channel_tap + 1)
      fail($sformatf("c1 settled at %0d on a channel with tap %0d", tap, channel_tap));
  endtask

  task automatic run_monitor();
    logic [31:0] held_value[4];
    logic [31:0] value;
    logic [11:0] held[4] = '{ADDR_C1, ADDR_COUNT, ADDR_STATUS, ADDR_HANDOVERS};
    int long_window = 2200;

    start_run();
    valid_percent = 100;

    // sign-sign LMS from zero to the channel's tap, on the trellis's decisions
    write_register(ADDR_CTRL, 4 | 1);
    use_channel(16, 5, 3);
    check_tap(5);
    use_channel(16, -4, 3);
    quiet_write(ADDR_C1, 0);
    check_tap(-4);
    write_register(ADDR_CTRL, 4);

    // idle data that would drive c1 and the count if the monitor ran on it
    use_channel(16, 4, 2);
    write_register(ADDR_C1, 4 << 8);
    write_register(ADDR_MARGIN, 4);
    write_register(ADDR_WINDOW, 63);
    write_register(ADDR_THRESH_LO, 8);
    write_register(ADDR_THRESH_HI, 40);
    wait_cycles(400);
    for (int gap = 0; gap < 2; gap++) begin
      valid_percent = 0;
      if (gap == 0) begin
        traffic = CONSTANT;
        constant_symbol = 0;
      end else
        traffic = UNIFORM;
      wait_cycles(60);
      foreach (held[i])
        read_register(held[i], held_value[i]);
      wait_cycles(gap == 0 ? 2000 : 1000);
      foreach (held[i]) begin
        read_register(held[i], value);
        if (value !== held_value[i])
          fail($sformatf("register 0x%03h changed from 0x%08h to 0x%08h during a gap in valid", held[i], held_value[i], value));
      end
      use_channel(16, 4, 2);
      valid_percent = 100;
      wait_cycles(400);
      read_checked(ADDR_COUNT);
      read_checked(ADDR_C1);
    end

    // A count of exactly THRESH_LO over a window of more than 2048 cycles,
    // with a gap in valid after the 2048th. With no tap the near test does
    // not depend on the decisions, so symbols 48 and 49 on a threshold and
    // 46 and 47 on a level make exactly two near positions in every valid
    // cycle.
    valid_percent = 0;
    use_channel(16, 0, 0);
    traffic = NEAR_PAIR;
    wait_cycles(model.latency() + 8);
    write_register(ADDR_CTRL, 0);
    write_register(ADDR_C1, 0);
    write_register(ADDR_MARGIN, 2);
    write_register(ADDR_THRESH_LO, 0);
    write_register(ADDR_THRESH_HI, 2);
    write_register(ADDR_WINDOW, 0);

    // windows of one cycle restart the count and pick the trellis
    valid_percent = 100;
    wait_cycles(100);
    valid_percent = 0;
    wait_cycles(model.latency() + 8);
    write_register(ADDR_THRESH_HI, 32'hF_FFFF);
    write_register(ADDR_WINDOW, long_window);
    write_register(ADDR_THRESH_LO, 2 * (long_window + 1));
    read_register(ADDR_STATUS, value);
    if (value[4] !== 1'b0)
      fail("the automatic target is not the trellis after windows at THRESH_HI");

    valid_percent = 100;
    wait_cycles(2048 + model.latency() + 20);
    valid_percent = 0;
    wait_cycles(model.latency() + 20);
    valid_percent = 100;
    wait_cycles(long_window - 2048 + model.latency() + 20);
    read_register(ADDR_COUNT, value);
    if (value !== 2 * (long_window + 1))
      fail($sformatf("COUNT is %0d after a window of %0d cycles with two near positions each", value, long_window + 1));
    read_register(ADDR_STATUS, value);
    if (value[4] !== 1'b1)
      fail("a count equal to THRESH_LO did not pick the DFE");
    wait_cycles(100);
    read_checked(ADDR_HANDOVERS);
  endtask

  // Reset values and register access
  task automatic run_registers();
    logic [31:0] value;
    bit error;
    logic [31:0] reset_values[11] = '{ID_VALUE, 32'h4, 32'h10, 32'h0, 32'h2, 32'h3FF, 32'h40, 32'h100, 32'h4, 32'h0, 32'h0};
    logic [31:0] masks[8] = '{0, 32'h7, 32'h3F, 32'h3FFF, 32'hF, 32'hFFFF, 32'hF_FFFF, 32'hF_FFFF};
    logic [11:0] unlisted[5] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};

    start_run();
    use_channel(16, 4, 6);
    valid_percent = 0;
    for (int index = 0; index <= 10; index++) begin
      read_register(12'(4 * index), value);
      if (value !== reset_values[index])
        fail($sformatf("offset 0x%03h resets to 0x%08h, not 0x%08h", 4 * index, value, reset_values[index]));
    end

    // writable fields, one pattern after another
    for (int index = 1; index <= 7; index++) begin
      write_register(12'(4 * index), 32'hFFFF_FFFF);
      read_register(12'(4 * index), value);
      if (index == 3 ? value !== 32'hFFFF_FFFF : value !== masks[index])
        fail($sformatf("offset 0x%03h reads 0x%08h after writing ones", 4 * index, value));
      write_register(12'(4 * index), 32'hA5A5_5A5A);
      read_checked(12'(4 * index));
      write_register(12'(4 * index), 0);
      read_checked(12'(4 * index));
    end
    write_register(ADDR_C1, 32'h2000);
    read_register(ADDR_C1, value);
    if (value !== 32'hFFFF_E000)
      fail($sformatf("C1 reads 0x%08h after writing 0x2000", value));
    write_register(ADDR_C1, 32'h1FFF);
    read_checked(ADDR_C1);

    // the low address bits are ignored
    write_register(ADDR_C0 | 12'h3, 32'h2B);
    read_register(ADDR_C0 | 12'h1, value);
    if (value !== 32'h2B)
      fail($sformatf("C0 reads 0x%08h after a write to 0x00B", value));
    write_register(ADDR_C0, 16);

    // read-only and unlisted offsets
    write_register(ADDR_ID, 32'h1234_5678);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_HANDOVERS, 32'hFFFF_FFFF);
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'hFFFF_FFFF);
      read_checked(unlisted[i]);
    end
    read_all();
    read_checked(ADDR_ID);

    // the same accesses on live traffic
    valid_percent = 100;
    write_register(ADDR_CTRL, 4);
    write_register(ADDR_WINDOW, 31);
    for (int i = 0; i < 6; i++) begin
      quiet_write(ADDR_MARGIN, random_between(0, 15));
      read_all();
    end
  endtask

  // Collisions listed in the interface
  task automatic run_collisions();
    logic [31:0] value;

    start_run();
    use_channel(16, 4, 16);
    valid_percent = 100;

    // snapshots of a count that changes every four valid cycles
    write_register(ADDR_MARGIN, 3);
    write_register(ADDR_WINDOW, 3);
    for (int i = 0; i < 12; i++) begin
      read_checked(ADDR_COUNT);
      read_checked(ADDR_C1);
      read_checked(ADDR_STATUS);
    end

    // forced handovers, and a new mode written while one runs
    write_register(ADDR_THRESH_LO, 0);
    write_register(ADDR_THRESH_HI, 32'hF_FFFF);
    write_register(ADDR_CTRL, 4 | 1);
    wait_cycles(200);
    write_register(ADDR_CTRL, 4 | 2);
    write_register(ADDR_CTRL, 4 | 1);
    read_checked(ADDR_STATUS);
    wait_cycles(200);
    read_checked(ADDR_HANDOVERS);
    write_register(ADDR_CTRL, 4 | 2);
    wait_cycles(200);

    // reference loads during a handover
    write_register(ADDR_CTRL, 4 | 1);
    write_register(ADDR_C0, 20);
    read_checked(ADDR_STATUS);
    write_register(ADDR_C1, 6 << 8);
    wait_cycles(150);
    write_register(ADDR_CTRL, 4 | 2);
    write_register(ADDR_C0, 16);
    wait_cycles(150);
    read_checked(ADDR_HANDOVERS);

    // C1 writes against running LMS updates
    use_channel(16, 4, 6);
    for (int i = 0; i < 6; i++) begin
      write_register(ADDR_C1, random_between(-6 * 256, 10 * 256));
      read_checked(ADDR_C1);
      wait_cycles(40);
      read_checked(ADDR_C1);
    end

    // the automatic target turning over while handovers run
    use_channel(16, 4, 16);
    write_register(ADDR_WINDOW, 7);
    write_register(ADDR_THRESH_LO, 1);
    write_register(ADDR_THRESH_HI, 3);
    write_register(ADDR_CTRL, 4);
    for (int i = 0; i < 10; i++) begin
      wait_cycles(100);
      read_checked(ADDR_STATUS);
      read_checked(ADDR_HANDOVERS);
    end

    // a shorter WINDOW ends the running window at once
    write_register(ADDR_THRESH_LO, 0);
    write_register(ADDR_THRESH_HI, 32'hF_FFFF);
    write_register(ADDR_WINDOW, 2000);
    wait_cycles(600);
    read_checked(ADDR_COUNT);
    write_register(ADDR_WINDOW, 100);
    wait_cycles(60);
    read_checked(ADDR_COUNT);
    read_all();
  endtask

  // Each reset alone, both together, and accesses right after them
  task automatic run_resets();
    logic [31:0] value;
    bit error;

    start_run();
    use_channel(20, 3, 6);
    valid_percent = 90;
    write_register(ADDR_C0, 20);
    write_register(ADDR_C1, 3 << 8);
    write_register(ADDR_WINDOW, 127);
    write_register(ADDR_CTRL, 4 | 2);
    wait_cycles(300);

    // core reset alone: nothing from before it may come back
    core_reset(RESET_NS);
    read_after_reset(ADDR_C0, value);
    read_all();
    wait_cycles(200);
    read_all();

    // APB reset alone: the core runs on unchanged
    write_register(ADDR_C0, 20);
    write_register(ADDR_CTRL, 4 | 2);
    wait_cycles(200);
    apb_reset(RESET_NS);
    read_after_reset(ADDR_C0, value);
    read_all();

    // an access that starts during the APB reset waits for its end
    fork
      apb_reset(RESET_NS);
      begin
        wait_pclk(2);
        apb_access(0, ADDR_C0, 0, value, error);
      end
    join
    read_all();

    // core reset in the middle of a handover back to the trellis
    write_register(ADDR_CTRL, 4 | 1);
    wait_cycles(30);
    core_reset(RESET_NS);
    read_after_reset(ADDR_STATUS, value);
    read_all();

    // both together
    wait_cycles(100);
    both_resets(RESET_NS);
    write_after_reset(ADDR_C0, 24);
    read_all();

    // a long core reset: ID answers, core registers refuse at once
    wait_cycles(200);
    fork
      core_reset(20 * PCLK_PERIOD);
      begin
        wait_pclk(7);
        read_checked(ADDR_ID);
        apb_access(0, ADDR_C0, 0, value, error);
        apb_access(1, ADDR_C0, 33, value, error);
        read_checked(ADDR_ID);
      end
    join
    read_after_reset(ADDR_C0, value);
    read_all();
    write_register(ADDR_CTRL, 4 | 2);
    wait_cycles(300);
    read_all();
  endtask

  // Reset start swept over the cycles of a write's handshake
  task automatic access_into_core_reset(bit write, logic [11:0] address, logic [31:0] data, int offset);
    logic [31:0] value;
    bit error;
    fork
      apb_access(write, address, data, value, error);
      begin
        @apb_setup;
        repeat (offset) @(negedge core_clk);
        core_reset(RESET_NS);
      end
    join
    read_after_reset(address, value);
  endtask

  task automatic run_reset_sweep();
    logic [31:0] value;
    bit error;

    start_run();
    use_channel(16, 4, 6);
    valid_percent = 100;
    write_register(ADDR_C0, 20);

    // core reset, one core cycle further into a write each time
    for (int offset = 0; offset < 72; offset++)
      access_into_core_reset(1, ADDR_C0, 32 + offset % 32, offset);

    // and into a read
    for (int offset = 0; offset < 72; offset += 3)
      access_into_core_reset(0, ADDR_C1, 0, offset);

    // APB reset alone, then both, half a pclk cycle further each time
    for (int offset = 0; offset < 32; offset++) begin
      write_register(ADDR_C0, 20);
      fork
        apb_access(1, ADDR_C0, 40 + offset % 16, value, error);
        begin
          @apb_setup;
          #((offset % 16) * PCLK_PERIOD / 2.0);
          if (offset < 16)
            apb_reset(RESET_NS);
          else
            both_resets(RESET_NS);
        end
      join
      read_after_reset(ADDR_C0, value);
    end

    // A write cut by a core reset and retried back to back until the core
    // takes it. The bus never goes idle, so the retry that follows the
    // release is a new transfer and must be performed.
    for (int offset = 0; offset < 4; offset++) begin
      fork
        write_after_reset(ADDR_C0, 48 + offset);
        begin
          @apb_setup;
          core_reset(RESET_NS + offset * PCLK_PERIOD / 2.0);
        end
      join
      read_checked(ADDR_C0);
    end
    read_all();
  endtask

  // Stimulus and expected outputs written by the reference model
  task automatic play_vectors(string name, string stimulus_file, string expected_file, string setup_file);
    logic [43:0] setup[8];
    for (int i = 0; i < 300; i++) begin
      vector_stimulus[i] = '1;
      vector_expected[i] = '1;
    end
    foreach (setup[i])
      setup[i] = '1;
    $readmemh(stimulus_file, vector_stimulus);
    $readmemh(expected_file, vector_expected);
    if (setup_file != "")
      $readmemh(setup_file, setup);
    vector_lines = 0;
    while (vector_lines < 300 && vector_stimulus[vector_lines] !== '1 && vector_expected[vector_lines] !== '1)
      vector_lines++;
    if (vector_lines < 40)
      fail($sformatf("%s: only %0d lines read", expected_file, vector_lines));

    both_resets(RESET_NS);
    traffic = IDLE;
    wait_pclk(12);
    foreach (setup[i])
      if (setup[i] !== '1)
        write_register(setup[i][43:32], setup[i][31:0]);
    wait_cycles(250);
    vector_name = name;
    vector_start = 32'h7FFF_FFFF;
    vector_check = 1;
    traffic = VECTORS;
    wait_cycles(vector_lines + 4);
    vector_check = 0;
    traffic = IDLE;
    read_all();
    note($sformatf("%s: %0d cycles match", name, vector_lines));
  endtask

  task automatic run_vectors();
    string depth = $sformatf("la%0d", LOOKAHEAD);
    start_run();
    play_vectors("top", {"tests/cases/top_vectors_", depth, ".hex"}, {"tests/cases/top_expected_", depth, ".hex"}, "");
    play_vectors("dfe", {"tests/cases/top_vectors_", depth, ".hex"}, {"tests/cases/dfe_expected_", depth, ".hex"},
                 "tests/cases/dfe_setup.hex");
    play_vectors("r1", "tests/cases/r1_vectors_la6.hex", {"tests/cases/r1_expected_", depth, ".hex"}, "tests/cases/r1_setup.hex");
  endtask

  // Watchdog
  initial begin
    int limit = 60000;
    wait (model != null);
    wait (cycle >= limit);
    fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, limit));
  end

  initial begin
    core_rst_n = 1;
    presetn = 1;
    sym_data = '0;
    sym_valid = 0;
    txb_in = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cycle = 0;
    accesses = 0;
    core_resets = 0;
    apb_resets = 0;
    core_low_since = 0;
    last_reset_end = -1000.0;
    apb_reset_streak = 0;
    apb_release_age = 0;
    txb_known = '0;
    traffic = IDLE;
    valid_percent = 0;
    previous_level = 0;
    channel_c0 = 16;
    channel_c1 = 0;
    noise = 0;
    watched_noise = 0;
    constant_symbol = 0;
    random_ports = 0;
    vector_check = 0;
    vector_lines = 0;
    vector_start = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model = new(LOOKAHEAD);

    case (test_name)
      "workload": run_workload();
      "trellis": run_trellis();
      "channels": run_channels();
      "monitor": run_monitor();
      "registers": run_registers();
      "collisions": run_collisions();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "vectors": run_vectors();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(model.latency() + 20);
    pass();
  end

endmodule
