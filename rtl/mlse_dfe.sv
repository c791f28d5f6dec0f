// Loop-unrolled one-tap DFE over window symbols 0 to 9. We slice every symbol
// against the midpoints for all four previous levels at once, then resolve the
// chain from an assumed -1 before the window, symbols 0 to 4 in one cycle and
// 5 to 9 in the next. The six decisions are then padded to the trellis latency.

module mlse_dfe #(
  parameter int LOOKAHEAD = mlse_pkg::LOOKAHEAD
) (
  input  logic [1:0]   dfe_clk,
  input  logic [69:0]  window,
  input  logic [119:0] midpoint,
  output logic [11:0]  decisions
);

  localparam int N = 10 + LOOKAHEAD;

  // Midpoints come at twice the scale, so a sample exactly on one goes to the
  // lower level without any rounding.

  // speculative slicers
  logic [9:0][7:0] speculation;

  for (genvar j = 0; j < 10; j++) begin : g_symbol
    // symbol 0 follows the assumed -1, so it needs only that case
    localparam int CASES = (j == 0) ? 1 : 4;

    logic signed [9:0]     doubled;
    logic [2*CASES-1:0]    spec_next;
    logic [2*CASES-1:0]    spec_q;

    assign doubled = {{2{window[7*j+6]}}, window[7*j +: 7], 1'b0};

    for (genvar c = 0; c < CASES; c++) begin : g_case
      localparam int B = (j == 0) ? 1 : c;

      logic [2:0] over;

      for (genvar k = 0; k < 3; k++) begin : g_compare
        assign over[k] = doubled > $signed(midpoint[10*(3*B+k) +: 10]);
      end

      assign spec_next[2*c +: 2] = {1'b0, over[0]} + {1'b0, over[1]} + {1'b0, over[2]};
    end

    always_ff @(posedge dfe_clk[0]) begin
      spec_q <= spec_next;
    end

    assign speculation[j] = 8'(spec_q);
  end

  // resolve symbols 0 to 4
  logic [1:0]      early [5];
  logic [1:0]      resolve_q;
  logic [4:0][7:0] pending_q;

  assign early[0] = speculation[0][1:0];

  for (genvar j = 1; j < 5; j++) begin : g_early
    assign early[j] = speculation[j][2*early[j-1] +: 2];
  end

  always_ff @(posedge dfe_clk[0]) begin
    resolve_q <= early[4];
    pending_q <= speculation[9:5];
  end

  // resolve symbols 5 to 9
  logic [1:0] late [6];

  assign late[0] = resolve_q;

  for (genvar j = 1; j < 6; j++) begin : g_late
    assign late[j] = pending_q[j-1][2*late[j-1] +: 2];
  end

  // padding to the trellis read-out
  logic [N-1:0][11:0] pad_q;

  always_ff @(posedge dfe_clk[1]) begin
    pad_q <= {pad_q[N-2:0], late[5], late[4], late[3], late[2], late[1], late[0]};
  end

  assign decisions = pad_q[N-1];

endmodule
