// ----------------------------------------------------------------------
// lane_tb.sv
// Unit testbench of the acquisition lane
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module lane_tb;

  import lane_pkg::*;

  localparam int TIMEOUT = 20000;

  // ----------------------------------------------------------------------
  // Lane
  // ----------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        cmd_valid;
  logic [2:0]  cmd_op;
  logic [40:0] cmd_arg;
  logic        cmd_done;
  logic        blk_valid;
  logic [15:0] blk_data;
  logic        ref_valid;
  logic [63:0] ref_data;
  logic        spec_valid;
  logic [63:0] spec_data;
  logic        mag_valid;
  logic [31:0] mag_data;
  logic [3:0]  scan_out;

  acq_lane dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_arg    (cmd_arg),
    .cmd_done   (cmd_done),
    .blk_valid  (blk_valid),
    .blk_data   (blk_data),
    .ref_valid  (ref_valid),
    .ref_data   (ref_data),
    .spec_valid (spec_valid),
    .spec_data  (spec_data),
    .mag_valid  (mag_valid),
    .mag_data   (mag_data),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .test_mode  (1'b0)
  );

  always #455 core_clk = ~core_clk;

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  string       test;
  string       folder;
  int          errors = 0;
  logic [31:0] tables    [256];
  logic [63:0] params    [64];
  logic [15:0] blk       [4096];
  logic [63:0] ref_beats [2048];
  logic [63:0] preload_a [1024];
  logic [63:0] preload_b [1024];
  logic [63:0] expect_a  [4096];
  logic [63:0] expect_b  [4096];
  logic [31:0] expect_mag  [2048];
  logic [63:0] expect_spec [16384];

  function automatic string path(string name);
    return {folder, "/", name};
  endfunction

  // ----------------------------------------------------------------------
  // Buffer back door
  // ----------------------------------------------------------------------

  function automatic int bank_of(int word);
    logic [3:0] select;
    select = bank_select(10'(word));
    for (int b = 0; b < 4; b++) begin
      if (select[b]) begin
        return b;
      end
    end
    return 0;
  endfunction

  function automatic logic [63:0] peek(bit buffer_b, int word);
    int row;
    row = word >> 2;
    case ({buffer_b, 2'(bank_of(word))})
      3'd0:    return dut.u_buffer_a.g_bank[0].u_sram.u_macro.mem[row];
      3'd1:    return dut.u_buffer_a.g_bank[1].u_sram.u_macro.mem[row];
      3'd2:    return dut.u_buffer_a.g_bank[2].u_sram.u_macro.mem[row];
      3'd3:    return dut.u_buffer_a.g_bank[3].u_sram.u_macro.mem[row];
      3'd4:    return dut.u_buffer_b.g_bank[0].u_sram.u_macro.mem[row];
      3'd5:    return dut.u_buffer_b.g_bank[1].u_sram.u_macro.mem[row];
      3'd6:    return dut.u_buffer_b.g_bank[2].u_sram.u_macro.mem[row];
      default: return dut.u_buffer_b.g_bank[3].u_sram.u_macro.mem[row];
    endcase
  endfunction

  task automatic poke(bit buffer_b, int word, logic [63:0] value);
    int row;
    row = word >> 2;
    case ({buffer_b, 2'(bank_of(word))})
      3'd0:    dut.u_buffer_a.g_bank[0].u_sram.u_macro.mem[row] = value;
      3'd1:    dut.u_buffer_a.g_bank[1].u_sram.u_macro.mem[row] = value;
      3'd2:    dut.u_buffer_a.g_bank[2].u_sram.u_macro.mem[row] = value;
      3'd3:    dut.u_buffer_a.g_bank[3].u_sram.u_macro.mem[row] = value;
      3'd4:    dut.u_buffer_b.g_bank[0].u_sram.u_macro.mem[row] = value;
      3'd5:    dut.u_buffer_b.g_bank[1].u_sram.u_macro.mem[row] = value;
      3'd6:    dut.u_buffer_b.g_bank[2].u_sram.u_macro.mem[row] = value;
      default: dut.u_buffer_b.g_bank[3].u_sram.u_macro.mem[row] = value;
    endcase
  endtask

  task automatic preload();
    $readmemh(path("preload_a.hex"), preload_a);
    $readmemh(path("preload_b.hex"), preload_b);
    for (int w = 0; w < 1024; w++) begin
      poke(1'b0, w, preload_a[w]);
      poke(1'b1, w, preload_b[w]);
    end
  endtask

  task automatic check_buffers(string step, int first);
    int wrong;
    wrong = 0;
    for (int w = 0; w < 1024; w++) begin
      for (int b = 0; b < 2; b++) begin
        logic [63:0] seen;
        logic [63:0] wanted;
        seen   = peek(b[0], w);
        wanted = b ? expect_b[first + w] : expect_a[first + w];
        if (seen !== wanted) begin
          if (wrong < 5) begin
            $display("  %s: buffer %s word %0d is %016h, model %016h", step, b ? "B" : "A", w, seen, wanted);
          end
          wrong++;
        end
      end
    end
    $display("  %s: %0d of 2048 words differ from the model", step, wrong);
    errors += wrong;
  endtask

  // ----------------------------------------------------------------------
  // Buffer clock gates
  // ----------------------------------------------------------------------

  // Bit 0 buffer A, bit 1 buffer B
  function automatic logic [1:0] buffers_used(logic [2:0] op, logic [40:0] arg);
    case (op)
      OP_LOAD, OP_PRODUCT, OP_POST: return 2'b11;
      OP_FFT:                       return arg[0] ? 2'b10 : 2'b01;
      OP_SPEC:                      return arg[1:0] == SOURCE_A ? 2'b01 :
                                           arg[1:0] == SOURCE_B ? 2'b10 : 2'b00;
      default:                      return 2'b00;
    endcase
  endfunction

  function automatic string command_name(logic [2:0] op, logic [40:0] arg);
    case (op)
      OP_TABLE:   return "TABLE";
      OP_CARRIER: return "CARRIER";
      OP_RATE:    return "RATE";
      OP_LOAD:    return "LOAD";
      OP_FFT:     return $sformatf("%s %s", arg[1] ? "IFFT" : "FFT", arg[0] ? "B" : "A");
      OP_PRODUCT: return "PRODUCT";
      OP_POST:    return "POST";
      default:    return $sformatf("SPEC source %0d", arg[1:0]);
    endcase
  endfunction

  // A gate's enable is next | uses in lane control: next is high in a
  // start cycle that takes the buffer, and uses from there to the finish
  // cycle, two cycles before cmd_done. A buffer that the command leaves
  // alone must see no gated edge from the edge after the command reaches
  // the port register to the edge that raises cmd_done, with no cycles
  // allowed at either end. Reset, when every gate is open, is outside.
  logic [2:0]  gate_op;
  logic [40:0] gate_arg;
  logic        gate_pending  = 1'b0;
  logic        gate_watching = 1'b0;
  logic [1:0]  gate_used;
  string       gate_command;
  int          pulses_a      = 0;
  int          pulses_b      = 0;
  int          gate_commands = 0;
  int          gate_wrong    = 0;

  always @(posedge dut.clk_a) begin
    if (gate_watching) begin
      pulses_a++;
    end
  end

  always @(posedge dut.clk_b) begin
    if (gate_watching) begin
      pulses_b++;
    end
  end

  task automatic check_gate(string buffer, bit used, int pulses);
    if (!used && pulses != 0) begin
      if (gate_wrong < 5) begin
        $display("  %s: buffer %s unused, but its gate gave %0d clock edges", gate_command, buffer, pulses);
      end
      gate_wrong++;
    end
    if (used && pulses == 0) begin
      if (gate_wrong < 5) begin
        $display("  %s: buffer %s in use, but its gate stayed closed", gate_command, buffer);
      end
      gate_wrong++;
    end
  endtask

  // Windows open and close on the falling edge, away from the gated edges
  always @(negedge core_clk) begin
    if (gate_watching && cmd_done) begin
      gate_watching = 1'b0;
      gate_commands++;
      check_gate("A", gate_used[0], pulses_a);
      check_gate("B", gate_used[1], pulses_b);
    end
    if (gate_pending) begin
      gate_pending = 1'b0;
      if (!gate_watching) begin
        gate_watching = 1'b1;
        gate_used     = buffers_used(gate_op, gate_arg);
        gate_command  = command_name(gate_op, gate_arg);
        pulses_a      = 0;
        pulses_b      = 0;
      end
    end
  end

  task automatic report_gates();
    if (gate_commands == 0) begin
      $display("  clock gates: no command watched");
      gate_wrong++;
    end
    $display("  clock gates: %0d commands, %0d wrong", gate_commands, gate_wrong);
    errors += gate_wrong;
  endtask

  // ----------------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------------

  // Both cycles count the clock edge that opens the cycle in which the
  // signal is on the pins.
  int command_cycle;
  int done_cycle;
  int done_count = 0;

  always @(posedge core_clk) begin
    if (cmd_done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle - 1;
    end
  end

  // Returns the cycle in which the command is on the cmd_ pins.
  task automatic issue(logic [2:0] op, logic [40:0] arg);
    cmd_valid     <= 1'b1;
    cmd_op        <= op;
    cmd_arg       <= arg;
    command_cycle  = cycle;
    @(posedge core_clk);
    cmd_valid     <= 1'b0;
    gate_op        = op;
    gate_arg       = arg;
    gate_pending   = 1'b1;
  endtask

  task automatic finish(string name);
    int waited;
    int previous;
    previous = done_count;
    waited = 0;
    while (done_count == previous && waited < TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (done_count == previous) begin
      $display("  %s: no cmd_done within %0d cycles", name, TIMEOUT);
      errors++;
    end else begin
      $display("  %s: cmd_done %0d cycles after the command", name, done_cycle - command_cycle);
    end
    repeat (2) @(posedge core_clk);
  endtask

  task automatic command(string name, logic [2:0] op, logic [40:0] arg);
    issue(op, arg);
    finish(name);
  endtask

  task automatic write_tables();
    $readmemh(path("tables.hex"), tables);
    for (int table_select = 0; table_select < 2; table_select++) begin
      for (int e = 0; e < 256; e++) begin
        issue(OP_TABLE, {1'(table_select), 8'(e), tables[e]});
        while (!cmd_done) begin
          @(posedge core_clk);
        end
        @(posedge core_clk);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Streams
  // ----------------------------------------------------------------------

  // blk_ beats start at T + 8, with random gaps when asked.
  task automatic load(string name, bit code, int first_beat, bit gaps);
    issue(OP_LOAD, 41'(code));
    repeat (7) @(posedge core_clk);
    for (int j = 0; j < 2048; j++) begin
      if (gaps) begin
        repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0) @(posedge core_clk);
      end
      blk_valid <= 1'b1;
      blk_data  <= blk[first_beat + j];
      @(posedge core_clk);
      blk_valid <= 1'b0;
    end
    finish(name);
  endtask

  // ref_ beat j is on the pins in cycle T + 8 + j.
  task automatic product(bit drop_one);
    issue(OP_PRODUCT, 41'd0);
    repeat (7) @(posedge core_clk);
    for (int j = 0; j < 2048; j++) begin
      ref_valid <= !(drop_one && j == 999);
      ref_data  <= ref_beats[j];
      @(posedge core_clk);
    end
    ref_valid <= 1'b0;
    finish("PRODUCT");
  endtask

  // Output monitors
  int mag_count  = 0;
  int mag_last   = 0;
  int mag_gap    = 0;
  int spec_count = 0;
  int spec_last  = 0;
  int spec_gap   = 0;
  int spec_first = 0;
  int mag_wrong  = 0;
  int spec_wrong = 0;

  always @(posedge core_clk) begin
    if (mag_valid) begin
      if (mag_count > 0 && cycle - mag_last != mag_gap) begin
        $display("  POST: beat %0d came %0d cycles after the one before", mag_count, cycle - mag_last);
        mag_wrong++;
      end
      if (mag_data !== expect_mag[mag_count]) begin
        if (mag_wrong < 5) begin
          $display("  POST: delay beat %0d is %08h, model %08h", mag_count, mag_data, expect_mag[mag_count]);
        end
        mag_wrong++;
      end
      mag_last  <= cycle;
      mag_count <= mag_count + 1;
    end
    if (spec_valid) begin
      if (spec_count > spec_first && cycle - spec_last != spec_gap) begin
        $display("  SPEC: beat %0d came %0d cycles after the one before", spec_count, cycle - spec_last);
        spec_wrong++;
      end
      if (spec_data !== expect_spec[spec_count]) begin
        if (spec_wrong < 5) begin
          $display("  SPEC: beat %0d is %016h, model %016h", spec_count, spec_data, expect_spec[spec_count]);
        end
        spec_wrong++;
      end
      spec_last  <= cycle;
      spec_count <= spec_count + 1;
    end
  end

  task automatic post(bit first);
    mag_gap   = first ? 1 : 2;
    mag_count = 0;
    command(first ? "POST first" : "POST later", OP_POST, 41'(first));
    if (mag_count != 2048) begin
      $display("  POST: %0d beats, not 2048", mag_count);
      errors++;
    end
    $display("  POST: %0d of 2048 beats wrong or mistimed", mag_wrong);
    errors   += mag_wrong;
    mag_wrong = 0;
  endtask

  task automatic spec(string name, logic [40:0] arg);
    int previous;
    previous     = spec_count;
    spec_gap   = 1;
    spec_first = spec_count;
    command(name, OP_SPEC, arg);
    if (spec_count - previous != 1024) begin
      $display("  %s: %0d beats, not 1024", name, spec_count - previous);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------

  task automatic rate_command();
    command("CARRIER", OP_CARRIER, 41'(params[0][31:0]));
    command("RATE", OP_RATE, {2'd0, params[2][14:0], params[1][23:0]});
  endtask

  task automatic run_load(bit code_first);
    $readmemh(path("blk.hex"), blk);
    $readmemh(path("expect_a.hex"), expect_a);
    $readmemh(path("expect_b.hex"), expect_b);
    rate_command();
    load(code_first ? "LOAD code" : "LOAD", code_first, 0, 1'b0);
    check_buffers("first LOAD", 0);
    load("LOAD", 1'b0, 2048, 1'b1);
    check_buffers("second LOAD, with gaps", 1024);
  endtask

  task automatic run_product(bit drop_one);
    preload();
    $readmemh(path("ref.hex"), ref_beats);
    $readmemh(path("expect_a.hex"), expect_a);
    $readmemh(path("expect_b.hex"), expect_b);
    product(drop_one);
    check_buffers("PRODUCT", 0);
  endtask

  task automatic run_post(bit first);
    preload();
    $readmemh(path("expect_mag.hex"), expect_mag);
    post(first);
  endtask

  task automatic run_spec_buffer();
    preload();
    $readmemh(path("expect_spec.hex"), expect_spec);
    spec("SPEC A", {38'd0, SOURCE_A});
    spec("SPEC B", {38'd0, SOURCE_B});
    $display("  SPEC: %0d of 2048 beats wrong or mistimed", spec_wrong);
    errors += spec_wrong;
  endtask

  task automatic run_spec_kernel();
    $readmemh(path("expect_spec.hex"), expect_spec);
    for (int k = 0; k < int'(params[0]); k++) begin
      spec($sformatf("SPEC kernel q %0d d %06h", params[k + 1][2], params[k + 1][31:8]), 41'(params[k + 1]));
    end
    $display("  SPEC: %0d of %0d beats wrong or mistimed", spec_wrong, 1024 * params[0]);
    errors += spec_wrong;
  endtask

  task automatic run_block();
    $readmemh(path("blk.hex"), blk);
    $readmemh(path("ref.hex"), ref_beats);
    $readmemh(path("expect_a.hex"), expect_a);
    $readmemh(path("expect_b.hex"), expect_b);
    $readmemh(path("expect_mag.hex"), expect_mag);
    rate_command();
    load("LOAD", 1'b0, 0, 1'b0);
    check_buffers("LOAD", 0);
    command("FFT A", OP_FFT, 41'd0);
    command("FFT B", OP_FFT, 41'd1);
    check_buffers("FFT", 1024);
    product(1'b0);
    check_buffers("PRODUCT", 2048);
    command("IFFT A", OP_FFT, 41'd2);
    command("IFFT B", OP_FFT, 41'd3);
    check_buffers("IFFT", 3072);
    post(1'b1);
  endtask

  initial begin
    cmd_valid = 1'b0;
    cmd_op    = 3'd0;
    cmd_arg   = '0;
    blk_valid = 1'b0;
    blk_data  = '0;
    ref_valid = 1'b0;
    ref_data  = '0;
    rst_n     = 1'b0;

    if (!$value$plusargs("test=%s", test) || !$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "usage: +test=NAME +vectors=FOLDER");
    end
    $readmemh(path("params.hex"), params);
    $display("lane_tb: %s", test);

    repeat (10) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);
    write_tables();

    if (test == "load_chirp") begin
      run_load(1'b0);
    end else if (test == "load_code") begin
      run_load(1'b1);
    end else if (test == "product") begin
      run_product($test$plusargs("drop_ref_valid"));
    end else if (test == "post_first") begin
      run_post(1'b1);
    end else if (test == "post_later") begin
      run_post(1'b0);
    end else if (test == "spec_buffer") begin
      run_spec_buffer();
    end else if (test == "spec_kernel") begin
      run_spec_kernel();
    end else if (test == "block") begin
      run_block();
    end else begin
      $fatal(1, "unknown test %s", test);
    end

    // A command while busy, which the lane's check must catch
    if ($test$plusargs("command_while_busy")) begin
      issue(OP_SPEC, {38'd0, SOURCE_A});
      issue(OP_SPEC, {38'd0, SOURCE_A});
      finish("SPEC");
    end

    repeat (20) @(posedge core_clk);
    report_gates();
    if (errors == 0) begin
      $display("PASS %s", test);
      $finish;
    end else begin
      $fatal(1, "FAIL %s: %0d errors", test, errors);
    end
  end

endmodule
