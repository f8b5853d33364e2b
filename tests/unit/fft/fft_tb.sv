// ----------------------------------------------------------------------
// fft_tb.sv
// Unit bench of the lane's FFT engine
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module fft_tb;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int     PERIOD        = 909;
  localparam int     WORDS         = 1024;
  localparam int     PHASORS       = 2048;
  localparam int     BANKS         = 4;
  localparam int     STAGES        = 11;
  localparam longint STAGE_CYCLES  = 525;
  localparam int     MAX_CASES     = 16;
  localparam longint TRANSFORM     = 5775;
  localparam int     BANK_ACCESSES = 11 * 2 * WORDS;
  localparam int     BANK_WRITES   = 11 * WORDS;
  localparam int     DONE_TIMEOUT  = 6000;
  localparam int     REPORT_LIMIT  = 8;

  // ----------------------------------------------------------------------
  // Engine and memories
  // ----------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst_n;
  logic             start;
  logic             inverse;
  logic             busy;
  logic             done;
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;
  logic             table_ce;
  logic [7:0]       table_addr;
  logic [31:0]      table_rdata;

  always #(PERIOD / 2) clk = ~clk;

  fft_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .inverse     (inverse),
    .busy        (busy),
    .done        (done),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata),
    .table_ce    (table_ce),
    .table_addr  (table_addr),
    .table_rdata (table_rdata)
  );

  // Bench port
  // The bench reaches the macros through one multiplexer level, as the
  // lane does, to load and read back the buffer while the engine is idle.
  logic             bench_mode;
  logic [3:0]       bench_ce;
  logic             bench_we;
  logic [7:0]       bench_addr;
  logic [63:0]      bench_wdata;
  logic             bench_table_ce;
  logic [7:0]       bench_table_addr;
  logic [31:0]      bench_table_wdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bench_mode ? bench_ce[b]  : bank_ce[b]),
      .we    (bench_mode ? bench_we     : bank_we[b]),
      .addr  (bench_mode ? bench_addr   : bank_addr[b]),
      .wdata (bench_mode ? bench_wdata  : bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  sram_256x32 u_table (
    .clk   (clk),
    .ce    (bench_mode ? bench_table_ce    : table_ce),
    .we    (bench_mode),
    .addr  (bench_mode ? bench_table_addr  : table_addr),
    .wdata (bench_table_wdata),
    .rdata (table_rdata)
  );

  // ----------------------------------------------------------------------
  // Phasor lookup alone
  // ----------------------------------------------------------------------

  // The engine's twiddles use quarters 0, 2 and 3 only, so the lookup
  // modules are also checked alone over every index.
  logic               phasor_check = 1'b0;
  logic [10:0]        phasor_index;
  logic               phasor_read;
  logic [7:0]         phasor_table_addr;
  logic               phasor_swap;
  logic [1:0]         phasor_quarter;
  logic [31:0]        phasor_rdata;
  logic               turn_unit;
  logic               turn_swap;
  logic [1:0]         turn_quarter;
  logic signed [15:0] phasor_re;
  logic signed [15:0] phasor_im;

  phasor_address u_phasor_address (
    .index      (phasor_index),
    .table_read (phasor_read),
    .table_addr (phasor_table_addr),
    .swap       (phasor_swap),
    .quarter    (phasor_quarter)
  );

  sram_256x32 u_phasor_table (
    .clk   (clk),
    .ce    (bench_table_ce | (phasor_check & phasor_read)),
    .we    (bench_table_ce),
    .addr  (bench_table_ce ? bench_table_addr : phasor_table_addr),
    .wdata (bench_table_wdata),
    .rdata (phasor_rdata)
  );

  always @(posedge clk) begin
    turn_unit    <= ~phasor_read;
    turn_swap    <= phasor_swap;
    turn_quarter <= phasor_quarter;
  end

  phasor_rotate u_phasor_rotate (
    .table_rdata (phasor_rdata),
    .unit        (turn_unit),
    .swap        (turn_swap),
    .quarter     (turn_quarter),
    .re          (phasor_re),
    .im          (phasor_im)
  );

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  string       vectors;
  logic [31:0] plan [0:MAX_CASES+2];
  logic [31:0] table_entries [0:255];
  logic [31:0] phasor_expected [0:PHASORS-1];
  logic [63:0] stimulus [0:WORDS-1];
  logic [63:0] expected [0:WORDS-1];
  logic [31:0] bank_writes_expected [0:2*STAGES*BANKS-1];
  int          errors   = 0;
  int          compared = 0;

  function automatic logic [1:0] bank_of(int word);
    logic [9:0] address;

    address = 10'(word);
    return {^(address & 10'h2AA), ^(address & 10'h155)};
  endfunction

  // ----------------------------------------------------------------------
  // Bench port tasks
  // ----------------------------------------------------------------------

  task automatic load_table();
    for (int e = 0; e < 256; e++) begin
      @(negedge clk);
      bench_table_ce    = 1'b1;
      bench_table_addr  = 8'(e);
      bench_table_wdata = table_entries[e];
    end
    @(negedge clk);
    bench_table_ce = 1'b0;
  endtask

  task automatic check_phasors();
    for (int m = 0; m < PHASORS; m++) begin
      @(negedge clk);
      phasor_check = 1'b1;
      phasor_index = 11'(m);
      @(negedge clk);
      if ({phasor_im, phasor_re} !== phasor_expected[m]) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("MISMATCH phasor %0d: %04h %04h, expected %08h", m, phasor_im, phasor_re, phasor_expected[m]);
        end
      end
    end
    phasor_check = 1'b0;
  endtask

  task automatic load_buffer();
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      bench_ce                = '0;
      bench_ce[bank_of(word)] = 1'b1;
      bench_we                = 1'b1;
      bench_addr              = 8'(word >> 2);
      bench_wdata             = stimulus[word];
    end
    @(negedge clk);
    bench_ce = '0;
    bench_we = 1'b0;
  endtask

  task automatic check_buffer(int number, int step);
    logic [63:0] word_read;

    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk);
      bench_ce                = '0;
      bench_ce[bank_of(word)] = 1'b1;
      bench_we                = 1'b0;
      bench_addr              = 8'(word >> 2);
      @(negedge clk);
      bench_ce  = '0;
      word_read = bank_rdata[bank_of(word)];
      compared++;
      if (word_read !== expected[word]) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("MISMATCH case %0d transform %0d word %0d: read %016h, expected %016h",
                   number, step, word, word_read, expected[word]);
        end
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Access monitor
  // ----------------------------------------------------------------------

  // Counts the engine's accesses of one transform, from start to done
  logic   monitoring = 1'b0;
  longint cycle      = 0;
  longint first_access;
  longint last_write;
  longint done_cycle;
  int     accesses;
  int     writes;
  int     table_reads;
  int     done_pulses;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (monitoring && !bench_mode) begin
      if ((bank_we & ~bank_ce) != '0) begin
        errors++;
        $display("ERROR cycle %0d: write enable without chip enable, ce %b we %b", cycle, bank_ce, bank_we);
      end
      if (bank_ce != '0 && first_access < 0) begin
        first_access = cycle;
      end
      if (bank_we != '0) begin
        last_write = cycle;
      end
      count_writes();
      accesses    += $countones(bank_ce);
      writes      += $countones(bank_we);
      table_reads += int'(table_ce);
      if (done) begin
        done_pulses++;
        done_cycle = cycle;
        if (busy) begin
          errors++;
          $display("ERROR cycle %0d: busy with done", cycle);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Write monitor
  // ----------------------------------------------------------------------

  // Writes are counted at the macro pins, chip enable with write enable,
  // so that a write enable left on through a read counts as a write.
  logic [BANKS-1:0] sram_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    assign sram_write[b] = g_bank[b].u_bank.ce & g_bank[b].u_bank.we;
  end

  int stage_writes [STAGES][BANKS];
  int stray_writes;

  task automatic clear_writes();
    foreach (stage_writes[s, b]) begin
      stage_writes[s][b] = 0;
    end
    stray_writes = 0;
  endtask

  // Stage s holds the cycles from 525 s after the first read
  function automatic void count_writes();
    longint stage;

    if (sram_write == '0) begin
      return;
    end
    stage = first_access < 0 ? -1 : (cycle - first_access) / STAGE_CYCLES;
    for (int b = 0; b < BANKS; b++) begin
      if (sram_write[b]) begin
        if (stage < 0 || stage >= STAGES) begin
          stray_writes++;
        end else begin
          stage_writes[int'(stage)][b]++;
        end
      end
    end
  endfunction

  task automatic check_writes(int number, int step, logic run_inverse);
    int reported;

    reported = 0;
    for (int b = 0; b < BANKS; b++) begin
      int total;
      int total_expected;
      int wrong_stage;

      total          = 0;
      total_expected = 0;
      wrong_stage    = -1;
      for (int s = 0; s < STAGES; s++) begin
        int wanted;

        wanted          = int'(bank_writes_expected[(int'(run_inverse) * STAGES + s) * BANKS + b]);
        total          += stage_writes[s][b];
        total_expected += wanted;
        if (stage_writes[s][b] != wanted && wrong_stage < 0) begin
          wrong_stage = s;
        end
      end
      if (wrong_stage >= 0) begin
        errors++;
        if (reported < REPORT_LIMIT) begin
          $display("ERROR case %0d transform %0d: bank %0d written %0d times, bank map %0d; stage %0d %0d, bank map %0d",
                   number, step, b, total, total_expected, wrong_stage, stage_writes[wrong_stage][b],
                   bank_writes_expected[(int'(run_inverse) * STAGES + wrong_stage) * BANKS + b]);
          reported++;
        end
      end
    end
    if (stray_writes != 0) begin
      errors++;
      $display("ERROR case %0d transform %0d: %0d writes outside the stages", number, step, stray_writes);
    end
  endtask

  task automatic transform(int number, int step, logic run_inverse, int reads_expected, logic disturb);
    int waited;

    first_access = -1;
    last_write   = -1;
    done_cycle   = -1;
    accesses     = 0;
    writes       = 0;
    table_reads  = 0;
    done_pulses  = 0;
    clear_writes();
    monitoring   = 1'b1;

    @(negedge clk);
    start   = 1'b1;
    inverse = run_inverse;
    @(negedge clk);
    start   = 1'b0;
    inverse = 1'b0;

    // A start while busy must be ignored
    if (disturb) begin
      repeat (1000) @(negedge clk);
      start   = 1'b1;
      inverse = ~run_inverse;
      @(negedge clk);
      start   = 1'b0;
      inverse = 1'b0;
    end

    waited = 0;
    while (done_pulses == 0 && waited < DONE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    monitoring = 1'b0;

    if (done_pulses != 1 || last_write - first_access + 1 != TRANSFORM || done_cycle != last_write + 1 ||
        accesses != BANK_ACCESSES || writes != BANK_WRITES || table_reads != reads_expected) begin
      errors++;
      $display("ERROR case %0d transform %0d: done %0d, span %0d, done after %0d, accesses %0d, writes %0d, table reads %0d",
               number, step, done_pulses, last_write - first_access + 1, done_cycle - last_write,
               accesses, writes, table_reads);
    end else begin
      $display("case %0d transform %0d (%s): %0d cycles from first read to last write, done %0d cycle later",
               number, step, run_inverse ? "inverse" : "forward", last_write - first_access + 1,
               done_cycle - last_write);
    end
    check_writes(number, step, run_inverse);
  endtask

  // Back to back
  // The second start comes in the cycle of the first done, the earliest
  // that the engine accepts.
  task automatic wait_done();
    int waited;

    waited = 0;
    while (!done && waited < DONE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!done) begin
      errors++;
      $display("ERROR no done within %0d cycles", DONE_TIMEOUT);
    end
  endtask

  task automatic transform_pair(logic first_inverse, logic second_inverse);
    @(negedge clk);
    start   = 1'b1;
    inverse = first_inverse;
    @(negedge clk);
    start   = 1'b0;
    wait_done();
    start   = 1'b1;
    inverse = second_inverse;
    @(negedge clk);
    start   = 1'b0;
    inverse = 1'b0;
    wait_done();
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    int cases;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=<folder>");
    end
    $readmemh({vectors, "/plan.hex"}, plan);
    $readmemh({vectors, "/table.hex"}, table_entries);
    $readmemh({vectors, "/phasors.hex"}, phasor_expected);
    $readmemh({vectors, "/bank_writes.hex"}, bank_writes_expected);
    cases = int'(plan[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "plan of %0d cases", cases);
    end

    rst_n          = 1'b0;
    start          = 1'b0;
    inverse        = 1'b0;
    bench_mode     = 1'b1;
    bench_ce       = '0;
    bench_we       = 1'b0;
    bench_table_ce = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    load_table();
    check_phasors();

    for (int number = 0; number < cases; number++) begin
      logic [31:0] descriptor;

      descriptor = plan[3 + number];
      $readmemh($sformatf("%s/case%0d_input.hex", vectors, number), stimulus);
      load_buffer();

      for (int step = 0; step < int'(descriptor[3:0]); step++) begin
        logic run_inverse;

        run_inverse = descriptor[8 + step];
        $readmemh($sformatf("%s/case%0d_expect%0d.hex", vectors, number, step), expected);
        bench_mode = 1'b0;
        transform(number, step, run_inverse, int'(run_inverse ? plan[2] : plan[1]), number == 0 && step == 0);
        bench_mode = 1'b1;
        check_buffer(number, step);
      end
    end

    // Case 0 again, its two transforms back to back
    if (plan[3][3:0] != 4'd2) begin
      $fatal(1, "case 0 needs two transforms");
    end
    $readmemh({vectors, "/case0_input.hex"}, stimulus);
    $readmemh({vectors, "/case0_expect1.hex"}, expected);
    load_buffer();
    bench_mode = 1'b0;
    transform_pair(plan[3][8], plan[3][9]);
    bench_mode = 1'b1;
    check_buffer(0, 1);
    $display("case 0 again: both transforms back to back");

    if (errors != 0) begin
      $fatal(1, "unit-fft: FAIL, %0d errors in %0d words and %0d phasors", errors, compared, PHASORS);
    end
    $display("unit-fft: PASS, %0d words of %0d cases and %0d phasors", compared, cases, PHASORS);
    $finish;
  end

endmodule
