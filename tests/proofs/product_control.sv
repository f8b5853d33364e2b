// ----------------------------------------------------------------------
// product_control.sv
// PRODUCT pass with the lane's command control and gates
// ----------------------------------------------------------------------

module product_control #(
  parameter bit MUTANT = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               cmd_valid,
  input  logic [2:0]         cmd_op,
  input  logic [1:0]         cmd_arg,
  input  logic               rate_done,
  input  logic               load_done,
  input  logic               fft_done,
  input  logic               post_done,
  input  logic               spec_done,
  input  logic               ref_valid,
  input  logic [63:0]        ref_data,
  input  logic [63:0]        a_rdata,
  input  logic [63:0]        b_rdata,
  input  logic signed [37:0] first_re,
  input  logic signed [37:0] first_im,
  input  logic signed [35:0] second_re,
  input  logic signed [35:0] second_im,
  output logic               command_done,
  output logic               load_select,
  output logic               post_select,
  output logic               clk_multiply,
  output logic signed [15:0] a_re,
  output logic signed [15:0] a_im,
  output logic signed [15:0] b_re,
  output logic signed [15:0] b_im,
  output logic signed [15:0] ref_a_re,
  output logic signed [15:0] ref_a_im,
  output logic signed [15:0] ref_b_re,
  output logic signed [15:0] ref_b_im,
  output logic [3:0]         ce,
  output logic               we,
  output logic [7:0]         row,
  output logic [63:0]        a_wdata,
  output logic [63:0]        b_wdata,
  output logic               done
);

  // ----------------------------------------------------------------------
  // Command control
  // ----------------------------------------------------------------------

  logic start_product;
  logic enable_multiply;
  logic enable_product;

  lane_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_arg         (cmd_arg),
    .start_table     (),
    .start_carrier   (),
    .start_rate      (),
    .start_load      (),
    .start_fft       (),
    .start_product   (start_product),
    .start_post      (),
    .start_spec      (),
    .rate_done       (rate_done),
    .load_done       (load_done),
    .fft_done        (fft_done),
    .product_done    (done),
    .post_done       (post_done),
    .spec_done       (spec_done),
    .fft_on_a        (),
    .fft_on_b        (),
    .load_select     (load_select),
    .post_select     (post_select),
    .enable_a        (),
    .enable_b        (),
    .enable_chirp    (),
    .enable_multiply (enable_multiply),
    .enable_product  (enable_product),
    .enable_post     (),
    .command_done    (command_done)
  );

  // ----------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------

  logic clk_product;

  clock_gate u_gate_multiply (
    .clk       (clk),
    .enable    (enable_multiply),
    .in_reset  (~rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_multiply)
  );

  clock_gate u_gate_product (
    .clk       (clk),
    .enable    (enable_product),
    .in_reset  (~rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_product)
  );

  // ----------------------------------------------------------------------
  // PRODUCT pass
  // ----------------------------------------------------------------------

  if (MUTANT) begin : g_pass
    product_pass_mutant u_product (
      .clk          (clk_product),
      .rst_n        (rst_n),
      .start        (start_product),
      .ref_valid    (ref_valid),
      .ref_data     (ref_data),
      .a_rdata      (a_rdata),
      .b_rdata      (b_rdata),
      .a_re         (a_re),
      .a_im         (a_im),
      .b_re         (b_re),
      .b_im         (b_im),
      .ref_a_re     (ref_a_re),
      .ref_a_im     (ref_a_im),
      .ref_b_re     (ref_b_re),
      .ref_b_im     (ref_b_im),
      .a_product_re (first_re),
      .a_product_im (first_im),
      .b_product_re (second_re),
      .b_product_im (second_im),
      .ce           (ce),
      .we           (we),
      .row          (row),
      .a_wdata      (a_wdata),
      .b_wdata      (b_wdata),
      .done         (done)
    );
  end else begin : g_pass
    product_pass u_product (
      .clk          (clk_product),
      .rst_n        (rst_n),
      .start        (start_product),
      .ref_valid    (ref_valid),
      .ref_data     (ref_data),
      .a_rdata      (a_rdata),
      .b_rdata      (b_rdata),
      .a_re         (a_re),
      .a_im         (a_im),
      .b_re         (b_re),
      .b_im         (b_im),
      .ref_a_re     (ref_a_re),
      .ref_a_im     (ref_a_im),
      .ref_b_re     (ref_b_re),
      .ref_b_im     (ref_b_im),
      .a_product_re (first_re),
      .a_product_im (first_im),
      .b_product_re (second_re),
      .b_product_im (second_im),
      .ce           (ce),
      .we           (we),
      .row          (row),
      .a_wdata      (a_wdata),
      .b_wdata      (b_wdata),
      .done         (done)
    );
  end

endmodule
