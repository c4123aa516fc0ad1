# ============================================================================
# scan_flush.tcl: writes the scan shift testbench from a chain file
# ============================================================================
# tclsh scripts/scan_flush.tcl CHAIN_FILE NETLIST OUT_DIR
# Writes OUT_DIR/flush_tb.sv and OUT_DIR/files.f (top flush_tb).

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/scan_flush.tcl CHAIN_FILE NETLIST OUT_DIR"
    exit 2
}
lassign $argv chain_file netlist out_dir
foreach path [list $chain_file $netlist] {
    if {![file readable $path]} {
        puts stderr "scan_flush: cannot read $path"
        exit 1
    }
}

# ============================================================================
# Chain lengths
# ============================================================================

set lengths [dict create]
set current ""
set handle [open $chain_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)$} $line -> index scan_in scan_out count]} {
        if {$scan_in != $index || $scan_out != $index} {
            puts stderr "scan_flush: chain $index runs from scan_in\[$scan_in\] to scan_out\[$scan_out\]"
            exit 1
        }
        dict set lengths $index $count
        set current $index
    } elseif {$current ne "" && [llength $line] == 1} {
        continue
    } else {
        puts stderr "scan_flush: $chain_file line $number cannot be read: $line"
        exit 1
    }
}
close $handle

if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3 4 5 6 7 8 9}} {
    puts stderr "scan_flush: $chain_file holds chains [lsort -integer [dict keys $lengths]], not 0 to 9"
    exit 1
}
set length_list [lmap index {0 1 2 3 4 5 6 7 8 9} { dict get $lengths $index }]
set longest [tcl::mathfunc::max {*}$length_list]

# ============================================================================
# Testbench
# ============================================================================

file mkdir $out_dir
set tb_file [file join $out_dir flush_tb.sv]
set handle [open $tb_file w]
puts $handle [string map [list @LENGTHS@ [join $length_list ", "] @CYCLES@ [expr {$longest + 256}] @CHAINS@ [file tail $chain_file]] {// ============================================================================
// flush_tb.sv: scan shift through every chain, generated
// ============================================================================
// Written by scripts/scan_flush.tcl from @CHAINS@; not edited by hand.

`timescale 1ns/1ps

// Macro clocks in shift
// Every macro clock pin must follow clk while scan_en is high, through any
// clock gate in front of it, so each macro model gets a monitor that counts
// its rising edges and answers when the testbench asks.
package flush_monitor_pkg;
  int   macro_clocks = 0;
  int   stopped      = 0;
  int   shift_edges  = 0;
  event judge;
endpackage

module macro_clock_monitor (
  input wire clock
);

  int rises = 0;

  initial flush_monitor_pkg::macro_clocks++;

  always @(posedge clock) rises++;

  always @(flush_monitor_pkg::judge) begin
    if (rises < flush_monitor_pkg::shift_edges) begin
      flush_monitor_pkg::stopped++;
      $error("%m: %0d rising edges in %0d shift cycles", rises, flush_monitor_pkg::shift_edges);
    end
  end

endmodule

bind fakeram_256x64 macro_clock_monitor u_clock_monitor (.clock(clk));
bind fakeregfile_64x64 macro_clock_monitor u_write_clock_monitor (.clock(wclk));
bind fakeregfile_64x64 macro_clock_monitor u_read_clock_monitor (.clock(rclk));

module flush_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int  CYCLES    = @CYCLES@;
  localparam int  LENGTH [10] = '{@LENGTHS@};

  logic       clk = 1'b0;
  logic       scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  websterite_sch dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .lite_rst_n (1'b1),
    .lite_phase (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Pattern: one 16-bit LFSR per chain, seeded apart
  logic [15:0] lfsr [10];
  bit          sent [10][$];
  int          inverted [10];
  int          errors = 0;

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < 10; chain++) begin
      lfsr[chain] = 16'hACE1 + 16'd977 * chain;
      inverted[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // The bit out now entered LENGTH cycles ago, inverted or not as the
      // cells of the chain have it; every later bit must agree
      for (int chain = 0; chain < 10; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          bit expected;
          expected = sent[chain][cycle - LENGTH[chain]];
          if ($isunknown(scan_out[chain])) begin
            errors++;
            $error("chain %0d cycle %0d: scan_out unknown", chain, cycle);
          end else if (inverted[chain] < 0) begin
            inverted[chain] = scan_out[chain] ^ expected;
          end else if ((scan_out[chain] ^ expected) != inverted[chain]) begin
            errors++;
            $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected ^ inverted[chain]);
          end
        end
      end

      for (int chain = 0; chain < 10; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    for (int chain = 0; chain < 10; chain++) begin
      $display("chain %0d: %0d flops, %s", chain, LENGTH[chain], inverted[chain] == 1 ? "inverting" : "true");
    end
    // macro clocks, counted from the second shift cycle on
    flush_monitor_pkg::shift_edges = CYCLES - 1;
    -> flush_monitor_pkg::judge;
    #1;
    $display("macro clocks: %0d pins, %0d stopped in shift", flush_monitor_pkg::macro_clocks, flush_monitor_pkg::stopped);

    if (errors == 0 && flush_monitor_pkg::macro_clocks > 0 && flush_monitor_pkg::stopped == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d mismatches, %0d of %0d macro clocks stopped", errors,
               flush_monitor_pkg::stopped, flush_monitor_pkg::macro_clocks);
    end
    $finish;
  end

endmodule}]
close $handle

# ============================================================================
# File list
# ============================================================================

set handle [open [file join $out_dir files.f] w]
puts $handle $netlist
puts $handle models/fakeram_256x64.v
puts $handle models/fakeregfile_64x64.v
puts $handle $tb_file
close $handle
puts "scan_flush: [llength $length_list] chains of [tcl::mathfunc::min {*}$length_list] to $longest flops, testbench in $tb_file"
