// ----------------------------------------------------------------------
// reset_check_tb.sv
// Four-state check of the top's outputs after each reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_check_tb;

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real SMP_PERIOD_NS  = 61.035;
  localparam real REG_PERIOD_NS  = 10.0;

  // Rising edges after a reset pin rises until the internal reset ends
  localparam int  RESET_EDGES    = 5;

  // reg_clk cycles in every phase, about 3,300 core_clk and 50 smp_clk
  // cycles
  localparam int  PHASE_CYCLES   = 300;

  logic core_clk = 1'b0;
  logic smp_clk  = 1'b0;
  logic reg_clk  = 1'b0;

  initial forever begin
    #(CORE_PERIOD_NS - 0.454) core_clk = 1'b1;
    #0.454 core_clk = 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b1;
      #(SMP_PERIOD_NS / 2.0) smp_clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Design, with every input idle
  // ----------------------------------------------------------------------

  // Every reset pin is low from time zero, so that no domain leaves reset
  // before it has been reset.
  logic        core_rst_n = 1'b0;
  logic        smp_rst_n  = 1'b0;
  logic        reg_rst_n  = 1'b0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         done_irq;
  wire  [21:0] scan_out;

  dunker_acq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_valid  (1'b0),
    .smp_i      (4'd0),
    .smp_q      (4'd0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .done_irq   (done_irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (22'd0),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------
  // Control signals
  // ----------------------------------------------------------------------

  // Besides the top's own outputs, the control pins of the lane ports are
  // checked, which the lanes and the search core act on as soon as the
  // core reset ends.
  wire [3:0] lane_cmd_valid  = {dut.u_lane3.cmd_valid, dut.u_lane2.cmd_valid,
                                dut.u_lane1.cmd_valid, dut.u_lane0.cmd_valid};
  wire [3:0] lane_blk_valid  = {dut.u_lane3.blk_valid, dut.u_lane2.blk_valid,
                                dut.u_lane1.blk_valid, dut.u_lane0.blk_valid};
  wire [3:0] lane_ref_valid  = {dut.u_lane3.ref_valid, dut.u_lane2.ref_valid,
                                dut.u_lane1.ref_valid, dut.u_lane0.ref_valid};
  wire [3:0] lane_cmd_done   = {dut.u_lane3.cmd_done, dut.u_lane2.cmd_done,
                                dut.u_lane1.cmd_done, dut.u_lane0.cmd_done};
  wire [3:0] lane_spec_valid = {dut.u_lane3.spec_valid, dut.u_lane2.spec_valid,
                                 dut.u_lane1.spec_valid, dut.u_lane0.spec_valid};
  wire [3:0] lane_mag_valid  = {dut.u_lane3.mag_valid, dut.u_lane2.mag_valid,
                                dut.u_lane1.mag_valid, dut.u_lane0.mag_valid};

  localparam int CONTROLS = 8;

  string control_name [CONTROLS] = '{"done_irq", "reg_ack",
                                     "lane cmd_valid", "lane blk_valid", "lane ref_valid",
                                     "lane cmd_done", "lane spec_valid", "lane mag_valid"};
  string control_clock [CONTROLS] = '{"core_clk", "reg_clk", "core_clk", "core_clk",
                                      "core_clk", "core_clk", "core_clk", "core_clk"};
  int    control_checks  [CONTROLS];
  int    control_unknown [CONTROLS];
  int    failures = 0;

  string phase = "power-up";

  task automatic check_control(input int index, input logic [3:0] value);
    control_checks[index]++;
    if ($isunknown(value)) begin
      control_unknown[index]++;
      failures++;
      if (control_unknown[index] <= 3)
        $display("FAIL reset_check: %s is %b at %0.3f ns (%s)",
                 control_name[index], value, $realtime, phase);
    end
  endtask

  // ----------------------------------------------------------------------
  // Domain reset ends
  // ----------------------------------------------------------------------

  // Each domain is checked from the edge that ends its first reset to the
  // end of the run, through the later resets of every domain.
  bit core_checking  = 1'b0;
  bit reg_checking   = 1'b0;
  bit smp_reset_over = 1'b0;

  always @(posedge core_rst_n) begin
    repeat (RESET_EDGES) @(posedge core_clk);
    if (!core_checking)
      $display("reset_check: core reset ends at %0d ps", longint'($realtime * 1000.0));
    core_checking = 1'b1;
  end

  always @(posedge smp_rst_n) begin
    repeat (RESET_EDGES) @(posedge smp_clk);
    smp_reset_over = 1'b1;
  end

  always @(posedge reg_rst_n) begin
    repeat (RESET_EDGES) @(posedge reg_clk);
    reg_checking = 1'b1;
  end

  // Samples at the falling edge, half a cycle after the outputs change
  always @(negedge core_clk)
    if (core_checking) begin
      check_control(0, {3'b000, done_irq});
      check_control(2, lane_cmd_valid);
      check_control(3, lane_blk_valid);
      check_control(4, lane_ref_valid);
      check_control(5, lane_cmd_done);
      check_control(6, lane_spec_valid);
      check_control(7, lane_mag_valid);
    end

  always @(negedge reg_clk)
    if (reg_checking)
      check_control(1, {3'b000, reg_ack});

  // Data outputs are only reported
  logic [31:0] rdata_ever_unknown = '0;
  logic [21:0] scan_ever_unknown  = '0;

  always @(negedge reg_clk)
    if (reg_checking)
      for (int bit_index = 0; bit_index < 32; bit_index++)
        if ($isunknown(reg_rdata[bit_index]))
          rdata_ever_unknown[bit_index] = 1'b1;

  always @(negedge core_clk)
    if (core_checking)
      for (int bit_index = 0; bit_index < 22; bit_index++)
        if ($isunknown(scan_out[bit_index]))
          scan_ever_unknown[bit_index] = 1'b1;

  function automatic string unknown_bits(input logic [63:0] ever, input logic [63:0] value,
                                         input int width);
    string text = "";
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (ever[bit_index]) begin
        text = {text, $sformatf(" %0d", bit_index)};
        if (!$isunknown(value[bit_index]))
          text = {text, "*"};
      end
    if (text == "")
      text = " none";
    return text;
  endfunction

  // ----------------------------------------------------------------------
  // Reset sequence
  // ----------------------------------------------------------------------

  // Pins change between clock edges, as a reset from a board would.
  task automatic run_reg_cycles(input int cycles);
    repeat (cycles) @(posedge reg_clk);
    #0.37;
  endtask

  initial begin
    // Power-up: the pins are released one at a time
    repeat (4) @(posedge smp_clk);
    #7.3 core_rst_n = 1'b1;
    #13.1 smp_rst_n = 1'b1;
    #4.9 reg_rst_n = 1'b1;
    repeat (RESET_EDGES + 1) @(posedge smp_clk);
    if (!core_checking || !reg_checking || !smp_reset_over)
      $fatal(1, "reset_check: a domain's reset did not end");
    run_reg_cycles(PHASE_CYCLES);

    phase = "core reset";
    core_rst_n = 1'b0;
    #(3.3 * CORE_PERIOD_NS) core_rst_n = 1'b1;
    run_reg_cycles(PHASE_CYCLES);

    phase = "sample reset";
    smp_rst_n = 1'b0;
    #(2.6 * SMP_PERIOD_NS) smp_rst_n = 1'b1;
    run_reg_cycles(PHASE_CYCLES);

    phase = "register-port reset";
    reg_rst_n = 1'b0;
    #(2.2 * REG_PERIOD_NS) reg_rst_n = 1'b1;
    run_reg_cycles(PHASE_CYCLES);

    // Summary
    $display("%-16s  %-8s  %7s  %7s", "Control", "Clock", "Checks", "Unknown");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%-16s  %-8s  %7d  %7d", control_name[index], control_clock[index],
               control_checks[index], control_unknown[index]);
      if (control_checks[index] < PHASE_CYCLES) begin
        $display("FAIL reset_check: %s was checked only %0d times",
                 control_name[index], control_checks[index]);
        failures++;
      end
    end
    $display("data reg_rdata bits unknown after reset:%s",
             unknown_bits({32'd0, rdata_ever_unknown}, {32'd0, reg_rdata}, 32));
    $display("data scan_out bits unknown after reset:%s",
             unknown_bits({42'd0, scan_ever_unknown}, {42'd0, scan_out}, 22));
    $display("(* marks a bit that was unknown for a time and is known at the end)");
    if (failures == 0)
      $display("PASS reset_check: no control signal unknown after reset");
    else
      $display("FAIL reset_check: %0d failed checks of control signals", failures);
    $finish;
  end

endmodule
