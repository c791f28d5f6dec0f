// Reference table. In every cycle we compute the sixteen levels
// r[a][b] = sat8(c0 L(a) + c1 L(b)) from C0 and the integer part of C1 and
// register them. ref_load is registered beside the table and is 1 when the
// table differs from the one before it, and it stays 1 through a core reset so
// that the tiles also load the first table after the reset.

module mlse_ref_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [5:0]        c0,
  input  logic signed [5:0] c1,
  output logic [127:0]      ref_level,
  output logic              ref_load
);

  // c0 L(a) and c1 L(b)
  logic signed [8:0] main_one;
  logic signed [8:0] main_three;
  logic signed [7:0] post_one;
  logic signed [7:0] post_three;
  logic signed [8:0] main_term [4];
  logic signed [7:0] post_term [4];

  assign main_one = $signed({3'b000, c0});
  assign main_three = main_one + (main_one <<< 1);
  assign post_one = 8'(c1);
  assign post_three = post_one + (post_one <<< 1);

  assign main_term[0] = -main_three;
  assign main_term[1] = -main_one;
  assign main_term[2] = main_one;
  assign main_term[3] = main_three;

  assign post_term[0] = -post_three;
  assign post_term[1] = -post_one;
  assign post_term[2] = post_one;
  assign post_term[3] = post_three;

  // levels
  logic [127:0] table_next;

  for (genvar a = 0; a < 4; a++) begin : g_current
    for (genvar b = 0; b < 4; b++) begin : g_previous
      logic signed [9:0] sum;
      logic [7:0] level;

      assign sum = 10'(main_term[a]) + 10'(post_term[b]);

      assign level = sum > 10'sd127 ? 8'h7F : sum < -10'sd128 ? 8'h80 : sum[7:0];

      assign table_next[8*(4*a+b) +: 8] = level;
    end
  end

  always_ff @(posedge clk) begin
    ref_level <= table_next;
  end

  // r[1][1] = -c0 - c1 and r[1][2] = -c0 + c1 never saturate and together
  // give c0 and c1, so these two levels change exactly when the table does.
  logic changed;

  assign changed = table_next[55:40] != ref_level[55:40];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_load <= 1'b1;
    end else begin
      ref_load <= changed;
    end
  end

endmodule
