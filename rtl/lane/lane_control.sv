// ----------------------------------------------------------------------
// lane_control.sv
// Lane command decode, busy tracking and clock-gate enables
// ----------------------------------------------------------------------

module lane_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [1:0]  cmd_arg,
  output logic        start_table,
  output logic        start_carrier,
  output logic        start_rate,
  output logic        start_load,
  output logic        start_fft,
  output logic        start_product,
  output logic        start_post,
  output logic        start_spec,
  input  logic        rate_done,
  input  logic        load_done,
  input  logic        fft_done,
  input  logic        product_done,
  input  logic        post_done,
  input  logic        spec_done,
  output logic        fft_on_a,
  output logic        fft_on_b,
  output logic        load_select,
  output logic        post_select,
  output logic        enable_a,
  output logic        enable_b,
  output logic        enable_chirp,
  output logic        enable_multiply,
  output logic        enable_product,
  output logic        enable_post,
  output logic        command_done
);

  import lane_pkg::*;

  // ----------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------

  logic       busy;
  logic       accept;
  logic [2:0] op;

  assign accept        = cmd_valid & ~busy;
  assign start_table   = accept && cmd_op == OP_TABLE;
  assign start_carrier = accept && cmd_op == OP_CARRIER;
  assign start_rate    = accept && cmd_op == OP_RATE;
  assign start_load    = accept && cmd_op == OP_LOAD;
  assign start_fft     = accept && cmd_op == OP_FFT;
  assign start_product = accept && cmd_op == OP_PRODUCT;
  assign start_post    = accept && cmd_op == OP_POST;
  assign start_spec    = accept && cmd_op == OP_SPEC;

  // ----------------------------------------------------------------------
  // Busy and completion
  // ----------------------------------------------------------------------

  // TABLE and CARRIER finish in the cycle after their start.
  logic finish;

  always_comb begin
    case (op)
      OP_RATE:    finish = rate_done;
      OP_LOAD:    finish = load_done;
      OP_FFT:     finish = fft_done;
      OP_PRODUCT: finish = product_done;
      OP_POST:    finish = post_done;
      OP_SPEC:    finish = spec_done;
      default:    finish = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      op <= cmd_op;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_done <= 1'b0;
    end else begin
      command_done <= busy & finish;
    end
  end

  // ----------------------------------------------------------------------
  // Resource use
  // ----------------------------------------------------------------------

  // Each gate opens in the start cycle, so that its registers take the
  // start, and closes after the cycle in which its command finishes.
  logic uses_a;
  logic uses_b;
  logic uses_chirp;
  logic uses_multiply;
  logic uses_product;
  logic uses_post;
  logic next_a;
  logic next_b;
  logic next_chirp;
  logic next_multiply;
  logic spec_of_a;
  logic spec_of_b;

  assign spec_of_a     = start_spec && cmd_arg == SOURCE_A;
  assign spec_of_b     = start_spec && cmd_arg == SOURCE_B;
  assign next_a        = start_load | start_product | start_post | spec_of_a | (start_fft & ~cmd_arg[0]);
  assign next_b        = start_load | start_product | start_post | spec_of_b | (start_fft &  cmd_arg[0]);
  assign next_chirp    = start_carrier | start_rate | start_load;
  assign next_multiply = start_load | start_product | start_post;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uses_a        <= 1'b0;
      uses_b        <= 1'b0;
      uses_chirp    <= 1'b0;
      uses_multiply <= 1'b0;
      uses_product  <= 1'b0;
      uses_post     <= 1'b0;
      fft_on_a      <= 1'b0;
      fft_on_b      <= 1'b0;
      load_select   <= 1'b0;
      post_select   <= 1'b0;
    end else if (accept) begin
      uses_a        <= next_a;
      uses_b        <= next_b;
      uses_chirp    <= next_chirp;
      uses_multiply <= next_multiply;
      uses_product  <= start_product;
      uses_post     <= start_post;
      fft_on_a      <= start_fft & ~cmd_arg[0];
      fft_on_b      <= start_fft &  cmd_arg[0];
      load_select   <= start_load;
      post_select   <= start_post;
    end else if (busy && finish) begin
      uses_a        <= 1'b0;
      uses_b        <= 1'b0;
      uses_chirp    <= 1'b0;
      uses_multiply <= 1'b0;
      uses_product  <= 1'b0;
      uses_post     <= 1'b0;
      fft_on_a      <= 1'b0;
      fft_on_b      <= 1'b0;
      load_select   <= 1'b0;
      post_select   <= 1'b0;
    end
  end

  assign enable_a        = next_a | uses_a;
  assign enable_b        = next_b | uses_b;
  assign enable_chirp    = next_chirp | uses_chirp;
  assign enable_multiply = next_multiply | uses_multiply;
  assign enable_product  = start_product | uses_product;
  assign enable_post     = start_post | uses_post;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start at the first reset, since the state before it is random
  logic reset_seen = 1'b0; logic [2:0] reset_low = 3'd0;
  // Seen after four low edges: the synchronizer's plain stages start random
  always @(posedge clk) begin
    reset_low <= rst_n ? 3'd0 : (reset_low == 3'd7 ? reset_low : reset_low + 3'd1);
    if (!rst_n && reset_low >= 3'd3) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      command_while_busy: assert (!(cmd_valid && busy));
    end
  end
`endif

endmodule
