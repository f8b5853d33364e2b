// ----------------------------------------------------------------------
// phasor_tb.sv
// Unit bench of the phasor lookup over written tables
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module phasor_tb;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int INDICES      = 2048;
  localparam int ENTRIES      = 256;
  localparam int TABLES       = 64;
  localparam int REPORT_LIMIT = 8;
  localparam int SETTLE       = 10;

  // ----------------------------------------------------------------------
  // Lookup modules
  // ----------------------------------------------------------------------

  logic [10:0]        index;
  logic               table_read;
  logic [7:0]         table_addr;
  logic               address_swap;
  logic [1:0]         address_quarter;
  logic [31:0]        table_rdata;
  logic               unit;
  logic               swap;
  logic [1:0]         quarter;
  logic signed [15:0] re;
  logic signed [15:0] im;

  phasor_address u_address (
    .index      (index),
    .table_read (table_read),
    .table_addr (table_addr),
    .swap       (address_swap),
    .quarter    (address_quarter)
  );

  phasor_rotate u_rotate (
    .table_rdata (table_rdata),
    .unit        (unit),
    .swap        (swap),
    .quarter     (quarter),
    .re          (re),
    .im          (im)
  );

  // ----------------------------------------------------------------------
  // Tables
  // ----------------------------------------------------------------------

  logic [31:0] entries [ENTRIES];
  int          errors   = 0;
  int          compared = 0;

  // -32768 is left out, because the lookup's negation of it overflows.
  function automatic logic [15:0] random_part();
    return 16'($urandom_range(65534) - 32767);
  endfunction

  function automatic logic [15:0] corner_part();
    logic [15:0] corners [8] = '{16'h7FFF, 16'h8001, 16'h4000, 16'hC000,
                                 16'h0001, 16'hFFFF, 16'h0000, 16'h2D41};
    return corners[$urandom_range(7)];
  endfunction

  // Table 0 holds corner parts and the others random parts of full range
  task automatic fill_table(int number);
    for (int e = 0; e < ENTRIES; e++) begin
      if (number == 0) begin
        entries[e] = {corner_part(), corner_part()};
      end else begin
        entries[e] = {random_part(), random_part()};
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Reference lookup
  // ----------------------------------------------------------------------

  // G(m) from the table words
  task automatic lookup_reference(input  logic [10:0] m,
                                  output int          expected_re,
                                  output int          expected_im,
                                  output int          entry);
    int quarter_turns;
    int offset;
    int angle;
    int sine;
    int cosine;
    int turned;

    quarter_turns = int'(m[10:9]);
    offset        = int'(m[8:0]);

    if (offset == 0) begin
      entry       = -1;
      expected_re = 16384;
      expected_im = 0;
    end else begin
      angle  = (offset <= 256) ? offset : 512 - offset;
      entry  = angle - 1;
      cosine = int'($signed(entries[entry][15:0]));
      sine   = int'($signed(entries[entry][31:16]));
      if (offset <= 256) begin
        expected_re = cosine;
        expected_im = -sine;
      end else begin
        expected_re = sine;
        expected_im = -cosine;
      end
    end

    // One quarter turn maps (a, b) to (b, -a)
    for (int turn = 0; turn < quarter_turns; turn++) begin
      turned      = expected_re;
      expected_re = expected_im;
      expected_im = -turned;
    end
  endtask

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  task automatic report(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s", text);
    end
  endtask

  task automatic check_index(int number, logic [10:0] m);
    int expected_re;
    int expected_im;
    int entry;

    lookup_reference(m, expected_re, expected_im, entry);

    // Rotation inputs as the address stage sets them
    // A unit phasor gets random read data, because the macro's output is
    // unknown after a cycle without a read and must not reach the phasor.
    index       = m;
    unit        = (entry < 0);
    swap        = (int'(m[8:0]) > 256);
    quarter     = m[10:9];
    table_rdata = (entry < 0) ? $urandom() : entries[entry];
    #SETTLE;

    compared++;

    if (table_read !== (entry >= 0) || address_swap !== swap || address_quarter !== quarter ||
        (entry >= 0 && table_addr !== 8'(entry))) begin
      report($sformatf("table %0d index %0d: address read %b entry %0d swap %b quarter %0d, expected read %b entry %0d swap %b quarter %0d",
                       number, m, table_read, table_addr, address_swap, address_quarter,
                       entry >= 0, entry, swap, quarter));
    end

    if (re !== 16'(expected_re) || im !== 16'(expected_im)) begin
      report($sformatf("table %0d index %0d word %08h: phasor (%0d, %0d), expected (%0d, %0d)",
                       number, m, table_rdata, re, im, expected_re, expected_im));
    end
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int number = 0; number < TABLES; number++) begin
      fill_table(number);
      for (int m = 0; m < INDICES; m++) begin
        check_index(number, 11'(m));
      end
    end

    if (errors != 0) begin
      $fatal(1, "unit-phasor: FAIL, %0d errors in %0d lookups of %0d tables (seed %0d)",
             errors, compared, TABLES, seed);
    end
    $display("unit-phasor: PASS, %0d lookups of %0d tables (seed %0d)", compared, TABLES, seed);
    $finish;
  end

endmodule
