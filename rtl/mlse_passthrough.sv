// Transmit pass-through, two register stages without reset

module mlse_passthrough #(
  parameter int WIDTH = mlse_pkg::TXB_BITS
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] west_stage;

  always_ff @(posedge clk) begin
    west_stage <= data_in;
    data_out <= west_stage;
  end

endmodule
