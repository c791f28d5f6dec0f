// Both resets at their minimum length from an unknown start, then no control output may be X or Z
`timescale 1ns / 1fs

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.45175;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam int CHECK_CYCLES = 600;
  localparam int APB_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [671:0] sym_data = 'x;
  logic sym_valid;
  logic [191:0] dec_data;
  logic dec_valid;
  logic [391:0] txb_in = 'x;
  logic [391:0] txb_out;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = 'x;
  logic [31:0] pwdata = 'x;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [35:0] scan_in = 'x;
  logic [35:0] scan_out;

  // pclk starts at a random phase against core_clk
  real pclk_offset_ns;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    pclk_offset_ns = ((32'(seed) * 32'd2654435761) % 10000) / 1000.0;
    #(pclk_offset_ns);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  always #(CORE_HALF_NS) core_clk = ~core_clk;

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
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // symbol valid
  // Valid is random from the start, also while in reset. Symbols and the
  // pass-through bus stay X throughout.
  always @(posedge core_clk) begin
    sym_valid <= #0.1 1'($urandom);
  end

  // resets
  // Both are released together after exactly the minimum length.
  logic released = 1'b0;

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
  end

  // checks
  // The control outputs are sampled on both falling edges from the release.
  int errors = 0;
  int samples = 0;

  task automatic check_outputs(input string clock_name);
    samples++;
    if ((dec_valid ^ pready ^ pslverr) === 1'bx) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("%0.3f ns (%s): dec_valid %b pready %b pslverr %b", $realtime, clock_name, dec_valid,
          pready, pslverr);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (released) begin
      check_outputs("core_clk");
    end
  end

  always @(negedge pclk) begin
    if (released) begin
      check_outputs("pclk");
    end
  end

  // APB traffic
  // A few transfers after the release cover the handshake and the error
  // response while the other domain is still leaving reset.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;

    @(posedge pclk);
    psel <= #0.1 1'b1;
    penable <= #0.1 1'b0;
    pwrite <= #0.1 write;
    paddr <= #0.1 address;
    pwdata <= #0.1 data;
    @(posedge pclk);
    penable <= #0.1 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT);
    if (pready !== 1'b1) begin
      errors++;
      $display("%0.3f ns: APB %s of 0x%03h got no pready", $realtime, write ? "write" : "read", address);
    end else begin
      $display("%0.3f ns: APB %s of 0x%03h, pslverr %b, prdata 0x%08h", $realtime, write ? "write" : "read",
        address, pslverr, prdata);
    end
    psel <= #0.1 1'b0;
    penable <= #0.1 1'b0;
    paddr <= #0.1 'x;
    pwdata <= #0.1 'x;
  endtask

  logic apb_done = 1'b0;

  initial begin
    wait (released);
    apb_transfer(1'b0, 12'h000, 'x);
    apb_transfer(1'b0, 12'h020, 'x);
    apb_transfer(1'b1, 12'h008, 32'($urandom % 64));
    repeat (16) @(posedge pclk);
    apb_transfer(1'b0, 12'h008, 'x);
    apb_transfer(1'b1, 12'h004, {29'd0, 1'b1, 2'd2});
    apb_transfer(1'b0, 12'h024, 'x);
    apb_transfer(1'b1, 12'h100, 32'($urandom));
    apb_transfer(1'b0, 12'h020, 'x);
    apb_done = 1'b1;
  end

  // end
  initial begin
    wait (released);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    wait (apb_done);
    repeat (4) @(posedge pclk);
    if (errors == 0 && samples > CHECK_CYCLES) begin
      $display("RESET_X PASS: %0d samples after a %0.0f ns reset, pclk offset %0.3f ns", samples, RESET_NS,
        pclk_offset_ns);
    end else begin
      $display("RESET_X FAIL: %0d of %0d samples unknown", errors, samples);
    end
    $finish;
  end

endmodule
