// The 4-state trellis unrolled over one window of 10 + LOOKAHEAD symbols. The
// first symbol's branch metrics are registered ahead of step 0, and each later
// step holds one symbol's path metrics and survivors while the symbols still
// to come ride down a delay line beside it. After the last step we read out
// the survivor of the best state as the six decisions.

module mlse_trellis #(
  parameter int LOOKAHEAD = mlse_pkg::LOOKAHEAD
) (
  input  logic [3:0]                  north_clk,
  input  logic [3:0]                  south_clk,
  input  logic [1:0]                  delay_clk,
  input  logic [7*(10+LOOKAHEAD)-1:0] window,
  input  logic [127:0]                reference,
  output logic [11:0]                 decisions
);

  localparam int N = 10 + LOOKAHEAD;
  localparam int SOUTH_STEP = N / 2;

  // The delay line loses one symbol per stage, so splitting it a third of the
  // way down gives its two clock gates about the same number of flops.
  localparam int DELAY_SPLIT = (N - 1) / 3;

  wire [N:0][31:0]  pm;
  wire [N:0][95:0]  bm;
  wire [N:0][47:0]  survivor;
  wire [N-1:0][6:0] next_symbol;

  // branch metrics of the first symbol
  for (genvar s = 0; s < 4; s++) begin : g_state
    logic [23:0] bm_next;
    logic [23:0] bm_q;

    for (genvar b = 0; b < 4; b++) begin : g_branch
      mlse_branch_metric u_bm (
        .symbol (window[6:0]),
        .level  (reference[8*(4*s+b) +: 8]),
        .metric (bm_next[6*b +: 6])
      );
    end

    always_ff @(posedge north_clk[s]) begin
      bm_q <= bm_next;
    end

    assign bm[0][24*s +: 24] = bm_q;
  end

  // symbol delay line, stage k holds symbols k+1 to N-1
  for (genvar k = 0; k < N - 1; k++) begin : g_delay
    localparam int GATE = (k < DELAY_SPLIT) ? 0 : 1;

    logic [7*(N-1-k)-1:0] sym_q;

    if (k == 0) begin : g_load
      always_ff @(posedge delay_clk[GATE]) begin
        sym_q <= window[7*N-1:7];
      end
    end else begin : g_shift
      always_ff @(posedge delay_clk[GATE]) begin
        sym_q <= g_delay[k-1].sym_q[7*(N-k)-1:7];
      end
    end

    assign next_symbol[k] = sym_q[6:0];
  end

  assign next_symbol[N-1] = 7'd0;

  // add-compare-select steps
  assign pm[0] = 32'd0;
  assign survivor[0] = 48'd0;

  for (genvar j = 0; j < N; j++) begin : g_step
    // Icarus misreads a genvar in the index of a port connection, so the
    // step's neighbours are indexed through parameters.
    localparam int FROM = j;
    localparam int TO = j + 1;
    localparam bit SOUTH = (j >= SOUTH_STEP);

    mlse_acs_step #(
      .STEP   (j),
      .WINDOW (N)
    ) u_acs (
      .state_clk    (SOUTH ? south_clk : north_clk),
      .pm_in        (pm[FROM]),
      .bm_in        (bm[FROM]),
      .survivor_in  (survivor[FROM]),
      .next_symbol  (next_symbol[FROM]),
      .reference    (reference),
      .pm_out       (pm[TO]),
      .bm_out       (bm[TO]),
      .survivor_out (survivor[TO])
    );
  end

  // best final state, lower state on a tie
  logic [3:0][7:0]  final_pm;
  logic [3:0][11:0] final_survivor;
  logic [7:0]       difference_01;
  logic [7:0]       difference_02;
  logic [7:0]       difference_03;
  logic [7:0]       difference_12;
  logic [7:0]       difference_13;
  logic [7:0]       difference_23;
  logic             beaten_0;
  logic             beaten_1;
  logic [3:0]       take;
  logic [11:0]      decision_q;

  assign final_pm = pm[N];
  assign final_survivor = survivor[N];

  assign difference_01 = final_pm[1] - final_pm[0];
  assign difference_02 = final_pm[2] - final_pm[0];
  assign difference_03 = final_pm[3] - final_pm[0];
  assign difference_12 = final_pm[2] - final_pm[1];
  assign difference_13 = final_pm[3] - final_pm[1];
  assign difference_23 = final_pm[3] - final_pm[2];

  assign beaten_0 = difference_01[7] | difference_02[7] | difference_03[7];
  assign beaten_1 = difference_12[7] | difference_13[7];

  assign take[0] = ~beaten_0;
  assign take[1] = beaten_0 & ~beaten_1;
  assign take[2] = beaten_0 & beaten_1 & ~difference_23[7];
  assign take[3] = beaten_0 & beaten_1 & difference_23[7];

  always_ff @(posedge delay_clk[1]) begin
    decision_q <= ({12{take[0]}} & final_survivor[0])
                | ({12{take[1]}} & final_survivor[1])
                | ({12{take[2]}} & final_survivor[2])
                | ({12{take[3]}} & final_survivor[3]);
  end

  assign decisions = decision_q;

endmodule
