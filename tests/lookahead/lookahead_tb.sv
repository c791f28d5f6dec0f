// Replays a model vector case on mlse_top and compares every output cycle bit-exactly
`timescale 1ps / 1ps

module lookahead_tb;

  localparam int LOOKAHEAD = mlse_pkg::LOOKAHEAD;

  localparam int CORE_HALF_PS = 452;
  localparam int PCLK_HALF_PS = 5000;
  localparam int MAX_CYCLES = 1024;
  localparam int MAX_WRITES = 16;
  localparam int RESET_CYCLES = 64;
  localparam int QUIET_CYCLES = 150;
  localparam int SETTLE_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [671:0] sym_data = '0;
  logic sym_valid = 1'b0;
  logic [191:0] dec_data;
  logic dec_valid;
  logic [391:0] txb_in = '0;
  logic [391:0] txb_out;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [35:0] scan_out;

  always #(CORE_HALF_PS) core_clk = ~core_clk;
  always #(PCLK_HALF_PS) pclk = ~pclk;

  mlse_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .txb_in     (txb_in),
    .txb_out    (txb_out),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (36'b0),
    .scan_out   (scan_out)
  );

  // case files
  logic [672:0] stimulus [MAX_CYCLES];
  logic [192:0] expected [MAX_CYCLES];
  logic [43:0] writes [MAX_WRITES];
  string stimulus_file;
  string expected_file;
  string setup_file;
  int cycles;
  int write_count;
  int errors = 0;
  int mismatches = 0;

  task automatic fail(input string message);
    $display("LOOKAHEAD %0d FAIL: %s", LOOKAHEAD, message);
    $fatal(1);
  endtask

  task automatic load(input string name, input string path);
    int handle;
    if (path == "") fail($sformatf("no +%s file given", name));
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  // APB transfer, driven on the falling edge so the slave samples stable values
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    #1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      #1;
      waited++;
      if (waited > 64) fail($sformatf("APB access to 0x%03x never ended", address));
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  function automatic logic [1:0] code(input logic [192:0] word, input int symbol);
    return word[2 * symbol +: 2];
  endfunction

  initial begin
    logic [31:0] read_data;
    logic error;

    if (!$value$plusargs("stimulus=%s", stimulus_file)) stimulus_file = "";
    if (!$value$plusargs("expected=%s", expected_file)) expected_file = "";
    if (!$value$plusargs("setup=%s", setup_file)) setup_file = "";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (!$value$plusargs("writes=%d", write_count)) write_count = 0;
    if (cycles < 1 || cycles > MAX_CYCLES) fail($sformatf("cycle count %0d out of range", cycles));
    if (write_count < 0 || write_count > MAX_WRITES) fail("setup write count out of range");
    load("stimulus", stimulus_file);
    load("expected", expected_file);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);
    if (write_count > 0) begin
      load("setup", setup_file);
      $readmemh(setup_file, writes, 0, write_count - 1);
    end

    // reset both domains together, then a quiet bus
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (QUIET_CYCLES) @(negedge core_clk);

    apb_access(1'b0, 12'h000, 32'h0, read_data, error);
    if (error !== 1'b0 || read_data !== (32'h4D4C_0001 | (LOOKAHEAD << 8)))
      fail($sformatf("ID reads 0x%08x", read_data));
    for (int index = 0; index < write_count; index++) begin
      apb_access(1'b1, writes[index][43:32], writes[index][31:0], read_data, error);
      if (error !== 1'b0) fail($sformatf("write of 0x%03x ended with pslverr", writes[index][43:32]));
    end
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    // outputs of cycle n are compared mid-cycle, and its inputs driven for the closing edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic differs;
      @(negedge core_clk);
      differs = 1'b0;
      if (dec_valid !== expected[cycle][192]) begin
        differs = 1'b1;
        if (errors < REPORT_LIMIT)
          $display("cycle %0d: dec_valid expected %b got %b", cycle, expected[cycle][192], dec_valid);
        errors++;
      end
      for (int symbol = 0; symbol < 96; symbol++) begin
        if (dec_data[2 * symbol +: 2] !== code(expected[cycle], symbol)) begin
          differs = 1'b1;
          if (errors < REPORT_LIMIT)
            $display("cycle %0d tile %0d symbol %0d: expected %b got %b", cycle, symbol / 6, symbol,
                     code(expected[cycle], symbol), dec_data[2 * symbol +: 2]);
          errors++;
        end
      end
      if (cycle >= 2 && txb_out !== {49{8'(cycle - 2)}}) begin
        differs = 1'b1;
        if (errors < REPORT_LIMIT) $display("cycle %0d: txb_out[7:0] is 0x%02h", cycle, txb_out[7:0]);
        errors++;
      end
      if (differs) mismatches++;
      sym_data = stimulus[cycle][671:0];
      sym_valid = stimulus[cycle][672];
      txb_in = {49{8'(cycle)}};
    end

    if (mismatches != 0) fail($sformatf("%0d of %0d cycles differ from the model", mismatches, cycles));
    $display("LOOKAHEAD %0d PASS: %0d cycles of %s", LOOKAHEAD, cycles, expected_file);
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    fail("watchdog");
  end

endmodule
