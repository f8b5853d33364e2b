// ----------------------------------------------------------------------
// index_valid_reset.sv
// Chirp generator against its copy without index_valid reset
// ----------------------------------------------------------------------

`define SAME(name) (u_original.name == u_mutant.name)

module index_valid_reset #(
  parameter int WINDOW       = 3,
  parameter bit HOLD         = 1'b0,
  parameter bit LANE_CONSUME = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        carrier_write,
  input logic        rate_write,
  input logic [38:0] command_arg,
  input logic        consume,
  input logic        consume_last,
  input logic        code
);

  // ----------------------------------------------------------------------
  // Copies
  // ----------------------------------------------------------------------

  logic        original_arm_done;
  logic        original_index_valid;
  logic [10:0] original_index_first;
  logic [10:0] original_index_second;
  logic        mutant_arm_done;
  logic        mutant_index_valid;
  logic [10:0] mutant_index_first;
  logic [10:0] mutant_index_second;

  chirp_generator u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .carrier_write (carrier_write),
    .rate_write    (rate_write),
    .command_arg   (command_arg),
    .consume       (consume),
    .consume_last  (consume_last),
    .code          (code),
    .arm_done      (original_arm_done),
    .index_valid   (original_index_valid),
    .index_first   (original_index_first),
    .index_second  (original_index_second)
  );

  chirp_generator_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .carrier_write (carrier_write),
    .rate_write    (rate_write),
    .command_arg   (command_arg),
    .consume       (consume),
    .consume_last  (consume_last),
    .code          (code),
    .arm_done      (mutant_arm_done),
    .index_valid   (mutant_index_valid),
    .index_first   (mutant_index_first),
    .index_second  (mutant_index_second)
  );

  // ----------------------------------------------------------------------
  // State comparison
  // ----------------------------------------------------------------------

  logic others_same;

  assign others_same = `SAME(carrier) && `SAME(rate48) && `SAME(jump_rate)
                    && `SAME(multiplying) && `SAME(summing) && `SAME(multiply_step)
                    && `SAME(arming) && `SAME(arm_step) && `SAME(jump_first) && `SAME(jump_second)
                    && `SAME(start_block) && `SAME(addend) && `SAME(partial)
                    && `SAME(first_front_phase) && `SAME(first_front_frequency)
                    && `SAME(first_back_phase) && `SAME(first_back_frequency)
                    && `SAME(second_front_phase) && `SAME(second_front_frequency)
                    && `SAME(second_back_phase) && `SAME(second_back_frequency)
                    && `SAME(index_first) && `SAME(index_second);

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
  // copies but for index_valid. In the lane, consume comes from the
  // blk_valid port register, which is itself reset, so it is low from
  // the second reset cycle on (proved in consume_in_reset).
  if (!HOLD) begin : g_window
    always_comb begin
      if (step == 4'd0) begin
        assume (others_same);
      end
      if (step < WINDOW) begin
        assume (!rst_n);
      end
      if (LANE_CONSUME && step >= 4'd1 && step < WINDOW) begin
        assume (!consume);
      end
      if (step == WINDOW) begin
        index_valid_equal: assert (`SAME(index_valid));
        others_equal:      assert (others_same);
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
        assume (others_same && `SAME(index_valid));
      end
      index_valid_equal: assert (`SAME(index_valid));
      others_equal:      assert (others_same);
      outputs_equal:     assert (original_arm_done == mutant_arm_done
                              && original_index_valid == mutant_index_valid
                              && original_index_first == mutant_index_first
                              && original_index_second == mutant_index_second);
    end
  end

endmodule
