// Channel monitor. The symbols of positions 46 to 49 wait in a delay line
// until the detector's decisions for them reach dec_data. In that cycle we
// prepare each position from registers only, and in the next cycle each gives
// a sign-sign LMS step for the tap accumulator C1 and a near-threshold flag
// for the margin count, against the reference table of that cycle. Nothing
// moves in a cycle whose registered valid is low.

module mlse_monitor #(
  parameter int DELAY = 21
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [27:0]  symbols,
  input  logic [9:0]   decisions,
  input  logic         decisions_valid,
  input  logic [5:0]   c0,
  input  logic [127:0] ref_level,
  input  logic         lms_en,
  input  logic [3:0]   margin_next,
  input  logic [15:0]  window,
  input  logic [19:0]  thresh_lo,
  input  logic [19:0]  thresh_hi,
  input  logic         c1_write,
  input  logic [13:0]  c1_wdata,
  output logic [13:0]  c1_acc,
  output logic [19:0]  count,
  output logic         window_done,
  output logic         window_high,
  output logic         window_low
);

  // symbol delay line
  logic [DELAY-1:0][27:0] symbol_line;

  always_ff @(posedge clk) begin
    symbol_line <= {symbol_line[DELAY-2:0], symbols};
  end

  // Gray code to level index
  logic [4:0][1:0] level;

  for (genvar p = 0; p < 5; p++) begin : g_level
    assign level[p] = {decisions[2*p+1], decisions[2*p+1] ^ decisions[2*p]};
  end

  // c0 L(a) and c1 L(b) of the table that the next cycle holds
  logic signed [8:0] main_one;
  logic signed [8:0] main_three;
  logic signed [7:0] post_one;
  logic signed [7:0] post_three;
  logic signed [8:0] main_term [4];
  logic signed [7:0] post_term [4];

  assign main_one = $signed({3'b000, c0});
  assign main_three = main_one + (main_one <<< 1);
  assign post_one = 8'($signed(c1_acc[13:8]));
  assign post_three = post_one + (post_one <<< 1);

  assign main_term[0] = -main_three;
  assign main_term[1] = -main_one;
  assign main_term[2] = main_one;
  assign main_term[3] = main_three;

  assign post_term[0] = -post_three;
  assign post_term[1] = -post_one;
  assign post_term[2] = post_one;
  assign post_term[3] = post_three;

  // preparation and monitor input register
  logic                  watched_valid;
  logic [3:0]            step_up;
  logic [3:0]            step_down;
  logic [3:0][3:0][3:0]  previous_select;
  logic [3:0][9:0]       upper_bound;
  logic [3:0][9:0]       lower_bound;

  for (genvar p = 1; p < 5; p++) begin : g_prepare
    logic signed [6:0] x;
    logic [1:0]        decision;
    logic [1:0]        previous;
    logic signed [9:0] error;
    logic              above;
    logic              below;
    logic signed [9:0] twice_x;
    logic signed [9:0] twice_margin;

    assign x = symbol_line[DELAY-1][7*(p-1) +: 7];
    assign decision = level[p];
    assign previous = level[p-1];

    // x - r[d][q] has the sign of x - c0 L(d) - c1 L(q), because a level
    // saturates only beyond the symbol range. That leaves the table out.
    assign error = 10'(x) - 10'(main_term[decision]) - 10'(post_term[previous]);
    assign above = !error[9] && error != 10'sd0;
    assign below = error[9];

    // 2x +- 2 MARGIN, with the MARGIN that the next cycle holds
    assign twice_x = 10'(x) <<< 1;
    assign twice_margin = $signed({5'b00000, margin_next, 1'b0});

    always_ff @(posedge clk) begin
      step_up[p-1] <= previous[1] ? above : below;
      step_down[p-1] <= previous[1] ? below : above;
      upper_bound[p-1] <= twice_x + twice_margin;
      lower_bound[p-1] <= twice_x - twice_margin;
    end

    // One copy of the one-hot select for each level it picks, to keep the
    // fanout of these early flops low.
    (* keep *)
    always_ff @(posedge clk) begin
      previous_select[p-1] <= {4{4'b0001 << previous}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watched_valid <= 1'b0;
    end else begin
      watched_valid <= decisions_valid;
    end
  end

  // near-threshold flags
  logic [3:0] near;

  for (genvar p = 0; p < 4; p++) begin : g_near
    logic [3:0][7:0] candidate;
    logic [2:0]      near_threshold;

    for (genvar k = 0; k < 4; k++) begin : g_candidate
      assign candidate[k] = (ref_level[8*(4*k) +: 8] & {8{previous_select[p][k][0]}})
                          | (ref_level[8*(4*k+1) +: 8] & {8{previous_select[p][k][1]}})
                          | (ref_level[8*(4*k+2) +: 8] & {8{previous_select[p][k][2]}})
                          | (ref_level[8*(4*k+3) +: 8] & {8{previous_select[p][k][3]}});
    end

    for (genvar k = 0; k < 3; k++) begin : g_threshold
      logic signed [9:0] threshold;

      assign threshold = 10'($signed(candidate[k])) + 10'($signed(candidate[k+1]));
      assign near_threshold[k] = threshold <= $signed(upper_bound[p]) && threshold >= $signed(lower_bound[p]);
    end

    assign near[p] = |near_threshold;
  end

  // tap accumulator
  logic [2:0]         up_count;
  logic [2:0]         down_count;
  logic signed [14:0] c1_sum;
  logic [13:0]        c1_next;

  assign up_count = 3'(step_up[0]) + 3'(step_up[1]) + 3'(step_up[2]) + 3'(step_up[3]);
  assign down_count = 3'(step_down[0]) + 3'(step_down[1]) + 3'(step_down[2]) + 3'(step_down[3]);
  assign c1_sum = 15'($signed(c1_acc)) + 15'($signed({1'b0, up_count})) - 15'($signed({1'b0, down_count}));
  assign c1_next = c1_sum[14] != c1_sum[13] ? {c1_sum[14], {13{~c1_sum[14]}}} : c1_sum[13:0];

  // A write over APB in the cycle of an update wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_acc <= '0;
    end else if (c1_write) begin
      c1_acc <= c1_wdata;
    end else if (watched_valid && lms_en) begin
      c1_acc <= c1_next;
    end
  end

  // margin count over WINDOW + 1 valid cycles
  //
  // The near flags settle late in the cycle, so we add them to the running
  // count one cycle later and COUNT is stored one cycle after the window
  // ends. The threshold tests still decide in the window's last cycle, from
  // differences to the count so far that are taken ahead. For example
  // total >= THRESH_HI holds when THRESH_HI - counted is 2 and at least two
  // positions are near.
  logic [2:0]  near_count;
  logic [2:0]  pending;
  logic        pending_valid;
  logic        pending_done;
  logic [19:0] running;
  logic [15:0] window_count;
  logic [19:0] counted;
  logic [20:0] high_gap;
  logic [20:0] low_gap;

  assign near_count = 3'(near[0]) + 3'(near[1]) + 3'(near[2]) + 3'(near[3]);
  assign window_done = watched_valid && window_count >= window;

  always_ff @(posedge clk) begin
    pending <= near_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_done <= 1'b0;
    end else begin
      pending_valid <= watched_valid;
      pending_done <= window_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
      count <= '0;
    end else if (pending_done) begin
      running <= '0;
      count <= running + 20'(pending);
    end else if (pending_valid) begin
      running <= running + 20'(pending);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (window_done) begin
      window_count <= '0;
    end else if (watched_valid) begin
      window_count <= window_count + 16'd1;
    end
  end

  assign counted = pending_done ? 20'd0 : pending_valid ? running + 20'(pending) : running;
  assign high_gap = {1'b0, thresh_hi} - {1'b0, counted};
  assign low_gap = {1'b0, thresh_lo} - {1'b0, counted};

  // at least one, two, three or four near positions
  logic [4:1] near_at_least;

  assign near_at_least[1] = |near;
  assign near_at_least[2] = (near[0] & near[1]) | (near[0] & near[2]) | (near[0] & near[3])
                          | (near[1] & near[2]) | (near[1] & near[3]) | (near[2] & near[3]);
  assign near_at_least[3] = (near[0] & near[1] & near[2]) | (near[0] & near[1] & near[3])
                          | (near[0] & near[2] & near[3]) | (near[1] & near[2] & near[3]);
  assign near_at_least[4] = &near;

  // gaps of 0 to 4 decided by the late flags, the rest ahead
  logic high_early;
  logic low_early;
  logic [4:1] high_gap_is;
  logic [3:0] low_gap_is;

  assign high_early = high_gap[20] || high_gap[19:0] == '0;
  assign low_early = !low_gap[20] && low_gap[19:0] > 20'd3;

  for (genvar gap = 0; gap < 4; gap++) begin : g_low_gap
    assign low_gap_is[gap] = low_gap == 21'(gap);
  end

  for (genvar gap = 1; gap < 5; gap++) begin : g_high_gap
    assign high_gap_is[gap] = high_gap == 21'(gap);
  end

  assign window_high = high_early || |(high_gap_is & near_at_least);
  assign window_low = low_early || (low_gap_is[3] && !near_at_least[4]) || (low_gap_is[2] && !near_at_least[3])
                    || (low_gap_is[1] && !near_at_least[2]) || (low_gap_is[0] && !near_at_least[1]);

endmodule
