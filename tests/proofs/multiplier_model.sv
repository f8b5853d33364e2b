// ----------------------------------------------------------------------
// multiplier_model.sv
// Mutant copy's shared multipliers, modelled by their stages
// ----------------------------------------------------------------------

module multiplier_model (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_select,
  input  logic               post_select,
  input  logic signed [15:0] product_a_re,
  input  logic signed [15:0] product_a_im,
  input  logic signed [15:0] product_b_re,
  input  logic signed [15:0] product_b_im,
  input  logic               original_load_select,
  input  logic               original_post_select,
  input  logic signed [15:0] original_a_re,
  input  logic signed [15:0] original_a_im,
  input  logic signed [15:0] original_b_re,
  input  logic signed [15:0] original_b_im,
  input  logic signed [37:0] original_first_re,
  input  logic signed [37:0] original_first_im,
  input  logic signed [35:0] original_second_re,
  input  logic signed [35:0] original_second_im,
  input  logic signed [37:0] any_first_re,
  input  logic signed [37:0] any_first_im,
  input  logic signed [35:0] any_second_re,
  input  logic signed [35:0] any_second_im,
  output logic signed [37:0] first_re,
  output logic signed [37:0] first_im,
  output logic signed [35:0] second_re,
  output logic signed [35:0] second_im
);

  // The LOAD, POST and reference operands are the same wires in both
  // copies, so only the selects and the PRODUCT operands are compared.
  // A result equals the original's three edges after both copies took
  // the same selected operands, with the same POST select one edge
  // later for the conjugate (multiplier_operands and multiplier_stages);
  // any other result is free. The record is cleared in reset, because
  // before the first reset the two copies' gates need not agree.
  logic       selects_same;
  logic       first_taken;
  logic       second_taken;
  logic [3:1] first_agree  = '0;
  logic [3:1] second_agree = '0;

  assign selects_same = load_select == original_load_select && post_select == original_post_select;
  assign first_taken  = selects_same && (load_select || post_select
                     || (product_a_re == original_a_re && product_a_im == original_a_im));
  assign second_taken = selects_same && (post_select
                     || (product_b_re == original_b_re && product_b_im == original_b_im));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_agree  <= '0;
      second_agree <= '0;
    end else begin
      first_agree  <= {first_agree[2], first_agree[1] && post_select == original_post_select, first_taken};
      second_agree <= {second_agree[2], second_agree[1], second_taken};
    end
  end

  assign first_re  = first_agree[3]  ? original_first_re  : any_first_re;
  assign first_im  = first_agree[3]  ? original_first_im  : any_first_im;
  assign second_re = second_agree[3] ? original_second_re : any_second_re;
  assign second_im = second_agree[3] ? original_second_im : any_second_im;

endmodule
