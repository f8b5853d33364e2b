// ----------------------------------------------------------------------
// multiplier_operands.sv
// Shared multipliers' operand registers follow the selects
// ----------------------------------------------------------------------

typedef struct packed {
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
  logic signed [15:0] ref_a_re;
  logic signed [15:0] ref_a_im;
  logic signed [15:0] ref_b_re;
  logic signed [15:0] ref_b_im;
} shared_operands_t;

typedef struct packed {
  logic signed [15:0] re;
  logic signed [15:0] im;
} sample_t;

module multiplier_operands #(
  parameter logic [1:0] SELECTS = 2'b00,
  parameter bit         SHARED  = 1'b1
) (
  input logic             clk,
  input logic             one_load_select,
  input logic             one_post_select,
  input shared_operands_t one_shared,
  input sample_t          one_product_a,
  input sample_t          one_product_b,
  input logic             two_load_select,
  input logic             two_post_select,
  input shared_operands_t two_shared,
  input sample_t          two_product_a,
  input sample_t          two_product_b
);

  // ----------------------------------------------------------------------
  // Copies
  // ----------------------------------------------------------------------

  path_multipliers u_one (
    .clk              (clk),
    .load_select      (one_load_select),
    .post_select      (one_post_select),
    .load_re          (one_shared.load_re),
    .load_im          (one_shared.load_im),
    .post_odd_re      (one_shared.post_odd_re),
    .post_odd_im      (one_shared.post_odd_im),
    .post_even_re     (one_shared.post_even_re),
    .post_even_im     (one_shared.post_even_im),
    .post_combined_re (one_shared.post_combined_re),
    .post_combined_im (one_shared.post_combined_im),
    .ramp_re          (one_shared.ramp_re),
    .ramp_im          (one_shared.ramp_im),
    .product_a_re     (one_product_a.re),
    .product_a_im     (one_product_a.im),
    .product_b_re     (one_product_b.re),
    .product_b_im     (one_product_b.im),
    .ref_a_re         (one_shared.ref_a_re),
    .ref_a_im         (one_shared.ref_a_im),
    .ref_b_re         (one_shared.ref_b_re),
    .ref_b_im         (one_shared.ref_b_im),
    .first_re         (),
    .first_im         (),
    .second_re        (),
    .second_im        ()
  );

  path_multipliers u_two (
    .clk              (clk),
    .load_select      (two_load_select),
    .post_select      (two_post_select),
    .load_re          (two_shared.load_re),
    .load_im          (two_shared.load_im),
    .post_odd_re      (two_shared.post_odd_re),
    .post_odd_im      (two_shared.post_odd_im),
    .post_even_re     (two_shared.post_even_re),
    .post_even_im     (two_shared.post_even_im),
    .post_combined_re (two_shared.post_combined_re),
    .post_combined_im (two_shared.post_combined_im),
    .ramp_re          (two_shared.ramp_re),
    .ramp_im          (two_shared.ramp_im),
    .product_a_re     (two_product_a.re),
    .product_a_im     (two_product_a.im),
    .product_b_re     (two_product_b.re),
    .product_b_im     (two_product_b.im),
    .ref_a_re         (two_shared.ref_a_re),
    .ref_a_im         (two_shared.ref_a_im),
    .ref_b_re         (two_shared.ref_b_re),
    .ref_b_im         (two_shared.ref_b_im),
    .first_re         (),
    .first_im         (),
    .second_re        (),
    .second_im        ()
  );

  // ----------------------------------------------------------------------
  // Operands taken at step 0
  // ----------------------------------------------------------------------

  // Both copies start from any state, each its own. The PRODUCT operands
  // agree only where the selects route them to a multiplier; SHARED low
  // leaves operand A apart even then, which must fail. The stages after
  // the operand registers are checked on the netlist by multiplier_stages.
  logic step = 1'b0;

  always_ff @(posedge clk) begin
    step <= 1'b1;
  end

  always_comb begin
    if (!step) begin
      assume ({one_load_select, one_post_select} == SELECTS);
      assume ({two_load_select, two_post_select} == SELECTS);
      assume (one_shared == two_shared);
      if (SELECTS == 2'b00 && SHARED) begin
        assume (one_product_a == two_product_a);
      end
      if (!SELECTS[0]) begin
        assume (one_product_b == two_product_b);
      end
    end else begin
      first_operands_equal:  assert (u_one.first_a_re == u_two.first_a_re && u_one.first_a_im == u_two.first_a_im
                                  && u_one.first_b_re == u_two.first_b_re && u_one.first_b_im == u_two.first_b_im
                                  && u_one.even_re == u_two.even_re && u_one.even_im == u_two.even_im);
      second_operands_equal: assert (u_one.second_a_re == u_two.second_a_re && u_one.second_a_im == u_two.second_a_im
                                  && u_one.second_b_re == u_two.second_b_re && u_one.second_b_im == u_two.second_b_im);
    end
  end

endmodule
