// ----------------------------------------------------------------------
// fft_engine.sv
// In-place 2,048-point transform of one working buffer
// ----------------------------------------------------------------------

module fft_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             inverse,
  output logic             busy,
  output logic             done,
  output logic [3:0]       bank_ce,
  output logic [3:0]       bank_we,
  output logic [3:0][7:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata,
  input  logic [3:0][63:0] bank_rdata,
  output logic             table_ce,
  output logic [7:0]       table_addr,
  input  logic [31:0]      table_rdata
);

  // ----------------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------------

  localparam int          STAGES          = 11;
  localparam int          READ_CYCLES     = 512;
  localparam int          LATENCY         = 13;
  localparam int          STAGE_CYCLES    = READ_CYCLES + LATENCY;
  localparam logic [10:0] INV_SCALE       = 11'b101_0101_0101;

  // Read to write: macro and fetch register, operand wait, butterfly,
  // result wait and write data register
  localparam int          FETCH_CYCLES    = 2;
  localparam int          OPERAND_WAIT    = 2;
  localparam int          BUTTERFLY_DEPTH = 4;
  localparam int          RESULT_WAIT     = LATENCY - FETCH_CYCLES - OPERAND_WAIT - BUTTERFLY_DEPTH - 1;

  logic       running;
  logic       inverse_run;
  logic [3:0] stage;
  logic [9:0] count;
  logic       stage_end;
  logic       finishing;
  logic       finished;

  assign stage_end = (count == 10'(STAGE_CYCLES - 1));
  assign finishing = running && stage_end && (stage == 4'(STAGES - 1));

  // Busy covers the last write, and done follows it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      running     <= 1'b0;
      inverse_run <= 1'b0;
      stage       <= '0;
      count       <= '0;
      finished    <= 1'b0;
      done        <= 1'b0;
    end else begin
      finished <= finishing;
      done     <= finished;

      if (start && !busy) begin
        busy        <= 1'b1;
        running     <= 1'b1;
        inverse_run <= inverse;
        stage       <= '0;
        count       <= '0;
      end else if (running) begin
        count <= stage_end ? '0 : count + 10'd1;
        if (stage_end && !finishing) begin
          stage <= stage + 4'd1;
        end
        if (finishing) begin
          running <= 1'b0;
        end
      end

      if (finished) begin
        busy <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage decode
  // ----------------------------------------------------------------------

  // The datapath takes these straight from the stage counter. A stage's
  // last write leaves the pipeline before the next stage's first read, so
  // no stage sees another's settings.
  logic       forward_run;
  logic       last_stage;
  logic [3:0] flip;
  logic [3:0] twiddle_shift;
  logic       rotate;
  logic       scaled;

  assign forward_run = ~inverse_run;
  assign last_stage  = (stage == 4'(STAGES - 1));

  always_comb begin
    if (inverse_run) begin
      flip          = last_stage ? 4'd9 : stage;
      twiddle_shift = 4'd10 - stage;
      rotate        = last_stage;
      scaled        = INV_SCALE[stage];
    end else begin
      flip          = last_stage ? 4'd0 : 4'd9 - stage;
      twiddle_shift = stage;
      rotate        = ~last_stage;
      scaled        = 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Bank ports
  // ----------------------------------------------------------------------

  logic       read_valid;
  logic       write_valid;
  logic [8:0] write_cycle;
  logic [9:0] read_first;
  logic [9:0] read_second;
  logic [1:0] read_first_bank;
  logic [1:0] read_second_bank;
  logic [9:0] write_first;
  logic [9:0] write_second;
  logic [1:0] write_first_bank;
  logic [1:0] write_second_bank;

  assign read_valid  = running && (count < 10'(READ_CYCLES));
  assign write_valid = running && (count >= 10'(LATENCY));
  assign write_cycle = 9'(count - 10'(LATENCY));

  fft_address u_read_address (
    .cycle       (count[8:0]),
    .flip        (flip),
    .first       (read_first),
    .second      (read_second),
    .first_bank  (read_first_bank),
    .second_bank (read_second_bank)
  );

  fft_address u_write_address (
    .cycle       (write_cycle),
    .flip        (flip),
    .first       (write_first),
    .second      (write_second),
    .first_bank  (write_first_bank),
    .second_bank (write_second_bank)
  );

  logic [3:0] read_first_hit;
  logic [3:0] read_second_hit;
  logic [3:0] write_first_hit;
  logic [3:0] write_second_hit;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_first_hit[b]   = read_valid && (read_first_bank == 2'(b));
      read_second_hit[b]  = read_valid && (read_second_bank == 2'(b));
      write_first_hit[b]  = write_valid && (write_first_bank == 2'(b));
      write_second_hit[b] = write_valid && (write_second_bank == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_first_hit | read_second_hit | write_first_hit | write_second_hit;
      bank_we <= write_first_hit | write_second_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_addr[b] <= read_first_hit[b]  ? read_first[9:2]  :
                      read_second_hit[b] ? read_second[9:2] :
                      write_first_hit[b] ? write_first[9:2] :
                                           write_second[9:2];
    end
  end

  // ----------------------------------------------------------------------
  // Bank exclusion
  // ----------------------------------------------------------------------

  logic bank_conflict;

  assign bank_conflict = |((read_first_hit  & read_second_hit)  |
                           (read_first_hit  & write_first_hit)  |
                           (read_first_hit  & write_second_hit) |
                           (read_second_hit & write_first_hit)  |
                           (read_second_hit & write_second_hit) |
                           (write_first_hit & write_second_hit));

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
      assert (!bank_conflict);
    end
  end
`endif

  // ----------------------------------------------------------------------
  // Twiddle lookup
  // ----------------------------------------------------------------------

  // Index
  // The twiddle of the first butterfly is W^t with t = (a1 << (10 - k)) mod
  // 1024. The inverse reads W^-t, which equals conj(W^t) for every entry.
  logic        twiddle_request;
  logic [9:0]  twiddle_address;
  logic [9:0]  twiddle_angle;
  logic        index_valid;
  logic [10:0] twiddle_index;

  assign twiddle_angle = twiddle_address << twiddle_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_request <= 1'b0;
      index_valid     <= 1'b0;
    end else begin
      twiddle_request <= read_valid;
      index_valid     <= twiddle_request;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_address <= read_first;
    twiddle_index   <= inverse_run ? 11'd0 - {1'b0, twiddle_angle} : {1'b0, twiddle_angle};
  end

  // Table read
  logic       index_read;
  logic [7:0] index_table_addr;
  logic       index_swap;
  logic [1:0] index_quarter;

  phasor_address u_phasor_address (
    .index      (twiddle_index),
    .table_read (index_read),
    .table_addr (index_table_addr),
    .swap       (index_swap),
    .quarter    (index_quarter)
  );

  logic       lookup_unit;
  logic       lookup_swap;
  logic [1:0] lookup_quarter;
  logic       turn_unit;
  logic       turn_swap;
  logic [1:0] turn_quarter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= 1'b0;
    end else begin
      table_ce <= index_valid && index_read;
    end
  end

  always_ff @(posedge clk) begin
    table_addr     <= index_table_addr;
    lookup_unit    <= ~index_read;
    lookup_swap    <= index_swap;
    lookup_quarter <= index_quarter;
    turn_unit      <= lookup_unit;
    turn_swap      <= lookup_swap;
    turn_quarter   <= lookup_quarter;
  end

  // Phasor
  logic signed [15:0] phasor_re;
  logic signed [15:0] phasor_im;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  phasor_rotate u_phasor_rotate (
    .table_rdata (table_rdata),
    .unit        (turn_unit),
    .swap        (turn_swap),
    .quarter     (turn_quarter),
    .re          (phasor_re),
    .im          (phasor_im)
  );

  always_ff @(posedge clk) begin
    twiddle_re <= phasor_re;
    twiddle_im <= phasor_im;
  end

  // Booth digits, shared by both butterflies
  logic [7:0] re_negative;
  logic [7:0] re_one;
  logic [7:0] re_two;
  logic [7:0] im_negative;
  logic [7:0] im_one;
  logic [7:0] im_two;
  logic [7:0] digit_re_negative;
  logic [7:0] digit_re_one;
  logic [7:0] digit_re_two;
  logic [7:0] digit_im_negative;
  logic [7:0] digit_im_one;
  logic [7:0] digit_im_two;

  fft_booth_encode u_booth_re (
    .value    (twiddle_re),
    .negative (re_negative),
    .one      (re_one),
    .two      (re_two)
  );

  fft_booth_encode u_booth_im (
    .value    (twiddle_im),
    .negative (im_negative),
    .one      (im_one),
    .two      (im_two)
  );

  always_ff @(posedge clk) begin
    digit_re_negative <= re_negative;
    digit_re_one      <= re_one;
    digit_re_two      <= re_two;
    digit_im_negative <= im_negative;
    digit_im_one      <= im_one;
    digit_im_two      <= im_two;
  end

  // ----------------------------------------------------------------------
  // Operands
  // ----------------------------------------------------------------------

  logic [1:0]                      port_first_bank;
  logic [1:0]                      port_second_bank;
  logic [1:0]                      fetch_first_bank;
  logic [1:0]                      fetch_second_bank;
  logic [127:0]                    fetched;
  logic [OPERAND_WAIT-1:0][127:0]  operand_line;
  logic [127:0]                    operands;

  always_ff @(posedge clk) begin
    port_first_bank   <= read_first_bank;
    port_second_bank  <= read_second_bank;
    fetch_first_bank  <= port_first_bank;
    fetch_second_bank <= port_second_bank;
    fetched           <= {bank_rdata[fetch_second_bank], bank_rdata[fetch_first_bank]};
    operand_line      <= {operand_line[OPERAND_WAIT-2:0], fetched};
  end

  assign operands = operand_line[OPERAND_WAIT-1];

  // ----------------------------------------------------------------------
  // Butterflies
  // ----------------------------------------------------------------------

  // The first butterfly runs on word a1 and the second on word a2, whose
  // twiddle is a quarter turn from the first in every rotated stage.
  logic [31:0] first_upper;
  logic [31:0] first_lower;
  logic [31:0] second_upper;
  logic [31:0] second_lower;

  fft_butterfly u_butterfly_first (
    .clk                 (clk),
    .forward             (forward_run),
    .rotate              (1'b0),
    .scaled              (scaled),
    .operands            (operands[63:0]),
    .twiddle_re_negative (digit_re_negative),
    .twiddle_re_one      (digit_re_one),
    .twiddle_re_two      (digit_re_two),
    .twiddle_im_negative (digit_im_negative),
    .twiddle_im_one      (digit_im_one),
    .twiddle_im_two      (digit_im_two),
    .upper               (first_upper),
    .lower               (first_lower)
  );

  fft_butterfly u_butterfly_second (
    .clk                 (clk),
    .forward             (forward_run),
    .rotate              (rotate),
    .scaled              (scaled),
    .operands            (operands[127:64]),
    .twiddle_re_negative (digit_re_negative),
    .twiddle_re_one      (digit_re_one),
    .twiddle_re_two      (digit_re_two),
    .twiddle_im_negative (digit_im_negative),
    .twiddle_im_one      (digit_im_one),
    .twiddle_im_two      (digit_im_two),
    .upper               (second_upper),
    .lower               (second_lower)
  );

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  // Re-pairing
  // Word a1 takes both upper outputs and word a2 both lower ones, which are
  // the next stage's pairs. The last stage keeps each butterfly's pair.
  logic [63:0]                    result_first;
  logic [63:0]                    result_second;
  logic [RESULT_WAIT-1:0][127:0]  result_line;
  logic [63:0]                    write_first_word;
  logic [63:0]                    write_second_word;

  assign result_first  = last_stage ? {first_lower, first_upper}   : {second_upper, first_upper};
  assign result_second = last_stage ? {second_lower, second_upper} : {second_lower, first_lower};

  always_ff @(posedge clk) begin
    result_line <= {result_line[RESULT_WAIT-2:0], result_second, result_first};
  end

  assign write_first_word  = result_line[RESULT_WAIT-1][63:0];
  assign write_second_word = result_line[RESULT_WAIT-1][127:64];

  // Write data
  // Banks 0 and 3 share one register and banks 1 and 2 the other, because
  // the two banks written in a cycle always differ in bank parity.
  logic        first_bank_odd;
  logic [63:0] write_data_even;
  logic [63:0] write_data_odd;

  assign first_bank_odd = ^write_first_bank;

  always_ff @(posedge clk) begin
    write_data_even <= first_bank_odd ? write_second_word : write_first_word;
    write_data_odd  <= first_bank_odd ? write_first_word  : write_second_word;
  end

  assign bank_wdata[0] = write_data_even;
  assign bank_wdata[1] = write_data_odd;
  assign bank_wdata[2] = write_data_odd;
  assign bank_wdata[3] = write_data_even;

endmodule
