// ----------------------------------------------------------------------
// reference_broadcast.sv
// Reference product and its lockstep broadcast to the lanes
// ----------------------------------------------------------------------

module reference_broadcast (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               product_start,

  output logic               read_valid,
  output logic               read_half,
  output logic [7:0]         read_word,
  input  logic [127:0]       code_low_rdata,
  input  logic [127:0]       code_high_rdata,
  input  logic [127:0]       kernel_low_rdata,
  input  logic [127:0]       kernel_high_rdata,

  output logic [3:0]         lane_ref_valid,
  output logic [3:0][63:0]   lane_ref_data
);

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------

  logic [1:0]   start_delay;
  logic         stream;
  logic         tag_valid;
  logic         fetch_valid;
  logic         product_valid;
  logic         spine_valid;
  logic         gate_enable;
  logic         gated_clk;

  assign gate_enable = product_start | (|start_delay) | stream | tag_valid |
                       fetch_valid | product_valid | spine_valid | (|lane_ref_valid);

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .in_reset  (~rst_n),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ----------------------------------------------------------------------
  // Store read addresses
  // ----------------------------------------------------------------------

  // The PRODUCT command is on the lane pins in cycle T. The beat counter
  // addresses the stores from T+3, so that beat j is read in T+4+j and
  // leaves the repeaters in T+8+j. Beat 2m reads the low halves and beat
  // 2m+1 the high halves, at word m/4 and bin pair m mod 4.
  logic [10:0]  beat;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      start_delay <= 2'b00;
      stream      <= 1'b0;
    end else begin
      start_delay <= {start_delay[0], product_start};
      if (start_delay[1])
        stream <= 1'b1;
      else if (beat == 11'd2047)
        stream <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_delay[1])
      beat <= 11'd0;
    else if (stream)
      beat <= beat + 11'd1;
  end

  assign read_valid = stream;
  assign read_half  = beat[0];
  assign read_word  = beat[10:3];

  // ----------------------------------------------------------------------
  // Read register
  // ----------------------------------------------------------------------

  logic         tag_half;
  logic [1:0]   tag_pair;
  logic [127:0] code_word;
  logic [127:0] kernel_word;
  logic [31:0]  code_pair;
  logic [31:0]  kernel_pair;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tag_valid   <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      tag_valid   <= stream;
      fetch_valid <= tag_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stream) begin
      tag_half <= beat[0];
      tag_pair <= beat[2:1];
    end
  end

  assign code_word   = tag_half ? code_high_rdata : code_low_rdata;
  assign kernel_word = tag_half ? kernel_high_rdata : kernel_low_rdata;

  always_ff @(posedge gated_clk) begin
    if (tag_valid) begin
      code_pair   <= code_word[32*tag_pair +: 32];
      kernel_pair <= kernel_word[32*tag_pair +: 32];
    end
  end

  // ----------------------------------------------------------------------
  // Reference multipliers
  // ----------------------------------------------------------------------

  // R = conj(D) K has the real part Dr Kr + Di Ki and the imaginary part
  // Dr Ki - Di Kr. Each part is two radix-4 Booth products of 8-bit
  // values, summed exactly in 16 bits because the stored parts are
  // limited to -127..127. The product register keeps each part as a sum
  // word and a carry word, and the spine stage adds the two, so that the
  // multiplier tree has a whole cycle to itself.

  // Booth digit i of y as {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [7:0] y, input int i);
    logic [8:0] extended;
    logic [2:0] bits;

    extended    = {y, 1'b0};
    bits        = extended[2*i +: 3];
    booth_digit = {bits[2], (bits == 3'b100) | (bits == 3'b011), bits[1] ^ bits[0]};
  endfunction

  // x1 y1 + x2 y2, or x1 y1 - x2 y2, as {carry word, sum word}
  function automatic logic [31:0] carry_save_part(input logic [7:0] x1, input logic [7:0] y1,
                                                  input logic [7:0] x2, input logic [7:0] y2,
                                                  input logic subtract);
    logic [15:0] rows [10];
    logic [15:0] multiplicand [2];
    logic [7:0]  multiplier [2];
    int          count;

    multiplicand[0] = {{8{x1[7]}}, x1};
    multiplicand[1] = {{8{x2[7]}}, x2};
    multiplier[0]   = y1;
    multiplier[1]   = y2;
    rows[8]         = '0;
    rows[9]         = '0;

    // Partial products, negated as one's complement plus a carry-in bit
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < 4; i++) begin
        logic [2:0]  digit;
        logic [15:0] magnitude;
        logic        negative;

        digit     = booth_digit(multiplier[k], i);
        magnitude = digit[0] ? multiplicand[k] : (digit[1] ? multiplicand[k] << 1 : 16'd0);
        negative  = digit[2] ^ (subtract & (k == 1));

        rows[4*k + i]       = (magnitude ^ {16{negative}}) << (2 * i);
        rows[8 + k][2 * i]  = negative;
      end
    end

    // Three-to-two reduction down to two words
    count = 10;
    while (count > 2) begin
      int next;

      next = 0;
      for (int r = 0; r + 2 < count; r += 3) begin
        logic [15:0] sum_word;
        logic [15:0] carry_word;

        sum_word       = rows[r] ^ rows[r + 1] ^ rows[r + 2];
        carry_word     = ((rows[r] & rows[r + 1]) | (rows[r] & rows[r + 2]) | (rows[r + 1] & rows[r + 2])) << 1;
        rows[next]     = sum_word;
        rows[next + 1] = carry_word;
        next           = next + 2;
      end
      for (int r = (count / 3) * 3; r < count; r++) begin
        rows[next] = rows[r];
        next       = next + 1;
      end
      count = next;
    end

    carry_save_part = {rows[1], rows[0]};
  endfunction

  // Part p is bin p/2 of the pair, real part for even p
  logic [3:0][31:0] partial;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= fetch_valid;
  end

  // From here on the data registers load on every gated edge and the
  // valid bits mark the beats.
  for (genvar b = 0; b < 2; b++) begin : g_multiplier
    logic [7:0] code_real;
    logic [7:0] code_imag;
    logic [7:0] kernel_real;
    logic [7:0] kernel_imag;

    assign code_real   = code_pair[16*b +: 8];
    assign code_imag   = code_pair[16*b + 8 +: 8];
    assign kernel_real = kernel_pair[16*b +: 8];
    assign kernel_imag = kernel_pair[16*b + 8 +: 8];

    always_ff @(posedge gated_clk) begin
      partial[2*b]     <= carry_save_part(code_real, kernel_real, code_imag, kernel_imag, 1'b0);
      partial[2*b + 1] <= carry_save_part(code_real, kernel_imag, code_imag, kernel_real, 1'b1);
    end
  end

  // ----------------------------------------------------------------------
  // Spine and repeater registers
  // ----------------------------------------------------------------------

  // The spine register sits at the die centre and each repeater in the
  // channel beside its lane, one register a hop, so every lane sees the
  // same latency. Synthesis must keep all four repeaters.
  logic [63:0]  spine;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      spine_valid <= 1'b0;
    else
      spine_valid <= product_valid;
  end

  for (genvar p = 0; p < 4; p++) begin : g_spine
    always_ff @(posedge gated_clk) begin
      spine[16*p +: 16] <= partial[p][15:0] + partial[p][31:16];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_repeater
    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        lane_ref_valid[l] <= 1'b0;
      else
        lane_ref_valid[l] <= spine_valid;
    end

    (* keep *)
    always_ff @(posedge gated_clk) begin
      lane_ref_data[l] <= spine;
    end
  end

  // ----------------------------------------------------------------------
  // Broadcast latency check
  // ----------------------------------------------------------------------

`ifndef SYNTHESIS
  // The value on the repeaters must be the product of the words the stores
  // put out exactly four cycles before, and all lanes must agree. With the
  // lane's port and operand registers this is cycle 6 of the limit of 7.
  logic [3:0]       check_valid;
  logic [3:0][63:0] check_value;
  logic [63:0]      read_reference;

  always_comb begin
    read_reference = '0;
    for (int b = 0; b < 2; b++) begin
      int code_re;
      int code_im;
      int kernel_re;
      int kernel_im;
      int bin;

      bin       = 2 * tag_pair + b;
      code_re   = int'($signed(code_word[16*bin +: 8]));
      code_im   = int'($signed(code_word[16*bin + 8 +: 8]));
      kernel_re = int'($signed(kernel_word[16*bin +: 8]));
      kernel_im = int'($signed(kernel_word[16*bin + 8 +: 8]));
      read_reference[32*b +: 16]      = 16'(code_re * kernel_re + code_im * kernel_im);
      read_reference[32*b + 16 +: 16] = 16'(code_re * kernel_im - code_im * kernel_re);
    end
  end

  // Checks start at the first reset, since the state before it is random
  logic reset_seen = 1'b0; logic [2:0] reset_low = 3'd0;
  // Seen after four low edges: the synchronizer's plain stages start random
  always @(posedge clk) begin
    reset_low <= rst_n ? 3'd0 : (reset_low == 3'd7 ? reset_low : reset_low + 3'd1);
    if (!rst_n && reset_low >= 3'd3) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= {check_valid[2:0], tag_valid};
      check_value <= {check_value[2:0], read_reference};

      for (int l = 0; l < 4 && reset_seen; l++) begin
        assert (lane_ref_valid[l] === lane_ref_valid[0] && lane_ref_data[l] === lane_ref_data[0])
          else $error("reference broadcast: lane %0d differs from lane 0", l);
        assert (lane_ref_valid[l] == check_valid[3])
          else $error("reference broadcast: lane %0d valid not 4 cycles after the store read", l);
        assert (!lane_ref_valid[l] || lane_ref_data[l] == check_value[3])
          else $error("reference broadcast: lane %0d value %h, store read 4 cycles before gives %h",
                      l, lane_ref_data[l], check_value[3]);
      end
    end
  end
`endif

endmodule
