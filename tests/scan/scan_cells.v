// Scan flops for the shift simulation
//
// The kit's flop models switch QN in the same time step as their clock, so a
// flop that sits behind a clock gate or more clock buffers would take its
// neighbour's new value. QN is delayed by 0.1 ns here to keep the zero-delay
// netlist free of that race. The scan and reset_x runners rename every SDFH
// cell to these.
`timescale 1ns / 1ps

module scan_sim_SDFHx1 (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module scan_sim_SDFHx2 (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module scan_sim_SDFHx3 (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule

module scan_sim_SDFHx4 (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = cell_qn;
endmodule
