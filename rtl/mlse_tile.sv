// Detector tile. It decides six symbols per cycle from a window of
// 10 + LOOKAHEAD symbols with the trellis and, beside it, the DFE, each behind
// its own clock gates. The output register takes the detector that sel_dfe
// names and Gray-codes its decisions.

module mlse_tile #(
  parameter int LOOKAHEAD = mlse_pkg::LOOKAHEAD
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic [7*(10+LOOKAHEAD)-1:0]   win_data,
  input  logic                          win_valid,
  input  logic [127:0]                  ref_level,
  input  logic                          ref_load,
  input  logic                          mlse_en,
  input  logic                          dfe_en,
  input  logic                          sel_dfe,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [1:0]                    scan_in,
  output logic [11:0]                   out_dec,
  output logic                          out_valid,
  output logic [1:0]                    scan_out
);

  localparam int N = 10 + LOOKAHEAD;

  // reset
  logic rst_n_q;
  logic reset;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  // test_mode holds the reset off so that scan capture sees the logic as it is
  assign reset = ~rst_n_q & ~test_mode;

  // port registers
  logic [7*N-1:0] win_data_q;
  logic [127:0]   ref_level_q;
  logic           ref_load_q;
  logic           mlse_en_q;
  logic           dfe_en_q;
  logic           sel_dfe_q;

  always_ff @(posedge core_clk) begin
    win_data_q <= win_data;
    ref_level_q <= ref_level;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ref_load_q <= 1'b0;
      mlse_en_q <= 1'b1;
      dfe_en_q <= 1'b0;
      sel_dfe_q <= 1'b0;
    end else begin
      ref_load_q <= ref_load;
      mlse_en_q <= mlse_en;
      dfe_en_q <= dfe_en;
      sel_dfe_q <= sel_dfe;
    end
  end

  // reference register
  logic [127:0] ref_q;

  always_ff @(posedge core_clk) begin
    if (ref_load_q) begin
      ref_q <= ref_level_q;
    end
  end

  // DFE midpoints, loaded beside the reference register
  // The sums of adjacent levels are registered here rather than formed in
  // the DFE's slicers, which keeps the adder off the slicer's one-cycle path.
  // They load with ref_q from the same port register, so they always match it.
  logic [119:0] midpoint_next;
  logic [119:0] midpoint_q;

  for (genvar b = 0; b < 4; b++) begin : g_previous
    for (genvar k = 0; k < 3; k++) begin : g_threshold
      logic [7:0] below;
      logic [7:0] above;

      assign below = ref_level_q[8*(4*k+b) +: 8];
      assign above = ref_level_q[8*(4*(k+1)+b) +: 8];
      assign midpoint_next[10*(3*b+k) +: 10] = {{2{below[7]}}, below} + {{2{above[7]}}, above};
    end
  end

  always_ff @(posedge core_clk) begin
    if (ref_load_q) begin
      midpoint_q <= midpoint_next;
    end
  end

  // valid, from the port register to the output register
  logic [N+3:0] valid_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[N+2:0], win_valid};
    end
  end

  assign out_valid = valid_q[N+3];

  // clock gates
  // Trellis gates 0 to 3 feed the state columns in the north half of the
  // steps and gates 4 to 7 those in the south half. Gates 8 and 9 feed the
  // symbol delay line and the read-out.
  logic [9:0] mlse_clk;
  logic [1:0] dfe_clk;

  mlse_clock_gate u_gate_mlse [9:0] (
    .clk         (core_clk),
    .enable      (mlse_en_q),
    .test_enable (scan_en),
    .gated_clk   (mlse_clk)
  );

  mlse_clock_gate u_gate_dfe [1:0] (
    .clk         (core_clk),
    .enable      (dfe_en_q),
    .test_enable (scan_en),
    .gated_clk   (dfe_clk)
  );

  // detectors
  logic [11:0] mlse_decisions;
  logic [11:0] dfe_decisions;

  mlse_trellis #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_trellis (
    .north_clk (mlse_clk[3:0]),
    .south_clk (mlse_clk[7:4]),
    .delay_clk (mlse_clk[9:8]),
    .window    (win_data_q),
    .reference (ref_q),
    .decisions (mlse_decisions)
  );

  mlse_dfe #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_dfe (
    .dfe_clk   (dfe_clk),
    .window    (win_data_q[69:0]),
    .midpoint  (midpoint_q),
    .decisions (dfe_decisions)
  );

  // output register, Gray code 00 01 11 10
  logic [11:0] selected;
  logic [11:0] out_dec_q;

  assign selected = sel_dfe_q ? dfe_decisions : mlse_decisions;

  always_ff @(posedge core_clk) begin
    out_dec_q <= selected ^ {1'b0, selected[11:1] & 11'b10101010101};
  end

  assign out_dec = out_dec_q;

  // scan chains are stitched after placement
  assign scan_out = 2'b00;

endmodule
