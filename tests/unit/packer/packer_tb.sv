// ----------------------------------------------------------------------
// packer_tb.sv
// Unit bench of the sample packer handshake
// ----------------------------------------------------------------------

`timescale 1ps/100fs

module packer_tb;

  // ----------------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------------

  logic clk = 1'b0;

  initial begin
    #(2713.9);
    forever #(30517.5) clk = ~clk;
  end

  // ----------------------------------------------------------------------
  // Device
  // ----------------------------------------------------------------------

  logic         rst_n          = 1'b0;
  logic         test_mode      = 1'b0;
  logic         sample_valid   = 1'b0;
  logic [3:0]   sample_i       = '0;
  logic [3:0]   sample_q       = '0;
  logic         capture_enable = 1'b0;
  logic         acknowledge    = 1'b0;
  logic         ready;
  logic         request;
  logic [127:0] word;

  sample_packer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .capture_enable (capture_enable),
    .acknowledge    (acknowledge),
    .ready          (ready),
    .request        (request),
    .word           (word)
  );

  // ----------------------------------------------------------------------
  // Checking
  // ----------------------------------------------------------------------

  int    errors = 0;
  int    checks = 0;
  string phase  = "reset";

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("%t ERROR %s: %s", $time, phase, what);
  endtask

  task automatic expect_true(input string what, input bit condition);
    checks++;
    if (!condition)
      fail(what);
  endtask

  task automatic expect_count(input string what, input int got, input int want);
    checks++;
    if (got != want)
      fail($sformatf("%s: got %0d, expected %0d", what, got, want));
  endtask

  // ----------------------------------------------------------------------
  // Packer model
  // ----------------------------------------------------------------------

  // Capture enable and acknowledge pass two-flop synchronizers, so the
  // value on the pin at one rising edge acts at the second edge after it.
  logic [2:0]   enable_at      = '0;
  logic [2:0]   acknowledge_at = '0;
  logic [127:0] assembly       = '0;
  int           assembled      = 0;
  logic         request_model  = 1'b0;
  logic         request_before = 1'b0;
  logic [127:0] word_before    = '0;
  logic [127:0] held_word      = '0;
  int           held_index     = 0;
  int           words          = 0;
  int           delivered      = 0;
  int           dropped        = 0;
  int           samples_sent   = 0;
  int           spoiled_sample = -1;

  // One rising edge as the packer must have taken it
  task automatic model_edge(input logic in_reset, input logic valid, input logic [7:0] sample);
    logic capture_on;
    logic word_free;
    logic completes;
    logic open_before;

    capture_on  = enable_at[2];
    word_free   = (request_model == acknowledge_at[2]);
    open_before = (request_before != acknowledge_at[2]);
    completes   = 1'b0;

    if (in_reset) begin
      request_model = 1'b0;
      assembled     = 0;
    end else if (!capture_on) begin
      assembled = 0;
    end else if (valid) begin
      if (samples_sent == spoiled_sample)
        sample = sample ^ 8'h01;
      samples_sent++;
      assembly[8 * assembled +: 8] = sample;
      assembled++;
      if (assembled == 16) begin
        completes = 1'b1;
        assembled = 0;
        words++;
        if (word_free) begin
          request_model = ~request_model;
          held_word     = assembly;
          held_index    = words;
          delivered++;
        end else begin
          dropped++;
        end
      end
    end

    // Ready and request
    expect_true($sformatf("ready is %b after an edge %s reset", ready, in_reset ? "in" : "out of"),
                ready === !in_reset);
    checks++;
    if (request !== request_model) begin
      if (completes && !word_free)
        fail($sformatf("word %0d completed under an open request and toggled the request", words));
      else if (completes)
        fail($sformatf("word %0d completed on an idle handshake and was not offered", words));
      else
        fail("request toggled with no word completed");
      request_model = request;
    end

    // Held word
    if (!in_reset) begin
      checks++;
      if (open_before && word !== word_before)
        fail($sformatf("held word %0d changed under an open request", held_index));
      else if (request === request_before && word !== word_before)
        fail("word changed with no request toggle");
    end

    request_before = request;
    word_before    = word;
  endtask

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  int delay_low    = 0;
  int delay_high   = 0;
  bit core_waiting = 1'b0;
  int core_wait    = 0;
  int taken        = 0;
  int taken_index  = 0;

  // The core takes the word with the edge that toggles its acknowledge.
  task automatic core_edge();
    if (request === acknowledge) begin
      core_waiting = 1'b0;
      return;
    end

    if (!core_waiting) begin
      core_waiting = 1'b1;
      core_wait    = $urandom_range(delay_high, delay_low);
    end
    if (core_wait > 0) begin
      core_wait--;
      return;
    end

    checks++;
    if (word !== held_word)
      fail($sformatf("word %0d taken as %h, sent as %h", held_index, word, held_word));
    expect_true($sformatf("word %0d taken after word %0d", held_index, taken_index), held_index > taken_index);
    taken_index  = held_index;
    taken++;
    acknowledge  = ~acknowledge;
    core_waiting = 1'b0;
  endtask

  task automatic core_reset();
    acknowledge  = 1'b0;
    core_waiting = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Sample side
  // ----------------------------------------------------------------------

  localparam int EVERY_EDGE   = 0;
  localparam int EIGHTH_EDGE  = 1;
  localparam int RANDOM_EDGES = 2;

  int pattern    = EVERY_EDGE;
  int edge_count = 0;

  // Inputs change just after the falling edge, half a period clear of the
  // rising edge that samples them.
  task automatic step();
    logic       in_reset;
    logic       valid;
    logic [7:0] sample;

    in_reset       = ~rst_n;
    valid          = sample_valid;
    sample         = {sample_q, sample_i};
    enable_at      = {enable_at[1:0], capture_enable};
    acknowledge_at = {acknowledge_at[1:0], acknowledge};

    @(negedge clk);
    #1;
    edge_count++;
    model_edge(in_reset, valid, sample);
    core_edge();

    case (pattern)
      EVERY_EDGE:  sample_valid = 1'b1;
      EIGHTH_EDGE: sample_valid = (edge_count % 8 == 0);
      default:     sample_valid = 1'($urandom);
    endcase
    {sample_q, sample_i} = 8'($urandom);
  endtask

  task automatic run_steps(input int count);
    repeat (count) step();
  endtask

  task automatic run_words(input int count);
    int target;
    target = words + count;
    while (words < target)
      step();
  endtask

  // ----------------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------------

  localparam int NO_DROPS   = 0;
  localparam int SOME_DROPS = 1;
  localparam int ANY_DROPS  = 2;

  int phase_delivered;
  int phase_dropped;

  task automatic begin_phase(input string name, input int valid_pattern, input int low, input int high);
    phase           = name;
    pattern         = valid_pattern;
    delay_low       = low;
    delay_high      = high;
    phase_delivered = delivered;
    phase_dropped   = dropped;
  endtask

  task automatic end_phase(input int drops);
    int phase_words;
    phase_delivered = delivered - phase_delivered;
    phase_dropped   = dropped - phase_dropped;
    phase_words     = phase_delivered + phase_dropped;
    $display("%s: %0d words, %0d delivered, %0d dropped", phase, phase_words, phase_delivered, phase_dropped);
    expect_true("words delivered", phase_delivered > 0);
    if (drops == SOME_DROPS)
      expect_true("words dropped", phase_dropped > 0);
    else if (drops == NO_DROPS)
      expect_count("words dropped", phase_dropped, 0);
  endtask

  task automatic run_phase(input string name, input int valid_pattern, input int low, input int high,
                           input int count, input int drops);
    begin_phase(name, valid_pattern, low, high);
    run_words(count);
    end_phase(drops);
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($test$plusargs("spoil_sample"))
      spoiled_sample = 100;

    // Reset, then capture
    run_steps(6);
    rst_n = 1'b1;
    run_steps(4);
    capture_enable = 1'b1;

    // Prompt core
    run_phase("prompt core, a sample every edge", EVERY_EDGE, 0, 3, 300, NO_DROPS);
    run_phase("prompt core, a sample every eighth edge", EIGHTH_EDGE, 0, 3, 40, NO_DROPS);

    // Acknowledge near the end of the next word
    begin_phase("acknowledge 10 to 18 edges after the request", EVERY_EDGE, 0, 0);
    for (int delay = 10; delay <= 18; delay++) begin
      delay_low  = delay;
      delay_high = delay;
      run_words(12);
    end
    end_phase(SOME_DROPS);

    // Slow core
    run_phase("core late by more than a word", EVERY_EDGE, 17, 60, 200, SOME_DROPS);
    run_phase("core late by words, a sample every eighth edge", EIGHTH_EDGE, 130, 600, 40, SOME_DROPS);
    run_phase("random samples and delays", RANDOM_EDGES, 0, 80, 300, SOME_DROPS);

    // Capture stopped and restarted inside a word
    begin_phase("capture stopped inside words", EVERY_EDGE, 0, 30);
    for (int r = 0; r < 30; r++) begin
      run_steps($urandom_range(40, 5));
      capture_enable = 1'b0;
      run_steps($urandom_range(8, 1));
      capture_enable = 1'b1;
    end
    end_phase(ANY_DROPS);

    // Packer reset inside a word, the core clearing its side with it
    begin_phase("packer reset inside words", RANDOM_EDGES, 0, 40);
    for (int r = 0; r < 30; r++) begin
      run_steps($urandom_range(120, 5));
      rst_n = 1'b0;
      core_reset();
      run_steps($urandom_range(8, 3));
      rst_n = 1'b1;
    end
    end_phase(ANY_DROPS);

    // Drain
    phase          = "drain";
    capture_enable = 1'b0;
    delay_low      = 0;
    delay_high     = 3;
    run_steps(60);
    expect_true("no request left open", request === acknowledge);

    $display("%0d words: %0d delivered, %0d taken, %0d dropped", words, delivered, taken, dropped);
    if (errors == 0) begin
      $display("PASS packer (%0d checks)", checks);
      $finish;
    end else begin
      $fatal(1, "FAIL packer (%0d errors in %0d checks)", errors, checks);
    end
  end

endmodule
