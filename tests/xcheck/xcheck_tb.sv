// ============================================================================
// xcheck_tb.sv: control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS     = 1.25;
  localparam int  RESET_CYCLES  = 24;
  localparam int  CHECK_FROM    = 12;
  localparam int  IDLE_CYCLES   = 64;
  localparam int  TIMEOUT_CYCLES = 400;

  logic           clk = 1'b0;
  logic           rst_n;
  logic           lite_rst_n;
  logic           lite_phase;

  logic           dma_desc_valid;
  logic           dma_desc_ready;
  logic [127:0]   dma_desc_data;
  logic           dma_src_valid;
  logic           dma_src_ready;
  logic [255:0]   dma_src_data;
  logic           dma_credit_valid;
  logic [8:0]     dma_credit_chunks;

  logic           cpl_valid;
  logic           cpl_ready;
  logic [95:0]    cpl_data;

  logic [7:0]     feed_valid;
  logic [7:0]     feed_first;
  logic [7:0]     feed_last;
  logic [511:0]   feed_data;
  logic [7:0]     feed_credit;

  logic [7:0]     dig_valid;
  logic [7:0]     dig_ready;
  logic [511:0]   dig_data;
  logic [55:0]    dig_slot;

  logic           s_axil_awvalid;
  logic           s_axil_awready;
  logic [11:0]    s_axil_awaddr;
  logic           s_axil_wvalid;
  logic           s_axil_wready;
  logic [31:0]    s_axil_wdata;
  logic [3:0]     s_axil_wstrb;
  logic           s_axil_bvalid;
  logic           s_axil_bready;
  logic [1:0]     s_axil_bresp;
  logic           s_axil_arvalid;
  logic           s_axil_arready;
  logic [11:0]    s_axil_araddr;
  logic           s_axil_rvalid;
  logic           s_axil_rready;
  logic [31:0]    s_axil_rdata;
  logic [1:0]     s_axil_rresp;
  logic           irq;

  logic           scan_en;
  logic [9:0]     scan_in;
  logic [9:0]     scan_out;

  websterite_sch dut (.*);

  // ==========================================================================
  // Clock and phase
  // ==========================================================================

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The chip's clock controller raises lite_phase in every second cycle
  initial lite_phase = 1'b0;
  always @(posedge clk) lite_phase <= ~lite_phase;

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  int cycle = 0;
  int unknown_cycles = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic bit known(string name, logic [9:0] value);
    if ($isunknown(value)) begin
      $error("cycle %0d: %s is %b", cycle, name, value);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Sampled just before each rising edge, where a port's neighbour samples it
  always @(negedge clk) begin
    if (checking) begin
      bit clean;
      clean = known("dma_desc_ready", dma_desc_ready);
      clean &= known("dma_src_ready", dma_src_ready);
      clean &= known("dma_credit_valid", dma_credit_valid);
      clean &= known("cpl_valid", cpl_valid);
      clean &= known("feed_valid", feed_valid);
      clean &= known("feed_first", feed_first);
      clean &= known("feed_last", feed_last);
      clean &= known("dig_ready", dig_ready);
      clean &= known("s_axil_awready", s_axil_awready);
      clean &= known("s_axil_wready", s_axil_wready);
      clean &= known("s_axil_bvalid", s_axil_bvalid);
      clean &= known("s_axil_arready", s_axil_arready);
      clean &= known("s_axil_rvalid", s_axil_rvalid);
      clean &= known("irq", irq);
      clean &= known("scan_out", scan_out);
      if (!clean) begin
        unknown_cycles++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_inputs();
    dma_desc_valid = 1'b0;
    dma_desc_data  = '0;
    dma_src_valid  = 1'b0;
    dma_src_data   = '0;
    cpl_ready      = 1'b1;
    feed_credit    = '0;
    dig_valid      = '0;
    dig_data       = '0;
    dig_slot       = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b1;
    scan_en        = 1'b0;
    scan_in        = '0;
  endtask

  // One read of the ID register, so that the read response also leaves
  // from known flops
  // The ID of the revision under test, +block_id=HEX for an ECO's sources
  task automatic read_id();
    int waited = 0;
    logic [31:0] block_id = 32'h5753_0001;
    void'($value$plusargs("block_id=%h", block_id));
    @(posedge clk);
    while (!lite_phase) @(posedge clk);
    s_axil_araddr  <= 12'h000;
    s_axil_arvalid <= 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (!(s_axil_arvalid && s_axil_arready) && waited < 64);
    s_axil_arvalid <= 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < 64) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 64) begin
      $error("ID read got no response within 64 cycles");
      unknown_cycles++;
    end else if (s_axil_rdata !== block_id || s_axil_rresp !== 2'b00) begin
      $error("ID read returned %h with response %b", s_axil_rdata, s_axil_rresp);
      unknown_cycles++;
    end
  endtask

  initial begin
    idle_inputs();
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;

    // Both resets at least their minimum length: 8 clk and 8 lite_clk cycles
    repeat (CHECK_FROM) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge clk);
    rst_n      <= 1'b1;
    lite_rst_n <= 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    read_id();
    repeat (IDLE_CYCLES) @(posedge clk);

    if (unknown_cycles == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with unknown control outputs", unknown_cycles);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(TIMEOUT_CYCLES * PERIOD_NS);
    $error("watchdog: the check did not end");
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
