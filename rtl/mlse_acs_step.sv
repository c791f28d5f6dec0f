// One unrolled trellis step. Each state column adds the four path metrics to
// its branch metrics, compares all six pairs of candidates modulo 256 at once
// and takes the first candidate that no later one strictly precedes, which is
// the tournament's winner with ties to the lower index. The survivor of that
// predecessor moves across, and while the previous symbol is one of the six
// decided ones we append the predecessor's level. Beside the ACS we compute
// the next symbol's branch metrics for the following step.

module mlse_acs_step #(
  parameter int STEP = 0,
  parameter int WINDOW = 16
) (
  input  logic [3:0]   state_clk,
  input  logic [31:0]  pm_in,
  input  logic [95:0]  bm_in,
  input  logic [47:0]  survivor_in,
  input  logic [6:0]   next_symbol,
  input  logic [127:0] reference,
  output logic [31:0]  pm_out,
  output logic [95:0]  bm_out,
  output logic [47:0]  survivor_out
);

  // Survivors hold only the decisions of window symbols 4 to 9. The level of
  // symbol STEP is the state itself, so it is appended one step later.
  localparam int HELD_IN = (STEP <= 5) ? 0 : ((STEP >= 11) ? 6 : STEP - 5);
  localparam int HELD_OUT = (STEP <= 4) ? 0 : ((STEP >= 10) ? 6 : STEP - 4);

  for (genvar s = 0; s < 4; s++) begin : g_state
    logic [3:0][7:0] candidate;
    logic [7:0]      difference_01;
    logic [7:0]      difference_02;
    logic [7:0]      difference_03;
    logic [7:0]      difference_12;
    logic [7:0]      difference_13;
    logic [7:0]      difference_23;
    logic            later_01;
    logic            later_02;
    logic            later_03;
    logic            later_12;
    logic            later_13;
    logic            later_23;
    logic            beaten_0;
    logic            beaten_1;
    logic [3:0]      take;
    logic [7:0]      pm_next;
    logic [7:0]      pm_q;

    // add
    for (genvar b = 0; b < 4; b++) begin : g_candidate
      assign candidate[b] = pm_in[8*b +: 8] + {2'b00, bm_in[6*(4*s+b) +: 6]};
    end

    // compare
    assign difference_01 = candidate[1] - candidate[0];
    assign difference_02 = candidate[2] - candidate[0];
    assign difference_03 = candidate[3] - candidate[0];
    assign difference_12 = candidate[2] - candidate[1];
    assign difference_13 = candidate[3] - candidate[1];
    assign difference_23 = candidate[3] - candidate[2];

    assign later_01 = difference_01[7];
    assign later_02 = difference_02[7];
    assign later_03 = difference_03[7];
    assign later_12 = difference_12[7];
    assign later_13 = difference_13[7];
    assign later_23 = difference_23[7];

    assign beaten_0 = later_01 | later_02 | later_03;
    assign beaten_1 = later_12 | later_13;

    // select
    // The selects are one-hot AND-OR on purpose. Synthesis moves a mux of
    // adder outputs in front of a shared adder, which would put an addition
    // after the comparison.
    assign take[0] = ~beaten_0;
    assign take[1] = beaten_0 & ~beaten_1;
    assign take[2] = beaten_0 & beaten_1 & ~later_23;
    assign take[3] = beaten_0 & beaten_1 & later_23;

    assign pm_next = ({8{take[0]}} & candidate[0])
                   | ({8{take[1]}} & candidate[1])
                   | ({8{take[2]}} & candidate[2])
                   | ({8{take[3]}} & candidate[3]);

    always_ff @(posedge state_clk[s]) begin
      pm_q <= pm_next;
    end

    assign pm_out[8*s +: 8] = pm_q;

    // register exchange
    if (HELD_OUT > 0) begin : g_survivor
      logic [2*HELD_OUT-1:0] survivor_next;
      logic [2*HELD_OUT-1:0] surv_q;

      if (HELD_IN == 0) begin : g_start
        assign survivor_next = {take[2] | take[3], take[1] | take[3]};
      end else begin : g_exchange
        logic [2*HELD_IN-1:0] kept_survivor;

        assign kept_survivor = ({2*HELD_IN{take[0]}} & survivor_in[0 +: 2*HELD_IN])
                             | ({2*HELD_IN{take[1]}} & survivor_in[12 +: 2*HELD_IN])
                             | ({2*HELD_IN{take[2]}} & survivor_in[24 +: 2*HELD_IN])
                             | ({2*HELD_IN{take[3]}} & survivor_in[36 +: 2*HELD_IN]);

        if (HELD_OUT > HELD_IN) begin : g_append
          assign survivor_next = {take[2] | take[3], take[1] | take[3], kept_survivor};
        end else begin : g_keep
          assign survivor_next = kept_survivor;
        end
      end

      always_ff @(posedge state_clk[s]) begin
        surv_q <= survivor_next;
      end

      assign survivor_out[12*s +: 12] = 12'(surv_q);
    end else begin : g_survivor
      assign survivor_out[12*s +: 12] = 12'd0;
    end

    // branch metrics of the next symbol
    if (STEP < WINDOW - 1) begin : g_next
      logic [23:0] bm_next;
      logic [23:0] bm_q;

      for (genvar b = 0; b < 4; b++) begin : g_branch
        mlse_branch_metric u_bm (
          .symbol (next_symbol),
          .level  (reference[8*(4*s+b) +: 8]),
          .metric (bm_next[6*b +: 6])
        );
      end

      always_ff @(posedge state_clk[s]) begin
        bm_q <= bm_next;
      end

      assign bm_out[24*s +: 24] = bm_q;
    end else begin : g_next
      assign bm_out[24*s +: 24] = 24'd0;
    end
  end

endmodule
