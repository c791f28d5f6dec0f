// Core-domain registers. A request from the APB slave is seen in the cycle in
// which its synchronized toggle differs from our acknowledge, and in that
// cycle we perform the write or take the read snapshot while the acknowledge
// follows the toggle. The acknowledge is held clear while either domain is in
// reset, and no request is seen then.

module mlse_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_hold,
  input  logic        req_toggle,
  input  logic [3:0]  req_word,
  input  logic        req_write,
  input  logic [19:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] rsp_rdata,
  output logic [1:0]  mode,
  output logic        lms_en,
  output logic [5:0]  c0,
  output logic        c1_write,
  output logic [13:0] c1_wdata,
  output logic [3:0]  margin_next,
  output logic [15:0] window,
  output logic [19:0] thresh_lo,
  output logic [19:0] thresh_hi,
  input  logic [13:0] c1_acc,
  input  logic [4:0]  status,
  input  logic [19:0] count,
  input  logic [31:0] handovers
);

  localparam logic [3:0] CTRL = 4'd1;
  localparam logic [3:0] C0 = 4'd2;
  localparam logic [3:0] C1 = 4'd3;
  localparam logic [3:0] MARGIN = 4'd4;
  localparam logic [3:0] WINDOW = 4'd5;
  localparam logic [3:0] THRESH_LO = 4'd6;
  localparam logic [3:0] THRESH_HI = 4'd7;
  localparam logic [3:0] STATUS = 4'd8;
  localparam logic [3:0] COUNT = 4'd9;
  localparam logic [3:0] HANDOVERS = 4'd10;

  // handshake
  logic req_synced;
  logic apb_hold_synced;
  logic hold;
  logic request;

  mlse_sync2 u_sync_req (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_synced)
  );

  mlse_sync2 u_sync_hold (
    .clk (clk),
    .d   (apb_hold),
    .q   (apb_hold_synced)
  );

  assign hold = !rst_n || apb_hold_synced;
  assign request = !hold && req_synced != ack_toggle;

  always_ff @(posedge clk) begin
    if (hold) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= req_synced;
    end
  end

  // writes
  logic       write_strobe;
  logic [3:0] margin;

  assign write_strobe = request && req_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 2'd0;
      lms_en <= 1'b1;
      c0 <= 6'd16;
      margin <= 4'd2;
      window <= 16'h03FF;
      thresh_lo <= 20'h00040;
      thresh_hi <= 20'h00100;
    end else if (write_strobe) begin
      case (req_word)
        CTRL: begin
          mode <= req_wdata[1:0];
          lms_en <= req_wdata[2];
        end
        C0: c0 <= req_wdata[5:0];
        MARGIN: margin <= req_wdata[3:0];
        WINDOW: window <= req_wdata[15:0];
        THRESH_LO: thresh_lo <= req_wdata;
        THRESH_HI: thresh_hi <= req_wdata;
        default: ;
      endcase
    end
  end

  // The monitor prepares its margin test a cycle ahead.
  assign margin_next = write_strobe && req_word == MARGIN ? req_wdata[3:0] : margin;

  // The accumulator lives in the monitor, which gives this write priority
  // over its own update.
  assign c1_write = write_strobe && req_word == C1;
  assign c1_wdata = req_wdata[13:0];

  // read snapshot
  always_ff @(posedge clk) begin
    if (request && !req_write) begin
      case (req_word)
        CTRL: rsp_rdata <= {29'd0, lms_en, mode};
        C0: rsp_rdata <= {26'd0, c0};
        C1: rsp_rdata <= {{18{c1_acc[13]}}, c1_acc};
        MARGIN: rsp_rdata <= {28'd0, margin};
        WINDOW: rsp_rdata <= {16'd0, window};
        THRESH_LO: rsp_rdata <= {12'd0, thresh_lo};
        THRESH_HI: rsp_rdata <= {12'd0, thresh_hi};
        STATUS: rsp_rdata <= {27'd0, status};
        COUNT: rsp_rdata <= {12'd0, count};
        HANDOVERS: rsp_rdata <= handovers;
        default: rsp_rdata <= '0;
      endcase
    end
  end

endmodule
