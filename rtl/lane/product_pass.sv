// ----------------------------------------------------------------------
// product_pass.sv
// PRODUCT of both buffers with the reference stream
// ----------------------------------------------------------------------

module product_pass (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               ref_valid,
  input  logic [63:0]        ref_data,
  input  logic [63:0]        a_rdata,
  input  logic [63:0]        b_rdata,
  output logic signed [15:0] a_re,
  output logic signed [15:0] a_im,
  output logic signed [15:0] b_re,
  output logic signed [15:0] b_im,
  output logic signed [15:0] ref_a_re,
  output logic signed [15:0] ref_a_im,
  output logic signed [15:0] ref_b_re,
  output logic signed [15:0] ref_b_im,
  input  logic signed [37:0] a_product_re,
  input  logic signed [37:0] a_product_im,
  input  logic signed [35:0] b_product_re,
  input  logic signed [35:0] b_product_im,
  output logic [3:0]         ce,
  output logic               we,
  output logic [7:0]         row,
  output logic [63:0]        a_wdata,
  output logic [63:0]        b_wdata,
  output logic               done
);

  import lane_pkg::*;

  // ----------------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------------

  // Cycle 0 is the start, when the command is in its port register. Word m
  // is requested in cycle 6 + 2m, read in 7 + 2m and written back in
  // 14 + 2m. Its two beats reach the shared multipliers' operand registers
  // in 9 + 2m and 10 + 2m, together with the reference pairs that the top
  // placed on the ref_ pins in 7 + 2m and 8 + 2m. The tick starts at -5,
  // so that word m is requested at tick 2m.
  logic        active;
  logic [12:0] tick;
  logic        read_request;
  logic [7:1]  pipe;
  logic        write_request;
  logic [9:0]  write_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tick <= -13'sd5;
    end else if (active) begin
      tick <= tick + 13'd1;
    end
  end

  assign read_request  = active & ~tick[12] & ~tick[11] & ~tick[0];
  assign write_request = pipe[7];
  assign done          = active && tick == 13'd2054;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe <= '0;
    end else begin
      pipe <= {pipe[6:1], read_request};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_index <= 10'd0;
    end else if (write_request) begin
      write_index <= write_index + 10'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Buffer requests
  // ----------------------------------------------------------------------

  logic [9:0] word;

  assign word = bitrev10(write_request ? write_index : tick[10:1]);
  assign ce   = (read_request | write_request) ? bank_select(word) : 4'd0;
  assign we   = write_request;
  assign row  = word[9:2];

  // ----------------------------------------------------------------------
  // Operands
  // ----------------------------------------------------------------------

  // A word's low sample goes straight from the read data, its high sample
  // one cycle later from the hold register.
  logic [31:0] a_high;
  logic [31:0] b_high;
  logic [31:0] a_sample;
  logic [31:0] b_sample;

  always_ff @(posedge clk) begin
    if (pipe[2]) begin
      a_high <= a_rdata[63:32];
      b_high <= b_rdata[63:32];
    end
  end

  assign a_sample = pipe[2] ? a_rdata[31:0] : a_high;
  assign b_sample = pipe[2] ? b_rdata[31:0] : b_high;
  assign a_re     = a_sample[15:0];
  assign a_im     = a_sample[31:16];
  assign b_re     = b_sample[15:0];
  assign b_im     = b_sample[31:16];
  assign ref_a_re = ref_data[15:0];
  assign ref_a_im = ref_data[31:16];
  assign ref_b_re = ref_data[47:32];
  assign ref_b_im = ref_data[63:48];

  // ----------------------------------------------------------------------
  // Rounding and saturation
  // ----------------------------------------------------------------------

  // The products arrive three cycles after their operands are presented.
  // A product of two 16-bit parts fits 33 bits.
  function automatic logic [15:0] saturate(input logic signed [32:0] product);
    logic signed [21:0] rounded;
    rounded = 22'(round_half_away(48'(product), PRODUCT_SHIFT));
    if (rounded > 22'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -22'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic [31:0] a_result;
  logic [31:0] b_result;
  logic [31:0] a_low;
  logic [31:0] b_low;

  always_ff @(posedge clk) begin
    a_result <= {saturate(a_product_im[32:0]), saturate(a_product_re[32:0])};
    b_result <= {saturate(b_product_im[32:0]), saturate(b_product_re[32:0])};
  end

  always_ff @(posedge clk) begin
    if (pipe[6]) begin
      a_low <= a_result;
      b_low <= b_result;
    end
  end

  assign a_wdata = {a_result, a_low};
  assign b_wdata = {b_result, b_low};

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
    if (rst_n && reset_seen && (pipe[2] || pipe[3])) begin
      reference_present: assert (ref_valid);
    end
  end
`endif

endmodule
