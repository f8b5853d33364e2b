// ----------------------------------------------------------------------
// acq_lane.sv
// Acquisition lane partition
// ----------------------------------------------------------------------

module acq_lane (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [40:0] cmd_arg,
  output logic        cmd_done,
  input  logic        blk_valid,
  input  logic [15:0] blk_data,
  input  logic        ref_valid,
  input  logic [63:0] ref_data,
  output logic        spec_valid,
  output logic [63:0] spec_data,
  output logic        mag_valid,
  output logic [31:0] mag_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        test_mode
);

  // ----------------------------------------------------------------------
  // Input port registers
  // ----------------------------------------------------------------------

  logic        lane_rst_n;
  logic        cmd_valid_q;
  logic [2:0]  cmd_op_q;
  logic [40:0] cmd_arg_q;
  logic        blk_valid_q;
  logic [15:0] blk_data_q;
  logic        ref_valid_q;
  logic [63:0] ref_data_q;

  always_ff @(posedge core_clk) begin
    lane_rst_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      cmd_valid_q <= 1'b0;
      blk_valid_q <= 1'b0;
      ref_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      blk_valid_q <= blk_valid;
      ref_valid_q <= ref_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cmd_op_q   <= cmd_op;
    cmd_arg_q  <= cmd_arg;
    blk_data_q <= blk_data;
    ref_data_q <= ref_data;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // ----------------------------------------------------------------------
  // Command control
  // ----------------------------------------------------------------------

  logic start_table;
  logic start_carrier;
  logic start_rate;
  logic start_load;
  logic start_fft;
  logic start_product;
  logic start_post;
  logic start_spec;
  logic rate_done;
  logic load_done;
  logic fft_done;
  logic product_done;
  logic post_done;
  logic spec_done;
  logic fft_on_a;
  logic fft_on_b;
  logic load_select;
  logic post_select;
  logic enable_a;
  logic enable_b;
  logic enable_chirp;
  logic enable_multiply;
  logic enable_product;
  logic enable_post;
  logic command_done;

  lane_control u_control (
    .clk             (core_clk),
    .rst_n           (lane_rst_n),
    .cmd_valid       (cmd_valid_q),
    .cmd_op          (cmd_op_q),
    .cmd_arg         (cmd_arg_q[1:0]),
    .start_table     (start_table),
    .start_carrier   (start_carrier),
    .start_rate      (start_rate),
    .start_load      (start_load),
    .start_fft       (start_fft),
    .start_product   (start_product),
    .start_post      (start_post),
    .start_spec      (start_spec),
    .rate_done       (rate_done),
    .load_done       (load_done),
    .fft_done        (fft_done),
    .product_done    (product_done),
    .post_done       (post_done),
    .spec_done       (spec_done),
    .fft_on_a        (fft_on_a),
    .fft_on_b        (fft_on_b),
    .load_select     (load_select),
    .post_select     (post_select),
    .enable_a        (enable_a),
    .enable_b        (enable_b),
    .enable_chirp    (enable_chirp),
    .enable_multiply (enable_multiply),
    .enable_product  (enable_product),
    .enable_post     (enable_post),
    .command_done    (command_done)
  );

  // ----------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------

  logic clk_a;
  logic clk_b;
  logic clk_chirp;
  logic clk_multiply;
  logic clk_product;
  logic clk_post;

  clock_gate u_gate_a (
    .clk       (core_clk),
    .enable    (enable_a),
    .in_reset  (~lane_rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_a)
  );

  clock_gate u_gate_b (
    .clk       (core_clk),
    .enable    (enable_b),
    .in_reset  (~lane_rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_b)
  );

  clock_gate u_gate_chirp (
    .clk       (core_clk),
    .enable    (enable_chirp),
    .in_reset  (~lane_rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_chirp)
  );

  clock_gate u_gate_multiply (
    .clk       (core_clk),
    .enable    (enable_multiply),
    .in_reset  (~lane_rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_multiply)
  );

  clock_gate u_gate_product (
    .clk       (core_clk),
    .enable    (enable_product),
    .in_reset  (~lane_rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_product)
  );

  clock_gate u_gate_post (
    .clk       (core_clk),
    .enable    (enable_post),
    .in_reset  (~lane_rst_n),
    .test_mode (test_mode),
    .gated_clk (clk_post)
  );

  // ----------------------------------------------------------------------
  // Tables
  // ----------------------------------------------------------------------

  // TABLE write
  logic        write_twiddle;
  logic        write_chirp;
  logic [7:0]  write_entry;
  logic [31:0] write_data;

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      write_twiddle <= 1'b0;
      write_chirp   <= 1'b0;
    end else begin
      write_twiddle <= start_table & ~cmd_arg_q[40];
      write_chirp   <= start_table &  cmd_arg_q[40];
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_table) begin
      write_entry <= cmd_arg_q[39:32];
      write_data  <= cmd_arg_q[31:0];
    end
  end

  // Phasor lookups
  // The first lookup reads the chirp table, and the second reads the
  // twiddle table while the FFT engine is idle.
  logic               chirp_index_valid;
  logic [10:0]        chirp_index_first;
  logic [10:0]        chirp_index_second;
  logic               kernel_valid;
  logic [10:0]        kernel_first;
  logic [10:0]        kernel_second;
  logic               lookup_valid;
  logic [10:0]        lookup_first;
  logic [10:0]        lookup_second;
  logic               first_table_ce;
  logic [7:0]         first_table_addr;
  logic               second_table_ce;
  logic [7:0]         second_table_addr;
  logic [31:0]        chirp_rdata;
  logic [31:0]        twiddle_rdata;
  logic               phasor_valid;
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic signed [15:0] second_re;
  logic signed [15:0] second_im;

  assign lookup_valid  = chirp_index_valid | kernel_valid;
  assign lookup_first  = kernel_valid ? kernel_first  : chirp_index_first;
  assign lookup_second = kernel_valid ? kernel_second : chirp_index_second;

  table_lookup u_first_lookup (
    .clk          (core_clk),
    .rst_n        (lane_rst_n),
    .index_valid  (lookup_valid),
    .index        (lookup_first),
    .table_ce     (first_table_ce),
    .table_addr   (first_table_addr),
    .table_rdata  (chirp_rdata),
    .phasor_valid (phasor_valid),
    .phasor_re    (first_re),
    .phasor_im    (first_im)
  );

  table_lookup u_second_lookup (
    .clk          (core_clk),
    .rst_n        (lane_rst_n),
    .index_valid  (lookup_valid),
    .index        (lookup_second),
    .table_ce     (second_table_ce),
    .table_addr   (second_table_addr),
    .table_rdata  (twiddle_rdata),
    .phasor_valid (),
    .phasor_re    (second_re),
    .phasor_im    (second_im)
  );

  // Chirp table
  logic       chirp_ce;
  logic [7:0] chirp_addr;

  assign chirp_ce   = first_table_ce | write_chirp;
  assign chirp_addr = write_chirp ? write_entry : first_table_addr;

  sram_256x32 u_chirp_table (
    .clk   (core_clk),
    .ce    (chirp_ce),
    .we    (write_chirp),
    .addr  (chirp_addr),
    .wdata (write_data),
    .rdata (chirp_rdata)
  );

  // Twiddle table
  logic       fft_table_ce;
  logic [7:0] fft_table_addr;
  logic       twiddle_ce;
  logic [7:0] twiddle_addr;

  assign twiddle_ce = fft_table_ce | second_table_ce | write_twiddle;

  always_comb begin
    if (write_twiddle) begin
      twiddle_addr = write_entry;
    end else if (second_table_ce) begin
      twiddle_addr = second_table_addr;
    end else begin
      twiddle_addr = fft_table_addr;
    end
  end

  sram_256x32 u_twiddle_table (
    .clk   (core_clk),
    .ce    (twiddle_ce),
    .we    (write_twiddle),
    .addr  (twiddle_addr),
    .wdata (write_data),
    .rdata (twiddle_rdata)
  );

  // ----------------------------------------------------------------------
  // Chirp and ramp generators
  // ----------------------------------------------------------------------

  logic               consume;
  logic               consume_last;
  logic               load_code;
  logic               load_ramp_consume;
  logic               post_ramp_consume;
  logic signed [15:0] ramp_re;
  logic signed [15:0] ramp_im;

  chirp_generator u_chirp (
    .clk           (clk_chirp),
    .rst_n         (lane_rst_n),
    .carrier_write (start_carrier),
    .rate_write    (start_rate),
    .command_arg   (cmd_arg_q[38:0]),
    .consume       (consume),
    .consume_last  (consume_last),
    .code          (load_code),
    .arm_done      (rate_done),
    .index_valid   (chirp_index_valid),
    .index_first   (chirp_index_first),
    .index_second  (chirp_index_second)
  );

  ramp_generator u_ramp (
    .clk     (core_clk),
    .rst_n   (lane_rst_n),
    .restart (start_load | start_post),
    .consume (load_ramp_consume | post_ramp_consume),
    .ramp_re (ramp_re),
    .ramp_im (ramp_im)
  );

  // ----------------------------------------------------------------------
  // Passes
  // ----------------------------------------------------------------------

  logic [63:0]        a_read_data;
  logic [63:0]        b_read_data;
  logic signed [37:0] first_product_re;
  logic signed [37:0] first_product_im;
  logic signed [35:0] second_product_re;
  logic signed [35:0] second_product_im;

  // LOAD
  logic signed [20:0] load_difference_re;
  logic signed [20:0] load_difference_im;
  logic [3:0]         load_a_ce;
  logic [7:0]         load_a_row;
  logic [63:0]        load_a_wdata;
  logic [3:0]         load_b_ce;
  logic [7:0]         load_b_row;
  logic [63:0]        load_b_wdata;

  load_pass u_load (
    .clk            (core_clk),
    .rst_n          (lane_rst_n),
    .start          (start_load),
    .start_code     (cmd_arg_q[0]),
    .blk_valid      (blk_valid_q),
    .blk_data       (blk_data_q),
    .consume        (consume),
    .consume_last   (consume_last),
    .code           (load_code),
    .first_re       (first_re),
    .first_im       (first_im),
    .second_re      (second_re),
    .second_im      (second_im),
    .ramp_consume   (load_ramp_consume),
    .difference_re  (load_difference_re),
    .difference_im  (load_difference_im),
    .odd_product_re (first_product_re),
    .odd_product_im (first_product_im),
    .a_ce           (load_a_ce),
    .a_row          (load_a_row),
    .a_wdata        (load_a_wdata),
    .b_ce           (load_b_ce),
    .b_row          (load_b_row),
    .b_wdata        (load_b_wdata),
    .done           (load_done)
  );

  // PRODUCT
  logic signed [15:0] product_a_re;
  logic signed [15:0] product_a_im;
  logic signed [15:0] product_b_re;
  logic signed [15:0] product_b_im;
  logic signed [15:0] ref_a_re;
  logic signed [15:0] ref_a_im;
  logic signed [15:0] ref_b_re;
  logic signed [15:0] ref_b_im;
  logic [3:0]         product_ce;
  logic               product_we;
  logic [7:0]         product_row;
  logic [63:0]        product_a_wdata;
  logic [63:0]        product_b_wdata;

  product_pass u_product (
    .clk          (clk_product),
    .rst_n        (lane_rst_n),
    .start        (start_product),
    .ref_valid    (ref_valid_q),
    .ref_data     (ref_data_q),
    .a_rdata      (a_read_data),
    .b_rdata      (b_read_data),
    .a_re         (product_a_re),
    .a_im         (product_a_im),
    .b_re         (product_b_re),
    .b_im         (product_b_im),
    .ref_a_re     (ref_a_re),
    .ref_a_im     (ref_a_im),
    .ref_b_re     (ref_b_re),
    .ref_b_im     (ref_b_im),
    .a_product_re (first_product_re),
    .a_product_im (first_product_im),
    .b_product_re (second_product_re),
    .b_product_im (second_product_im),
    .ce           (product_ce),
    .we           (product_we),
    .row          (product_row),
    .a_wdata      (product_a_wdata),
    .b_wdata      (product_b_wdata),
    .done         (product_done)
  );

  // POST
  logic signed [15:0] post_even_re;
  logic signed [15:0] post_even_im;
  logic signed [15:0] post_odd_re;
  logic signed [15:0] post_odd_im;
  logic signed [17:0] post_combined_re;
  logic signed [17:0] post_combined_im;
  logic [3:0]         post_ce;
  logic [7:0]         post_row;
  logic               post_mag_valid;
  logic [31:0]        post_mag_data;

  post_pass u_post (
    .clk          (clk_post),
    .rst_n        (lane_rst_n),
    .start        (start_post),
    .start_first  (cmd_arg_q[0]),
    .a_rdata      (a_read_data),
    .b_rdata      (b_read_data),
    .ce           (post_ce),
    .row          (post_row),
    .ramp_consume (post_ramp_consume),
    .even_re      (post_even_re),
    .even_im      (post_even_im),
    .odd_re       (post_odd_re),
    .odd_im       (post_odd_im),
    .sum_re       (first_product_re),
    .sum_im       (first_product_im),
    .combined_re  (post_combined_re),
    .combined_im  (post_combined_im),
    .square_sum   (second_product_im),
    .mag_valid    (post_mag_valid),
    .mag_data     (post_mag_data),
    .done         (post_done)
  );

  // SPEC
  logic [3:0]  spec_a_ce;
  logic [3:0]  spec_b_ce;
  logic [7:0]  spec_row;
  logic        spec_pass_valid;
  logic [63:0] spec_pass_data;

  spec_pass u_spec (
    .clk           (core_clk),
    .rst_n         (lane_rst_n),
    .start         (start_spec),
    .start_arg     (cmd_arg_q[31:0]),
    .a_rdata       (a_read_data),
    .b_rdata       (b_read_data),
    .a_ce          (spec_a_ce),
    .b_ce          (spec_b_ce),
    .row           (spec_row),
    .kernel_valid  (kernel_valid),
    .kernel_first  (kernel_first),
    .kernel_second (kernel_second),
    .phasor_valid  (phasor_valid),
    .first_re      (first_re),
    .first_im      (first_im),
    .second_re     (second_re),
    .second_im     (second_im),
    .spec_valid    (spec_pass_valid),
    .spec_data     (spec_pass_data),
    .done          (spec_done)
  );

  // Multipliers
  path_multipliers u_multipliers (
    .clk              (clk_multiply),
    .load_select      (load_select),
    .post_select      (post_select),
    .load_re          (load_difference_re),
    .load_im          (load_difference_im),
    .post_odd_re      (post_odd_re),
    .post_odd_im      (post_odd_im),
    .post_even_re     (post_even_re),
    .post_even_im     (post_even_im),
    .post_combined_re (post_combined_re),
    .post_combined_im (post_combined_im),
    .ramp_re          (ramp_re),
    .ramp_im          (ramp_im),
    .product_a_re     (product_a_re),
    .product_a_im     (product_a_im),
    .product_b_re     (product_b_re),
    .product_b_im     (product_b_im),
    .ref_a_re         (ref_a_re),
    .ref_a_im         (ref_a_im),
    .ref_b_re         (ref_b_re),
    .ref_b_im         (ref_b_im),
    .first_re         (first_product_re),
    .first_im         (first_product_im),
    .second_re        (second_product_re),
    .second_im        (second_product_im)
  );

  // ----------------------------------------------------------------------
  // FFT engine
  // ----------------------------------------------------------------------

  logic [3:0] fft_bank_ce;
  logic [3:0] fft_bank_we;
  logic [3:0][7:0]  fft_bank_addr;
  logic [3:0][63:0] fft_bank_wdata;
  logic [3:0][63:0] fft_bank_rdata;
  logic [3:0][63:0] a_bank_rdata;
  logic [3:0][63:0] b_bank_rdata;

  fft_engine u_fft (
    .clk         (core_clk),
    .rst_n       (lane_rst_n),
    .start       (start_fft),
    .inverse     (cmd_arg_q[1]),
    .busy        (),
    .done        (fft_done),
    .bank_ce     (fft_bank_ce),
    .bank_we     (fft_bank_we),
    .bank_addr   (fft_bank_addr),
    .bank_wdata  (fft_bank_wdata),
    .bank_rdata  (fft_bank_rdata),
    .table_ce    (fft_table_ce),
    .table_addr  (fft_table_addr),
    .table_rdata (twiddle_rdata)
  );

  assign fft_bank_rdata = fft_on_b ? b_bank_rdata : a_bank_rdata;

  // ----------------------------------------------------------------------
  // Working buffers
  // ----------------------------------------------------------------------

  // Pass requests
  logic [3:0]  a_request_ce;
  logic        a_request_we;
  logic [7:0]  a_request_row;
  logic [63:0] a_request_wdata;
  logic [3:0]  b_request_ce;
  logic        b_request_we;
  logic [7:0]  b_request_row;
  logic [63:0] b_request_wdata;

  assign a_request_ce = load_a_ce | product_ce | post_ce | spec_a_ce;
  assign b_request_ce = load_b_ce | product_ce | post_ce | spec_b_ce;
  assign a_request_we = (|load_a_ce) | product_we;
  assign b_request_we = (|load_b_ce) | product_we;

  always_comb begin
    if (|load_a_ce) begin
      a_request_row = load_a_row;
    end else if (|product_ce) begin
      a_request_row = product_row;
    end else if (|post_ce) begin
      a_request_row = post_row;
    end else begin
      a_request_row = spec_row;
    end
  end

  always_comb begin
    if (|load_b_ce) begin
      b_request_row = load_b_row;
    end else if (|product_ce) begin
      b_request_row = product_row;
    end else if (|post_ce) begin
      b_request_row = post_row;
    end else begin
      b_request_row = spec_row;
    end
  end

  assign a_request_wdata = (|load_a_ce) ? load_a_wdata : product_a_wdata;
  assign b_request_wdata = (|load_b_ce) ? load_b_wdata : product_b_wdata;

  working_buffer u_buffer_a (
    .clk           (clk_a),
    .rst_n         (lane_rst_n),
    .fft_select    (fft_on_a),
    .fft_ce        (fft_bank_ce & {4{fft_on_a}}),
    .fft_we        (fft_bank_we),
    .fft_addr      (fft_bank_addr),
    .fft_wdata     (fft_bank_wdata),
    .bank_rdata    (a_bank_rdata),
    .request_ce    (a_request_ce),
    .request_we    (a_request_we),
    .request_row   (a_request_row),
    .request_wdata (a_request_wdata),
    .read_data     (a_read_data)
  );

  working_buffer u_buffer_b (
    .clk           (clk_b),
    .rst_n         (lane_rst_n),
    .fft_select    (fft_on_b),
    .fft_ce        (fft_bank_ce & {4{fft_on_b}}),
    .fft_we        (fft_bank_we),
    .fft_addr      (fft_bank_addr),
    .fft_wdata     (fft_bank_wdata),
    .bank_rdata    (b_bank_rdata),
    .request_ce    (b_request_ce),
    .request_we    (b_request_we),
    .request_row   (b_request_row),
    .request_wdata (b_request_wdata),
    .read_data     (b_read_data)
  );

  // ----------------------------------------------------------------------
  // Output port registers
  // ----------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      cmd_done   <= 1'b0;
      spec_valid <= 1'b0;
      mag_valid  <= 1'b0;
    end else begin
      cmd_done   <= command_done;
      spec_valid <= spec_pass_valid;
      mag_valid  <= post_mag_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    spec_data <= spec_pass_data;
    mag_data  <= post_mag_data;
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start at the first reset, since the state before it is random
  logic reset_seen = 1'b0; logic [2:0] reset_low = 3'd0;
  // Seen after four low edges: the synchronizer's plain stages start random
  always @(posedge core_clk) begin
    reset_low <= lane_rst_n ? 3'd0 : (reset_low == 3'd7 ? reset_low : reset_low + 3'd1);
    if (!lane_rst_n && reset_low >= 3'd3) reset_seen <= 1'b1;
  end

  // At most one pass requests any bank of a buffer in a cycle.
  function automatic logic one_or_none(input logic [3:0] requests);
    return (requests & (requests - 4'd1)) == 4'd0;
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    always @(posedge core_clk) begin
      if (lane_rst_n && reset_seen) begin
        a_single: assert (one_or_none({load_a_ce[b], product_ce[b], post_ce[b], spec_a_ce[b]}));
        b_single: assert (one_or_none({load_b_ce[b], product_ce[b], post_ce[b], spec_b_ce[b]}));
      end
    end
  end

  always @(posedge core_clk) begin
    if (lane_rst_n && reset_seen) begin
      twiddle_single: assert (one_or_none({1'b0, fft_table_ce, second_table_ce, write_twiddle}));
      chirp_single:   assert (one_or_none({2'b0, first_table_ce, write_chirp}));
    end
  end
`endif

endmodule
