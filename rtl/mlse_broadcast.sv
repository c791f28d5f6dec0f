// Broadcast repeater stage for one half of the tile row

module mlse_broadcast (
  input  logic         clk,
  input  logic [127:0] ref_level_in,
  input  logic         ref_load_in,
  input  logic         mlse_en_in,
  input  logic         dfe_en_in,
  input  logic         sel_dfe_in,
  output logic [127:0] ref_level,
  output logic         ref_load,
  output logic         mlse_en,
  output logic         dfe_en,
  output logic         sel_dfe
);

  // Both halves hold the same values, so keep stops synthesis from merging
  // the west and east copies into one register that drives the whole row.
  (* keep *)
  always_ff @(posedge clk) begin
    ref_level <= ref_level_in;
    ref_load <= ref_load_in;
    mlse_en <= mlse_en_in;
    dfe_en <= dfe_en_in;
    sel_dfe <= sel_dfe_in;
  end

endmodule
