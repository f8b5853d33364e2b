// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Pseudo-random shift through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 22;
`else
  localparam int Chains = 4;
`endif

  // Clocks
  // Every domain shifts on one 10 ns clock. No chain crosses a domain, so
  // the phases need not differ. The clock starts high, so that the first
  // rising edge comes after the first bit is driven.
  logic clock = 1'b1;
  always #5 clock = ~clock;

  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Design
`ifdef SCAN_TOP
  dunker_acq dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .smp_clk    (clock),
    .smp_rst_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_i      (4'd0),
    .smp_q      (4'd0),
    .reg_clk    (clock),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .done_irq   (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  acq_lane dut (
    .core_clk   (clock),
    .rst_n      (1'b1),
    .cmd_valid  (1'b0),
    .cmd_op     (3'd0),
    .cmd_arg    (41'd0),
    .cmd_done   (),
    .blk_valid  (1'b0),
    .blk_data   (16'd0),
    .ref_valid  (1'b0),
    .ref_data   (64'd0),
    .spec_valid (),
    .spec_data  (),
    .mag_valid  (),
    .mag_data   (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .test_mode  (1'b1)
  );
`endif

  // Shift and trace
  // Each line holds the bits driven for the next rising edge and the
  // outputs seen just before they were driven. An input bit toggles with a
  // probability of 1/32. The logic behind the flops then stays quiet, which
  // halves the run against 1/8, and a window of 256 bits still holds about
  // eight toggles to tell one length from another.
  int cycles;
  int seed;
  int trace;
  string trace_name;
  logic [Chains-1:0] observed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0)
      $fatal(1, "scan_shift_tb: +cycles=N is required");
    if (!$value$plusargs("trace=%s", trace_name))
      $fatal(1, "scan_shift_tb: +trace=FILE is required");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", trace_name);

    $fdisplay(trace, "chains %0d cycles %0d seed %0d", Chains, cycles, seed);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      observed = scan_out;
      scan_in ^= $random(seed) & $random(seed) & $random(seed) & $random(seed) & $random(seed);
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, observed);
    end
    $fdisplay(trace, "end");
    $fclose(trace);
    $finish;
  end

endmodule
