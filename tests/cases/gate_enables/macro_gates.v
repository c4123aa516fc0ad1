// ============================================================================
// macro_gates.v: one bank and one table behind their clock gates
// ============================================================================

module websterite_sch (clk, scan_en, bank_request, bank_write, table_write, table_read, read_data);
  input clk;
  input scan_en;
  input [1:0] bank_request;
  input bank_write;
  input table_write;
  input table_read;
  output [63:0] read_data;
  wire bank_enable;
  wire bank_enable_near;
  wire bank_clk;
  wire bank_clk_leaf;
  wire table_read_low;
  wire table_read_high;
  wire write_clk;
  wire read_clk;
  wire read_clk_low;
  wire read_clk_leaf;
  wire scan_en_near;
  wire [63:0] table_data;

  // Bank with buffered enable and clock
  OR2x2_ASAP7_75t_R bank_select (.Y(bank_enable), .A(bank_request[0]), .B(bank_request[1]));
  BUFx2_ASAP7_75t_R bank_enable_buffer (.Y(bank_enable_near), .A(bank_enable));
  BUFx2_ASAP7_75t_R scan_en_buffer (.Y(scan_en_near), .A(scan_en));
  ICGx2_ASAP7_75t_L bank_gate (.GCLK(bank_clk), .CLK(clk), .ENA(bank_enable), .SE(scan_en_near));
  BUFx4_ASAP7_75t_R bank_clock_buffer (.Y(bank_clk_leaf), .A(bank_clk));
  fakeram_256x64 bank_ram (.clk(bank_clk_leaf), .ce_in(bank_enable_near), .we_in(bank_write), .addr_in(8'd0),
    .wd_in(64'd0), .rd_out(read_data));

  // Table with inverter pairs on its read enable and clock
  INVx1_ASAP7_75t_R read_invert_low (.Y(table_read_low), .A(table_read));
  INVx1_ASAP7_75t_R read_invert_high (.Y(table_read_high), .A(table_read_low));
  ICGx2_ASAP7_75t_L write_gate (.GCLK(write_clk), .CLK(clk), .ENA(table_write), .SE(scan_en));
  ICGx2_ASAP7_75t_L read_gate (.GCLK(read_clk), .CLK(clk), .ENA(table_read), .SE(scan_en_near));
  CKINVDCx5p33_ASAP7_75t_R read_clock_low (.Y(read_clk_low), .A(read_clk));
  CKINVDCx5p33_ASAP7_75t_R read_clock_high (.Y(read_clk_leaf), .A(read_clk_low));
  fakeregfile_64x64 table_ram (.wclk(write_clk), .wen_in(table_write), .waddr_in(6'd0), .wdata_in(64'd0),
    .wmask_in({64{1'b1}}), .rclk(read_clk_leaf), .ren_in(table_read_high), .raddr_in(6'd0), .rdata_out(table_data));

endmodule
