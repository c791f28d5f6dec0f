// Mode controller. The automatic target follows the margin count at the end
// of each window, with hysteresis between THRESH_LO and THRESH_HI as the
// monitor compares them, and
// CTRL.MODE can force either detector. When the wanted detector differs from
// sel_dfe we start a handover: its enable rises at edge T, sel_dfe changes at
// T+64 and the old detector's enable falls at T+65, when the handover ends.

module mlse_mode_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  mode,
  input  logic        window_done,
  input  logic        window_high,
  input  logic        window_low,
  output logic        sel_dfe,
  output logic        mlse_en,
  output logic        dfe_en,
  output logic        busy,
  output logic        auto_dfe,
  output logic [31:0] handovers
);

  // automatic target
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      auto_dfe <= 1'b0;
    end else if (window_done) begin
      if (window_high) begin
        auto_dfe <= 1'b0;
      end else if (window_low) begin
        auto_dfe <= 1'b1;
      end
    end
  end

  // wanted detector, MODE 1 trellis, 2 DFE, otherwise automatic
  logic wanted_dfe;

  always_comb begin
    case (mode)
      2'd1: wanted_dfe = 1'b0;
      2'd2: wanted_dfe = 1'b1;
      default: wanted_dfe = auto_dfe;
    endcase
  end

  // handover sequence
  logic [6:0]  edges;
  logic [15:0] to_mlse;
  logic [15:0] to_dfe;

  always_ff @(posedge clk) begin
    if (!busy) begin
      edges <= '0;
    end else begin
      edges <= edges + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sel_dfe <= 1'b0;
      mlse_en <= 1'b1;
      dfe_en <= 1'b0;
      to_mlse <= '0;
      to_dfe <= '0;
    end else if (!busy) begin
      if (wanted_dfe != sel_dfe) begin
        busy <= 1'b1;
        mlse_en <= mlse_en | ~wanted_dfe;
        dfe_en <= dfe_en | wanted_dfe;
      end
    end else if (edges == 7'd63) begin
      sel_dfe <= ~sel_dfe;
    end else if (edges == 7'd64) begin
      busy <= 1'b0;
      if (sel_dfe) begin
        mlse_en <= 1'b0;
        to_dfe <= to_dfe + 16'd1;
      end else begin
        dfe_en <= 1'b0;
        to_mlse <= to_mlse + 16'd1;
      end
    end
  end

  assign handovers = {to_dfe, to_mlse};

endmodule
