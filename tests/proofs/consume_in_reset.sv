// ----------------------------------------------------------------------
// consume_in_reset.sv
// Lane consume stays low after the first reset cycle
// ----------------------------------------------------------------------

module consume_in_reset #(
  parameter bit FIRST_CYCLE = 1'b0
) (
  input logic        core_clk,
  input logic        rst_n,
  input logic        cmd_valid,
  input logic [2:0]  cmd_op,
  input logic [40:0] cmd_arg,
  input logic        blk_valid,
  input logic [15:0] blk_data,
  input logic        ref_valid,
  input logic [63:0] ref_data,
  input logic        scan_en,
  input logic [3:0]  scan_in,
  input logic        test_mode
);

  acq_lane u_lane (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_arg    (cmd_arg),
    .cmd_done   (),
    .blk_valid  (blk_valid),
    .blk_data   (blk_data),
    .ref_valid  (ref_valid),
    .ref_data   (ref_data),
    .spec_valid (),
    .spec_data  (),
    .mag_valid  (),
    .mag_data   (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (),
    .test_mode  (test_mode)
  );

  // The first cycle of a lane reset may still accept a beat that the
  // port register took before the reset; FIRST_CYCLE claims that cycle
  // too, which must fail.
  logic reset_before = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_before <= !u_lane.lane_rst_n;
  end

  always_comb begin
    if (reset_before || (FIRST_CYCLE && !u_lane.lane_rst_n)) begin
      consume_low: assert (!u_lane.consume);
    end
  end

endmodule
