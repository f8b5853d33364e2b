// ----------------------------------------------------------------------
// high_hold_enable.sv
// PRODUCT unit against its copy with a_high loaded always
// ----------------------------------------------------------------------

`define ORIGINAL(path) u_original.path
`define SAME(path)     (u_original.path == u_mutant.path)

module high_hold_enable #(
  parameter bit LEMMAS = 1'b1
) (
  input logic               rst_n,
  input logic               test_mode,
  input logic               cmd_valid,
  input logic [2:0]         cmd_op,
  input logic [1:0]         cmd_arg,
  input logic               rate_done,
  input logic               load_done,
  input logic               fft_done,
  input logic               post_done,
  input logic               spec_done,
  input logic               ref_valid,
  input logic [63:0]        ref_data,
  input logic [63:0]        a_rdata,
  input logic [63:0]        b_rdata,
  input logic signed [20:0] load_re,
  input logic signed [20:0] load_im,
  input logic signed [15:0] post_odd_re,
  input logic signed [15:0] post_odd_im,
  input logic signed [15:0] post_even_re,
  input logic signed [15:0] post_even_im,
  input logic signed [17:0] post_combined_re,
  input logic signed [17:0] post_combined_im,
  input logic signed [15:0] ramp_re,
  input logic signed [15:0] ramp_im,
  input logic signed [37:0] first_re,
  input logic signed [37:0] first_im,
  input logic signed [35:0] second_re,
  input logic signed [35:0] second_im,
  input logic signed [37:0] any_first_re,
  input logic signed [37:0] any_first_im,
  input logic signed [35:0] any_second_re,
  input logic signed [35:0] any_second_im
);

  import lane_pkg::*;

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // ----------------------------------------------------------------------
  // Shared inputs
  // ----------------------------------------------------------------------

  // Every input of the unit comes from a register of the lane or from
  // logic behind one, so it changes only on a core clock edge. The
  // buffers' read data is shared, since both copies write the same words
  // (written_equal below) and LOAD and the FFT write the same to both.
  typedef struct packed {
    logic               rst_n;
    logic               test_mode;
    logic               cmd_valid;
    logic [2:0]         cmd_op;
    logic [1:0]         cmd_arg;
    logic               rate_done;
    logic               load_done;
    logic               fft_done;
    logic               post_done;
    logic               spec_done;
    logic               ref_valid;
    logic [63:0]        ref_data;
    logic [63:0]        a_rdata;
    logic [63:0]        b_rdata;
    logic signed [20:0] load_re;
    logic signed [20:0] load_im;
    logic signed [15:0] post_odd_re;
    logic signed [15:0] post_odd_im;
    logic signed [15:0] post_even_re;
    logic signed [15:0] post_even_im;
    logic signed [17:0] post_combined_re;
    logic signed [17:0] post_combined_im;
    logic signed [15:0] ramp_re;
    logic signed [15:0] ramp_im;
  } unit_inputs_t;

  unit_inputs_t in;

  always_ff @(posedge clk) begin
    in <= {rst_n, test_mode, cmd_valid, cmd_op, cmd_arg, rate_done, load_done, fft_done,
           post_done, spec_done, ref_valid, ref_data, a_rdata, b_rdata, load_re, load_im,
           post_odd_re, post_odd_im, post_even_re, post_even_im, post_combined_re,
           post_combined_im, ramp_re, ramp_im};
  end

  // ----------------------------------------------------------------------
  // Copies
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic               command_done;
    logic               load_select;
    logic               post_select;
    logic               clk_multiply;
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] b_re;
    logic signed [15:0] b_im;
    logic signed [15:0] ref_a_re;
    logic signed [15:0] ref_a_im;
    logic signed [15:0] ref_b_re;
    logic signed [15:0] ref_b_im;
    logic [3:0]         ce;
    logic               we;
    logic [7:0]         row;
    logic [63:0]        a_wdata;
    logic [63:0]        b_wdata;
    logic               done;
    logic signed [37:0] first_re;
    logic signed [37:0] first_im;
    logic signed [35:0] second_re;
    logic signed [35:0] second_im;
  } copy_t;

  copy_t original;
  copy_t mutant;

  product_control #(
    .MUTANT (1'b0)
  ) u_original (
    .clk          (clk),
    .rst_n        (in.rst_n),
    .test_mode    (in.test_mode),
    .cmd_valid    (in.cmd_valid),
    .cmd_op       (in.cmd_op),
    .cmd_arg      (in.cmd_arg),
    .rate_done    (in.rate_done),
    .load_done    (in.load_done),
    .fft_done     (in.fft_done),
    .post_done    (in.post_done),
    .spec_done    (in.spec_done),
    .ref_valid    (in.ref_valid),
    .ref_data     (in.ref_data),
    .a_rdata      (in.a_rdata),
    .b_rdata      (in.b_rdata),
    .first_re     (original.first_re),
    .first_im     (original.first_im),
    .second_re    (original.second_re),
    .second_im    (original.second_im),
    .command_done (original.command_done),
    .load_select  (original.load_select),
    .post_select  (original.post_select),
    .clk_multiply (original.clk_multiply),
    .a_re         (original.a_re),
    .a_im         (original.a_im),
    .b_re         (original.b_re),
    .b_im         (original.b_im),
    .ref_a_re     (original.ref_a_re),
    .ref_a_im     (original.ref_a_im),
    .ref_b_re     (original.ref_b_re),
    .ref_b_im     (original.ref_b_im),
    .ce           (original.ce),
    .we           (original.we),
    .row          (original.row),
    .a_wdata      (original.a_wdata),
    .b_wdata      (original.b_wdata),
    .done         (original.done)
  );

  product_control #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (in.rst_n),
    .test_mode    (in.test_mode),
    .cmd_valid    (in.cmd_valid),
    .cmd_op       (in.cmd_op),
    .cmd_arg      (in.cmd_arg),
    .rate_done    (in.rate_done),
    .load_done    (in.load_done),
    .fft_done     (in.fft_done),
    .post_done    (in.post_done),
    .spec_done    (in.spec_done),
    .ref_valid    (in.ref_valid),
    .ref_data     (in.ref_data),
    .a_rdata      (in.a_rdata),
    .b_rdata      (in.b_rdata),
    .first_re     (mutant.first_re),
    .first_im     (mutant.first_im),
    .second_re    (mutant.second_re),
    .second_im    (mutant.second_im),
    .command_done (mutant.command_done),
    .load_select  (mutant.load_select),
    .post_select  (mutant.post_select),
    .clk_multiply (mutant.clk_multiply),
    .a_re         (mutant.a_re),
    .a_im         (mutant.a_im),
    .b_re         (mutant.b_re),
    .b_im         (mutant.b_im),
    .ref_a_re     (mutant.ref_a_re),
    .ref_a_im     (mutant.ref_a_im),
    .ref_b_re     (mutant.ref_b_re),
    .ref_b_im     (mutant.ref_b_im),
    .ce           (mutant.ce),
    .we           (mutant.we),
    .row          (mutant.row),
    .a_wdata      (mutant.a_wdata),
    .b_wdata      (mutant.b_wdata),
    .done         (mutant.done)
  );

  // ----------------------------------------------------------------------
  // Multipliers
  // ----------------------------------------------------------------------

  // No solver shows two multiplier copies alike in reasonable time, so
  // the multipliers are modelled by their stages alone. The original's
  // results are free inputs, and the mutant's follow them where both
  // copies took the same selected operands and are free elsewhere.
  assign original.first_re  = first_re;
  assign original.first_im  = first_im;
  assign original.second_re = second_re;
  assign original.second_im = second_im;

  multiplier_model u_mutant_multipliers (
    .clk                  (mutant.clk_multiply),
    .rst_n                (in.rst_n),
    .load_select          (mutant.load_select),
    .post_select          (mutant.post_select),
    .product_a_re         (mutant.a_re),
    .product_a_im         (mutant.a_im),
    .product_b_re         (mutant.b_re),
    .product_b_im         (mutant.b_im),
    .original_load_select (original.load_select),
    .original_post_select (original.post_select),
    .original_a_re        (original.a_re),
    .original_a_im        (original.a_im),
    .original_b_re        (original.b_re),
    .original_b_im        (original.b_im),
    .original_first_re    (original.first_re),
    .original_first_im    (original.first_im),
    .original_second_re   (original.second_re),
    .original_second_im   (original.second_im),
    .any_first_re         (any_first_re),
    .any_first_im         (any_first_im),
    .any_second_re        (any_second_re),
    .any_second_im        (any_second_im),
    .first_re             (mutant.first_re),
    .first_im             (mutant.first_im),
    .second_re            (mutant.second_re),
    .second_im            (mutant.second_im)
  );

  // ----------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------

  // Both copies start from any state, each its own; the claims hold from
  // the first reset edge on.
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    if (!in.rst_n) begin
      settled <= 1'b1;
    end
  end

  // Multiplier stages whose operands LOAD or POST selected
  logic [3:1] first_selected;
  logic [3:1] second_selected;

  always_ff @(posedge original.clk_multiply) begin
    if (!in.rst_n) begin
      first_selected  <= '0;
      second_selected <= '0;
    end else begin
      first_selected  <= {first_selected[2:1], original.load_select | original.post_select};
      second_selected <= {second_selected[2:1], original.post_select};
    end
  end

  // ----------------------------------------------------------------------
  // Claims
  // ----------------------------------------------------------------------

  // A product is captured when it is written back, under we, and the
  // row is taken only with a bank enable. LOAD and POST take a multiplier
  // result only from operands they selected.
  always_comb begin
    if (settled) begin
      requests_equal: assert (original.command_done == mutant.command_done
                           && original.ce == mutant.ce && original.we == mutant.we
                           && original.done == mutant.done);
      if (original.ce != 4'd0) begin
        row_equal: assert (original.row == mutant.row);
      end
      if (original.we) begin
        written_equal: assert (original.a_wdata == mutant.a_wdata
                            && original.b_wdata == mutant.b_wdata);
      end
      if (first_selected[3]) begin
        first_equal: assert (original.first_re == mutant.first_re
                          && original.first_im == mutant.first_im);
      end
      if (second_selected[3]) begin
        second_equal: assert (original.second_re == mutant.second_re
                           && original.second_im == mutant.second_im);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Lemmas
  // ----------------------------------------------------------------------

  logic [7:1] pipe;
  logic       active;
  logic [3:1] first_agree;
  logic [3:1] second_agree;

  assign pipe   = `ORIGINAL(g_pass.u_product.pipe);
  assign active = `ORIGINAL(g_pass.u_product.active);

  if (LEMMAS) begin : g_lemmas

    assign first_agree  = u_mutant_multipliers.first_agree;
    assign second_agree = u_mutant_multipliers.second_agree;

    // Control state
    always_comb begin
      if (settled) begin
        control_equal: assert (`SAME(u_control.busy) && `SAME(u_control.command_done)
                            && `SAME(u_control.uses_a) && `SAME(u_control.uses_b)
                            && `SAME(u_control.uses_chirp) && `SAME(u_control.uses_multiply)
                            && `SAME(u_control.uses_product) && `SAME(u_control.uses_post)
                            && `SAME(u_control.fft_on_a) && `SAME(u_control.fft_on_b)
                            && `SAME(u_control.load_select) && `SAME(u_control.post_select));
        if (`ORIGINAL(u_control.busy)) begin
          op_equal: assert (`SAME(u_control.op));
        end
        gates_equal: assert (`SAME(u_gate_product.u_icg.enable_latch)
                          && `SAME(u_gate_multiply.u_icg.enable_latch));
        schedule_equal: assert (`SAME(g_pass.u_product.active) && `SAME(g_pass.u_product.pipe));
        if (active) begin
          count_equal: assert (`SAME(g_pass.u_product.tick) && `SAME(g_pass.u_product.write_index));
        end
      end
    end

    // PRODUCT runs with both gates open and no other select
    always_comb begin
      if (settled) begin
        product_owned: assert (active == `ORIGINAL(u_control.uses_product));
        if (active) begin
          product_command: assert (`ORIGINAL(u_control.busy) && `ORIGINAL(u_control.op) == OP_PRODUCT
                                && `ORIGINAL(u_control.uses_multiply)
                                && !original.load_select && !original.post_select);
          gates_open: assert (`ORIGINAL(u_gate_product.u_icg.enable_latch)
                           && `ORIGINAL(u_gate_multiply.u_icg.enable_latch));
        end
      end
    end

    // Word m is read at tick 2m
    for (genvar k = 1; k <= 7; k++) begin : g_schedule
      logic [12:0] read_tick;

      assign read_tick = `ORIGINAL(g_pass.u_product.tick) - 13'(k);

      always_comb begin
        if (settled && pipe[k]) begin
          read_scheduled: assert (active && read_tick < 13'd2047 && !read_tick[0]);
        end
      end
    end

    // A word's two samples, stage by stage
    always_comb begin
      if (settled) begin
        if (pipe[3]) begin
          high_equal: assert (`SAME(g_pass.u_product.a_high) && `SAME(g_pass.u_product.b_high));
        end
        if (pipe[3] || pipe[4]) begin
          operands_taken: assert (first_agree[1] && second_agree[1]);
        end
        if (pipe[4] || pipe[5]) begin
          sums_taken: assert (first_agree[2] && second_agree[2]);
        end
        if (pipe[5] || pipe[6]) begin
          products_taken: assert (first_agree[3] && second_agree[3]);
        end
        if (pipe[6] || pipe[7]) begin
          results_equal: assert (`SAME(g_pass.u_product.a_result) && `SAME(g_pass.u_product.b_result));
        end
        if (pipe[7]) begin
          low_equal: assert (`SAME(g_pass.u_product.a_low) && `SAME(g_pass.u_product.b_low));
        end
      end
    end

    // LOAD and POST operands, stage by stage
    always_comb begin
      if (settled) begin
        selected_taken: assert ((first_selected & ~first_agree) == 3'b000
                             && (second_selected & ~second_agree) == 3'b000);
      end
    end

  end

endmodule
