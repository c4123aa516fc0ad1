// ============================================================================
// stopped_macro_clock.v: two-flop chains, bank clock stopped in shift
// ============================================================================

module websterite_sch (clk, rst_n, lite_rst_n, lite_phase, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input lite_rst_n;
  input lite_phase;
  input scan_en;
  input [9:0] scan_in;
  output [9:0] scan_out;
  wire [9:0] middle;
  wire bank_clk;
  wire [63:0] read_data;

  SDFHx1_ASAP7_75t_R first_0 (.QN(middle[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_0 (.QN(scan_out[0]), .D(1'b0), .SE(scan_en), .SI(middle[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_1 (.QN(middle[1]), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_1 (.QN(scan_out[1]), .D(1'b0), .SE(scan_en), .SI(middle[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_2 (.QN(middle[2]), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_2 (.QN(scan_out[2]), .D(1'b0), .SE(scan_en), .SI(middle[2]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_3 (.QN(middle[3]), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_3 (.QN(scan_out[3]), .D(1'b0), .SE(scan_en), .SI(middle[3]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_4 (.QN(middle[4]), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_4 (.QN(scan_out[4]), .D(1'b0), .SE(scan_en), .SI(middle[4]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_5 (.QN(middle[5]), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_5 (.QN(scan_out[5]), .D(1'b0), .SE(scan_en), .SI(middle[5]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_6 (.QN(middle[6]), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_6 (.QN(scan_out[6]), .D(1'b0), .SE(scan_en), .SI(middle[6]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_7 (.QN(middle[7]), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_7 (.QN(scan_out[7]), .D(1'b0), .SE(scan_en), .SI(middle[7]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_8 (.QN(middle[8]), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_8 (.QN(scan_out[8]), .D(1'b0), .SE(scan_en), .SI(middle[8]), .CLK(clk));
  SDFHx1_ASAP7_75t_R first_9 (.QN(middle[9]), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .CLK(clk));
  SDFHx1_ASAP7_75t_R second_9 (.QN(scan_out[9]), .D(1'b0), .SE(scan_en), .SI(middle[9]), .CLK(clk));

  // The gate's test enable is tied low, so scan_en cannot open it
  ICGx2_ASAP7_75t_L bank_gate (.GCLK(bank_clk), .CLK(clk), .ENA(1'b0), .SE(1'b0));
  fakeram_256x64 bank (.clk(bank_clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0), .wd_in(64'd0), .rd_out(read_data));

endmodule
