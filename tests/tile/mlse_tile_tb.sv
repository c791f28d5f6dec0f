// Self-checking testbench of one mlse_tile, driven at its own ports

// The tile's sign-off configuration compiles this file alone, so the bench
// package is included here rather than listed beside it.
`include "tb/mlse_tb_pkg.sv"

module mlse_tile_tb;
  import mlse_tb_pkg::*;

  localparam int LOOKAHEAD = mlse_pkg::LOOKAHEAD;
  localparam int N = 10 + LOOKAHEAD;
  localparam int STAGES = N + 2;
  localparam int VALID_STAGES = N + 4;
  localparam int MINIMUM_RESET = 45;
  localparam int CYCLE_LIMIT = 40000;

  logic             core_clk;
  logic             rst_n;
  logic [7*N-1:0]   win_data;
  logic             win_valid;
  logic [127:0]     ref_level;
  logic             ref_load;
  logic             mlse_en;
  logic             dfe_en;
  logic             sel_dfe;
  logic             scan_en;
  logic             test_mode;
  logic [1:0]       scan_in;
  logic [11:0]      out_dec;
  logic             out_valid;
  logic [1:0]       scan_out;

  mlse_tile dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .win_data  (win_data),
    .win_valid (win_valid),
    .ref_level (ref_level),
    .ref_load  (ref_load),
    .mlse_en   (mlse_en),
    .dfe_en    (dfe_en),
    .sel_dfe   (sel_dfe),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .out_dec   (out_dec),
    .out_valid (out_valid),
    .scan_out  (scan_out)
  );

  // clock
  real period;

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.9035;
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  // run control
  string test_name;
  string scenario;
  int cycle;
  int decisions_compared;
  int valids_compared;
  int resets_seen;

  task automatic fail(string message);
    $display("BENCH FAIL: %s: %s (cycle %0d)", scenario, message, cycle);
    $finish;
  endtask

  // xorshift generator, seeded by +seed
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // levels, references and Gray code
  function automatic logic [127:0] make_table(int c0, int c1);
    logic [127:0] levels;
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        levels[8 * (4 * a + b) +: 8] = 8'(saturate(c0 * level_of(a) + c1 * level_of(b), -128, 127));
    return levels;
  endfunction

  function automatic int reference(logic [127:0] levels, int a, int b);
    return int'($signed(levels[8 * (4 * a + b) +: 8]));
  endfunction

  function automatic int symbol_at(logic [7*N-1:0] window, int j);
    return int'($signed(window[7 * j +: 7]));
  endfunction

  function automatic logic [11:0] gray_code(logic [11:0] indices);
    logic [11:0] codes;
    for (int i = 0; i < 6; i++)
      case (indices[2 * i +: 2])
        2'd0: codes[2 * i +: 2] = 2'b00;
        2'd1: codes[2 * i +: 2] = 2'b01;
        2'd2: codes[2 * i +: 2] = 2'b11;
        default: codes[2 * i +: 2] = 2'b10;
      endcase
    return codes;
  endfunction

  function automatic bit precedes(int first, int second);
    return ((first - second) & 255) >= 128;
  endfunction

  // DFE of one window, resolved from an assumed -1 before it
  function automatic logic [11:0] dfe_window(logic [7*N-1:0] window, logic [127:0] levels);
    logic [11:0] result;
    int previous;
    int decision;
    result = '0;
    previous = 1;
    for (int j = 0; j < 10; j++) begin
      decision = 0;
      for (int k = 0; k < 3; k++)
        if (2 * symbol_at(window, j) > reference(levels, k, previous) + reference(levels, k + 1, previous))
          decision++;
      previous = decision;
      if (j >= 4)
        result[2 * (j - 4) +: 2] = 2'(decision);
    end
    return result;
  endfunction

  // Tile model. Each variable holds a tile register as it stands in the
  // current cycle, and a known flag marks what the ports have defined since
  // power-up.
  bit             rst_n_q;
  bit             rst_n_known;
  bit             ref_load_q;
  bit             mlse_en_q;
  bit             dfe_en_q;
  bit             sel_dfe_q;
  bit             control_known;
  bit             valid_line[VALID_STAGES];
  bit             valid_known[VALID_STAGES];
  logic [7*N-1:0] window_q;
  logic [127:0]   ref_level_q;
  logic [127:0]   ref_q;
  bit             port_known;
  bit             ref_known;
  logic [11:0]    out_q;
  bit             out_known;

  // Trellis stage s (1 to N) holds the metrics after step s-1 and the table
  // that gave the branch metrics of step s. Stage 0 holds those of step 0,
  // and stage N+1 the read-out.
  bit             trellis_known[STAGES];
  logic [7*N-1:0] trellis_window[STAGES];
  logic [127:0]   trellis_table[STAGES];
  int             trellis_metric[STAGES][4];
  int             trellis_survivor[STAGES][4];

  bit             dfe_known[STAGES];
  logic [11:0]    dfe_result[STAGES];

  function automatic void trellis_step(int s, int j);
    int next_metric[4];
    int next_survivor[4];
    int best;
    int best_state;
    int distance;
    int candidate;
    for (int a = 0; a < 4; a++) begin
      best = 0;
      best_state = 0;
      for (int b = 0; b < 4; b++) begin
        distance = symbol_at(trellis_window[s], j) - reference(trellis_table[s], a, b);
        if (distance < 0)
          distance = -distance;
        if (distance > 63)
          distance = 63;
        candidate = (trellis_metric[s][b] + distance) & 255;
        if (b == 0 || precedes(candidate, best)) begin
          best = candidate;
          best_state = b;
        end
      end
      next_metric[a] = best;
      next_survivor[a] = trellis_survivor[s][best_state];
      if (j >= 4 && j <= 9)
        next_survivor[a] |= a << (2 * (j - 4));
    end
    for (int a = 0; a < 4; a++) begin
      trellis_metric[s][a] = next_metric[a];
      trellis_survivor[s][a] = next_survivor[a];
    end
  endfunction

  function automatic logic [11:0] trellis_readout();
    int best_state = 0;
    for (int a = 1; a < 4; a++)
      if (precedes(trellis_metric[STAGES - 1][a], trellis_metric[STAGES - 1][best_state]))
        best_state = a;
    return 12'(trellis_survivor[STAGES - 1][best_state]);
  endfunction

  function automatic void advance_trellis();
    for (int s = STAGES - 1; s >= 1; s--) begin
      trellis_known[s] = trellis_known[s - 1];
      trellis_window[s] = trellis_window[s - 1];
      trellis_table[s] = trellis_table[s - 1];
      for (int a = 0; a < 4; a++) begin
        trellis_metric[s][a] = trellis_metric[s - 1][a];
        trellis_survivor[s][a] = trellis_survivor[s - 1][a];
      end
      if (s <= N)
        trellis_step(s, s - 1);
      if (s < N) begin
        trellis_table[s] = ref_q;
        trellis_known[s] &= ref_known;
      end
    end
    trellis_known[0] = port_known && ref_known;
    trellis_window[0] = window_q;
    trellis_table[0] = ref_q;
    for (int a = 0; a < 4; a++) begin
      trellis_metric[0][a] = 0;
      trellis_survivor[0][a] = 0;
    end
  endfunction

  function automatic void advance_dfe();
    for (int s = STAGES - 1; s >= 1; s--) begin
      dfe_known[s] = dfe_known[s - 1];
      dfe_result[s] = dfe_result[s - 1];
    end
    dfe_known[0] = port_known && ref_known;
    dfe_result[0] = dfe_window(window_q, ref_q);
  endfunction

  // one clock edge
  function automatic void model_edge();
    bit reset;
    bit reset_known;
    logic [11:0] next_out;
    bit next_out_known;

    // output register
    if (sel_dfe_q) begin
      next_out = gray_code(dfe_result[STAGES - 1]);
      next_out_known = control_known && dfe_known[STAGES - 1];
    end else begin
      next_out = gray_code(trellis_readout());
      next_out_known = control_known && trellis_known[STAGES - 1];
    end

    // gated detectors
    if (!control_known) begin
      for (int s = 0; s < STAGES; s++) begin
        trellis_known[s] = 0;
        dfe_known[s] = 0;
      end
    end else begin
      if (mlse_en_q)
        advance_trellis();
      if (dfe_en_q)
        advance_dfe();
    end

    // reference register
    if (!control_known)
      ref_known = 0;
    else if (ref_load_q) begin
      ref_q = ref_level_q;
      ref_known = port_known;
    end

    // port registers
    window_q = win_data;
    ref_level_q = ref_level;
    port_known = 1;

    // control and valid registers
    reset = !rst_n_q && !test_mode;
    reset_known = rst_n_known || test_mode;
    if (!reset_known) begin
      control_known = 0;
      for (int k = 0; k < VALID_STAGES; k++)
        valid_known[k] = 0;
    end else if (reset) begin
      ref_load_q = 0;
      mlse_en_q = 1;
      dfe_en_q = 0;
      sel_dfe_q = 0;
      control_known = 1;
      for (int k = 0; k < VALID_STAGES; k++) begin
        valid_line[k] = 0;
        valid_known[k] = 1;
      end
    end else begin
      ref_load_q = ref_load;
      mlse_en_q = mlse_en;
      dfe_en_q = dfe_en;
      sel_dfe_q = sel_dfe;
      control_known = 1;
      for (int k = VALID_STAGES - 1; k >= 1; k--) begin
        valid_line[k] = valid_line[k - 1];
        valid_known[k] = valid_known[k - 1];
      end
      valid_line[0] = win_valid;
      valid_known[0] = 1;
    end

    rst_n_q = rst_n;
    rst_n_known = 1;
    out_q = next_out;
    out_known = next_out_known;
  endfunction

  task automatic check_outputs();
    if (valid_known[VALID_STAGES - 1]) begin
      if (out_valid !== valid_line[VALID_STAGES - 1])
        fail($sformatf("out_valid is %b, expected %b", out_valid, valid_line[VALID_STAGES - 1]));
      valids_compared++;
    end
    if (out_known) begin
      string detector = sel_dfe_q ? "DFE" : "trellis";
      if (out_dec !== out_q)
        fail($sformatf("out_dec is %h, expected %h from the %s", out_dec, out_q, detector));
      decisions_compared++;
    end
  endtask

  // Inputs change at the falling edge. The model takes them at the rising
  // edge together with the tile, and the outputs are compared at the next
  // falling edge.
  task automatic advance();
    @(posedge core_clk);
    model_edge();
    cycle++;
    if (rst_n === 1'b0)
      resets_seen++;
    @(negedge core_clk);
    check_outputs();
  endtask

  // stimulus
  int channel_c0;
  int channel_c1;
  int noise;
  int valid_percent;

  function automatic logic [7*N-1:0] make_window();
    logic [7*N-1:0] window;
    logic [127:0] channel;
    int previous;
    int level;
    int x;
    channel = make_table(channel_c0, channel_c1);
    previous = random_between(0, 3);
    for (int j = 0; j < N; j++) begin
      level = random_between(0, 3);
      if (chance(5))
        x = random_between(-64, 63);
      else
        x = reference(channel, level, previous) + random_between(-noise, noise);
      window[7 * j +: 7] = 7'(saturate(x, -64, 63));
      previous = level;
    end
    return window;
  endfunction

  function automatic logic [127:0] random_table();
    return make_table(random_between(4, 40), random_between(-16, 16));
  endfunction

  task automatic run_cycles(int count);
    repeat (count) begin
      win_data = make_window();
      win_valid = chance(valid_percent);
      advance();
    end
  endtask

  task automatic load_table(logic [127:0] levels);
    ref_level = levels;
    ref_load = 1;
    run_cycles(1);
    ref_load = 0;
  endtask

  task automatic hold_reset(int count);
    rst_n = 0;
    run_cycles(count);
    rst_n = 1;
  endtask

  task automatic start();
    scenario = "power-up reset";
    channel_c0 = 16;
    channel_c1 = 4;
    noise = 6;
    valid_percent = 100;
    ref_level = make_table(channel_c0, channel_c1);
    ref_load = 0;
    mlse_en = 1;
    dfe_en = 1;
    sel_dfe = 0;
    hold_reset(4);
    load_table(make_table(channel_c0, channel_c1));
    run_cycles(STAGES + 4);
  endtask

  // directed cases
  task automatic run_directed();
    logic [127:0] loaded;
    int length;

    start();

    scenario = "trellis decisions";
    valid_percent = 70;
    run_cycles(3 * N);

    scenario = "DFE decisions";
    sel_dfe = 1;
    run_cycles(3 * N);

    // The select port register takes sel_dfe in the cycle after it is driven,
    // and the output register one cycle later.
    scenario = "detector select";
    for (int i = 0; i < 40; i++) begin
      sel_dfe = chance(50);
      run_cycles(random_between(1, 4));
    end

    scenario = "levels without ref_load";
    loaded = make_table(20, -6);
    channel_c0 = 20;
    channel_c1 = -6;
    load_table(loaded);
    for (int i = 0; i < 3 * N; i++) begin
      ref_level = random_table();
      sel_dfe = chance(50);
      run_cycles(1);
    end

    scenario = "ref_load pulses";
    for (int i = 0; i < 6 * N; i++) begin
      ref_level = random_table();
      ref_load = chance(15);
      sel_dfe = chance(50);
      run_cycles(1);
    end
    ref_load = 0;

    scenario = "trellis clock stopped";
    sel_dfe = 0;
    mlse_en = 0;
    run_cycles(2 * N);
    mlse_en = 1;
    run_cycles(STAGES + 2);

    scenario = "DFE clock stopped";
    sel_dfe = 1;
    dfe_en = 0;
    run_cycles(2 * N);
    dfe_en = 1;
    run_cycles(STAGES + 2);

    // Both detectors stopped with known contents, then a reset with every
    // port away from its reset value. The DFE must stay stopped through the
    // reset, the trellis must run, and the reference register must keep the
    // table loaded before it.
    scenario = "reset in traffic";
    loaded = make_table(12, 5);
    channel_c0 = 12;
    channel_c1 = 5;
    load_table(loaded);
    valid_percent = 100;
    run_cycles(STAGES + 2);
    dfe_en = 0;
    mlse_en = 0;
    run_cycles(4);
    dfe_en = 1;
    sel_dfe = 1;
    ref_load = 1;
    rst_n = 0;
    for (int i = 0; i < 8; i++) begin
      ref_level = random_table();
      run_cycles(1);
    end
    rst_n = 1;
    ref_level = random_table();
    run_cycles(1);
    dfe_en = 0;
    ref_load = 0;
    ref_level = random_table();
    run_cycles(2 * N);
    mlse_en = 1;
    sel_dfe = 0;
    run_cycles(2 * STAGES);
    dfe_en = 1;
    sel_dfe = 1;
    run_cycles(STAGES + 2);

    scenario = "reset of the minimum length";
    mlse_en = 0;
    sel_dfe = 1;
    valid_percent = 60;
    run_cycles(4);
    hold_reset(MINIMUM_RESET);
    mlse_en = 1;
    run_cycles(STAGES + 4);

    scenario = "short resets";
    for (length = 1; length <= 4; length++) begin
      valid_percent = 100;
      dfe_en = chance(50);
      mlse_en = !dfe_en || chance(50);
      sel_dfe = chance(50);
      ref_level = random_table();
      ref_load = 1;
      hold_reset(length);
      run_cycles(length);
      ref_load = 0;
      run_cycles(STAGES + 2);
    end

    // test_mode changes only while rst_n has been high for two cycles, so
    // it does not matter whether the tile registers it.
    scenario = "test_mode holds the reset off";
    mlse_en = 1;
    dfe_en = 1;
    sel_dfe = 1;
    valid_percent = 100;
    run_cycles(2);
    test_mode = 1;
    run_cycles(2);
    mlse_en = 0;
    ref_load = 1;
    hold_reset(10);
    run_cycles(2);
    test_mode = 0;
    ref_load = 0;
    mlse_en = 1;
    run_cycles(STAGES + 2);
  endtask

  // random ports, resets and test_mode
  task automatic run_random(int cycles);
    int reset_left = 0;
    int high_cycles = 0;
    int test_hold = 0;

    start();
    scenario = "random ports";
    for (int i = 0; i < cycles; i++) begin
      if (chance(3)) begin
        channel_c0 = random_between(4, 40);
        channel_c1 = random_between(-16, 16);
        noise = random_between(0, 12);
        valid_percent = random_between(0, 100);
      end
      if (chance(40))
        ref_level = random_table();
      ref_load = chance(10);
      if (chance(4))
        mlse_en = !mlse_en;
      if (chance(4))
        dfe_en = !dfe_en;
      if (chance(6))
        sel_dfe = !sel_dfe;

      if (reset_left > 0)
        reset_left--;
      else if (test_hold == 0 && chance(1))
        reset_left = chance(20) ? random_between(20, MINIMUM_RESET) : random_between(1, 8);
      rst_n = (reset_left == 0);

      high_cycles = rst_n ? high_cycles + 1 : 0;
      if (test_hold > 0)
        test_hold--;
      else if (high_cycles >= 2 && chance(1)) begin
        test_mode = !test_mode;
        test_hold = 2;
      end

      run_cycles(1);
    end
    rst_n = 1;
    test_mode = 0;
    mlse_en = 1;
    dfe_en = 1;
    run_cycles(STAGES + 4);
  endtask

  // watchdog
  initial begin
    wait (cycle >= CYCLE_LIMIT);
    fail($sformatf("watchdog: %s still running", test_name));
  end

  initial begin
    int seed;
    int cycles;

    rst_n = 0;
    win_data = '0;
    win_valid = 0;
    ref_level = '0;
    ref_load = 0;
    mlse_en = 1;
    dfe_en = 0;
    sel_dfe = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    scenario = "start";
    cycle = 0;
    decisions_compared = 0;
    valids_compared = 0;
    resets_seen = 0;
    rst_n_known = 0;
    control_known = 0;
    port_known = 0;
    ref_known = 0;
    out_known = 0;
    for (int k = 0; k < VALID_STAGES; k++)
      valid_known[k] = 0;
    for (int s = 0; s < STAGES; s++) begin
      trellis_known[s] = 0;
      dfe_known[s] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 6000;
    random_state = 32'h9E37_79B9 ^ unsigned'(seed);
    void'(next_random());

    @(negedge core_clk);
    case (test_name)
      "directed": run_directed();
      "random": run_random(cycles);
      default: fail({"unknown test ", test_name});
    endcase

    if (decisions_compared < cycle / 2 || valids_compared < cycle / 2 || resets_seen == 0)
      fail($sformatf("too little was compared: %0d decisions and %0d valids in %0d cycles, %0d in reset",
                     decisions_compared, valids_compared, cycle, resets_seen));
    $display("%0d cycles, %0d decisions and %0d valids compared, %0d cycles in reset", cycle,
             decisions_compared, valids_compared, resets_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
