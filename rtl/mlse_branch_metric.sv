// Branch metric, min(|x - r|, 63)

module mlse_branch_metric (
  input  logic [6:0] symbol,
  input  logic [7:0] level,
  output logic [5:0] metric
);

  logic [8:0] difference;
  logic [7:0] magnitude;

  assign difference = {{2{symbol[6]}}, symbol} - {level[7], level};
  assign magnitude = difference[8] ? 8'(-difference) : difference[7:0];
  assign metric = (magnitude[7:6] != 2'b00) ? 6'd63 : magnitude[5:0];

endmodule
