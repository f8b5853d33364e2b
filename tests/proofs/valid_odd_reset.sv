// ----------------------------------------------------------------------
// valid_odd_reset.sv
// LOAD pass against its copy without valid_odd reset
// ----------------------------------------------------------------------

`define SAME(name) (u_original.name == u_mutant.name)

module valid_odd_reset #(
  parameter int WINDOW = 3,
  parameter bit HOLD   = 1'b0,
  parameter bit EXACT  = 1'b0
) (
  input logic               clk,
  input logic               rst_n,
  input logic               start,
  input logic               start_code,
  input logic               blk_valid,
  input logic [15:0]        blk_data,
  input logic signed [15:0] first_re,
  input logic signed [15:0] first_im,
  input logic signed [15:0] second_re,
  input logic signed [15:0] second_im,
  input logic signed [37:0] odd_product_re,
  input logic signed [37:0] odd_product_im
);

  // ----------------------------------------------------------------------
  // Copies
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic               consume;
    logic               consume_last;
    logic               code;
    logic               ramp_consume;
    logic signed [20:0] difference_re;
    logic signed [20:0] difference_im;
    logic [3:0]         a_ce;
    logic [7:0]         a_row;
    logic [63:0]        a_wdata;
    logic [3:0]         b_ce;
    logic [7:0]         b_row;
    logic               done;
  } load_outputs_t;

  load_outputs_t original;
  load_outputs_t mutant;
  logic [63:0]   original_b_wdata;
  logic [63:0]   mutant_b_wdata;

  load_pass u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_code     (start_code),
    .blk_valid      (blk_valid),
    .blk_data       (blk_data),
    .consume        (original.consume),
    .consume_last   (original.consume_last),
    .code           (original.code),
    .first_re       (first_re),
    .first_im       (first_im),
    .second_re      (second_re),
    .second_im      (second_im),
    .ramp_consume   (original.ramp_consume),
    .difference_re  (original.difference_re),
    .difference_im  (original.difference_im),
    .odd_product_re (odd_product_re),
    .odd_product_im (odd_product_im),
    .a_ce           (original.a_ce),
    .a_row          (original.a_row),
    .a_wdata        (original.a_wdata),
    .b_ce           (original.b_ce),
    .b_row          (original.b_row),
    .b_wdata        (original_b_wdata),
    .done           (original.done)
  );

  load_pass_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_code     (start_code),
    .blk_valid      (blk_valid),
    .blk_data       (blk_data),
    .consume        (mutant.consume),
    .consume_last   (mutant.consume_last),
    .code           (mutant.code),
    .first_re       (first_re),
    .first_im       (first_im),
    .second_re      (second_re),
    .second_im      (second_im),
    .ramp_consume   (mutant.ramp_consume),
    .difference_re  (mutant.difference_re),
    .difference_im  (mutant.difference_im),
    .odd_product_re (odd_product_re),
    .odd_product_im (odd_product_im),
    .a_ce           (mutant.a_ce),
    .a_row          (mutant.a_row),
    .a_wdata        (mutant.a_wdata),
    .b_ce           (mutant.b_ce),
    .b_row          (mutant.b_row),
    .b_wdata        (mutant_b_wdata),
    .done           (mutant.done)
  );

  // ----------------------------------------------------------------------
  // State comparison
  // ----------------------------------------------------------------------

  logic others_same;

  assign others_same = `SAME(active) && `SAME(code_q) && `SAME(beat_count)
                    && `SAME(valid) && `SAME(upper) && `SAME(first_sample) && `SAME(second_sample)
                    && `SAME(first_digits) && `SAME(second_digits)
                    && `SAME(valid5) && `SAME(upper5)
                    && `SAME(p1_re) && `SAME(p1_im) && `SAME(p2_re) && `SAME(p2_im)
                    && `SAME(valid6) && `SAME(upper6) && `SAME(sum_re) && `SAME(sum_im)
                    && `SAME(even_low) && `SAME(a_word)
                    && `SAME(upper_odd) && `SAME(b_word) && `SAME(done);

  // odd_low has no reset and loads on valid_odd[8], so the mutant's
  // stray beats of the second and third reset cycles leave a different
  // word in it. It stays harmless while the beats in flight, oldest
  // first, alternate lower and upper from a lower one: the first lower
  // beat to reach stage 8 then loads the same word into both copies
  // before any upper beat writes buffer B.
  function automatic logic alternating(input logic [8:1] valid,
                                       input logic [8:1] upper,
                                       input logic       parity);
    logic older;
    logic in_order;
    older    = 1'b0;
    in_order = 1'b1;
    for (int s = 8; s >= 1; s--) begin
      if (valid[s] && upper[s] != older) begin
        in_order = 1'b0;
      end
      older ^= valid[s];
    end
    return in_order && older == parity;
  endfunction

  logic [8:1] stage_valid;
  logic [8:1] stage_upper;
  logic       odd_low_covered;

  assign stage_valid     = {u_original.valid_odd, u_original.valid6, u_original.valid5, u_original.valid};
  assign stage_upper     = {u_original.upper_odd, u_original.upper6, u_original.upper5, u_original.upper};
  assign odd_low_covered = `SAME(odd_low)
                        || (alternating(stage_valid, stage_upper, u_original.beat_count[0]) && !u_original.done);

  // Step count
  logic [3:0] step = 4'd0;

  always_ff @(posedge clk) begin
    if (step != 4'hF) begin
      step <= step + 4'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Reset window
  // ----------------------------------------------------------------------

  // Step 0 is the first reset cycle, from one arbitrary state in both
  // copies but for valid_odd. EXACT also claims odd_low, which must fail.
  if (!HOLD) begin : g_window
    always_comb begin
      if (step == 4'd0) begin
        assume (others_same && `SAME(odd_low));
      end
      if (step < WINDOW) begin
        assume (!rst_n);
      end
      if (step == WINDOW) begin
        valid_odd_equal: assert (`SAME(valid_odd));
        others_equal:    assert (others_same);
        odd_low_hidden:  assert (odd_low_covered);
        if (EXACT) begin
          odd_low_equal: assert (`SAME(odd_low));
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Out of reset
  // ----------------------------------------------------------------------

  // One step from equal states with rst_n high. A later reset is the
  // window's case again, from whatever state it meets.
  if (HOLD) begin : g_hold
    always_comb begin
      assume (rst_n);
      if (step == 4'd0) begin
        assume (others_same && `SAME(valid_odd) && odd_low_covered);
      end
      valid_odd_equal: assert (`SAME(valid_odd));
      others_equal:    assert (others_same);
      odd_low_hidden:  assert (odd_low_covered);
      outputs_equal:   assert (original == mutant);
      if (original.b_ce != 4'd0) begin
        b_wdata_equal: assert (original_b_wdata == mutant_b_wdata);
      end
    end
  end

endmodule
