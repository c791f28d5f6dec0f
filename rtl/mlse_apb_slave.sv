// APB3 slave on pclk. ID, errors and accesses that find the core in reset are
// answered here without a wait state, and every other access goes to the core
// domain by a toggle handshake. Our half of the handshake is held clear while
// either domain is in reset. A write that was launched before a pclk reset is
// not launched again when its transfer resumes after the reset, so no write
// is ever performed twice.

module mlse_apb_slave #(
  parameter int LOOKAHEAD = mlse_pkg::LOOKAHEAD
) (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [19:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        hold,
  output logic        req_toggle,
  output logic [3:0]  req_word,
  output logic        req_write,
  output logic [19:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rsp_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h4D4C, 8'(LOOKAHEAD), 8'h01};

  // crossings from the core domain
  logic core_rst_synced_n;
  logic ack_synced;
  logic core_in_reset;

  mlse_sync2 u_sync_core_reset (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_rst_synced_n)
  );

  mlse_sync2 u_sync_ack (
    .clk (pclk),
    .d   (ack_toggle),
    .q   (ack_synced)
  );

  assign core_in_reset = !core_rst_synced_n;

  always_ff @(posedge pclk) begin
    hold <= !rst_n || core_in_reset;
  end

  // address decode
  logic [9:0] word;
  logic       id_access;
  logic       core_access;

  assign word = paddr[11:2];
  assign id_access = word == 10'd0;
  assign core_access = pwrite ? word >= 10'd1 && word <= 10'd7 : word >= 10'd1 && word <= 10'd10;

  // transfer control
  logic ready;
  logic error;
  logic busy;
  logic sent;
  logic start;
  logic local_reply;
  logic resumed_write;
  logic launch;
  logic acknowledged;

  assign start = rst_n && !ready && !busy && psel;
  assign local_reply = id_access || !core_access || core_in_reset;
  assign resumed_write = penable && pwrite && sent;
  assign launch = start && !local_reply && !resumed_write && !hold;
  assign acknowledged = ack_synced == req_toggle;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      error <= 1'b0;
      busy <= 1'b0;
    end else if (ready) begin
      ready <= 1'b0;
      error <= 1'b0;
    end else if (busy) begin
      if (core_in_reset) begin
        busy <= 1'b0;
        ready <= 1'b1;
        error <= 1'b1;
      end else if (acknowledged) begin
        busy <= 1'b0;
        ready <= 1'b1;
      end
    end else if (start) begin
      if (local_reply) begin
        ready <= 1'b1;
        error <= !id_access || pwrite;
      end else if (resumed_write) begin
        ready <= 1'b1;
      end else if (launch) begin
        busy <= 1'b1;
      end
    end
  end

  // This flag must outlive a pclk reset, so it has none. It clears whenever
  // the bus is idle or in a setup phase.
  always_ff @(posedge pclk) begin
    if (launch) begin
      sent <= pwrite;
    end else if (!psel || !penable) begin
      sent <= 1'b0;
    end
  end

  // handshake request
  always_ff @(posedge pclk) begin
    if (hold) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      req_word <= word[3:0];
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // read data
  always_ff @(posedge pclk) begin
    if (start && local_reply) begin
      prdata <= id_access ? ID_VALUE : 32'd0;
    end else if (busy && core_in_reset) begin
      prdata <= 32'd0;
    end else if (busy && acknowledged && !req_write) begin
      prdata <= rsp_rdata;
    end
  end

  assign pready = ready && rst_n;
  assign pslverr = error && rst_n;

endmodule
