// ----------------------------------------------------------------------
// dunker_acq_tb.sv
// Self-checking top-level testbench of the acquisition engine
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dunker_acq_tb;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_CLEAR       = 16'h0003;
  localparam logic [15:0] ADDR_MODE        = 16'h0004;
  localparam logic [15:0] ADDR_PRN         = 16'h0005;
  localparam logic [15:0] ADDR_HYPS        = 16'h0006;
  localparam logic [15:0] ADDR_BLOCKS      = 16'h0007;
  localparam logic [15:0] ADDR_RATE0       = 16'h0008;
  localparam logic [15:0] ADDR_RATE_STEP   = 16'h0009;
  localparam logic [15:0] ADDR_DELAY0      = 16'h000A;
  localparam logic [15:0] ADDR_DELAY_STEP  = 16'h000B;
  localparam logic [15:0] ADDR_CARRIER     = 16'h0010;
  localparam logic [15:0] ADDR_PLAY_ADDR   = 16'h0020;
  localparam logic [15:0] ADDR_PLAY_DATA   = 16'h0021;
  localparam logic [15:0] ADDR_TABLE_ADDR  = 16'h0030;
  localparam logic [15:0] ADDR_TABLE_DATA  = 16'h0031;
  localparam logic [15:0] ADDR_PEAK        = 16'h0040;
  localparam logic [15:0] ADDR_SURFACE     = 16'h8000;

  localparam logic [31:0] ID_VALUE         = 32'hD0AC_0100;

  localparam logic [31:0] START_CODE       = 32'h0000_0001;
  localparam logic [31:0] START_SWEEP      = 32'h0000_0002;
  localparam logic [31:0] ABORT            = 32'h0000_0004;

  localparam logic [31:0] CLEAR_DONE       = 32'h0000_0001;

  localparam logic [31:0] MODE_LIVE        = 32'h0000_0001;
  localparam logic [31:0] MODE_CAPTURE     = 32'h0000_0002;

  // STATUS bits
  localparam logic [31:0] BUSY             = 32'h0000_0001;
  localparam logic [31:0] DONE             = 32'h0000_0002;
  localparam logic [31:0] TABLES_OK        = 32'h0000_0004;
  localparam logic [31:0] CODE_OK          = 32'h0000_0008;
  localparam logic [31:0] STORE0_FULL      = 32'h0000_0010;
  localparam logic [31:0] STORE1_FULL      = 32'h0000_0020;
  localparam logic [31:0] ERR_BUSY         = 32'h0000_0100;
  localparam logic [31:0] ERR_TABLES       = 32'h0000_0200;
  localparam logic [31:0] ERR_CODE         = 32'h0000_0400;
  localparam logic [31:0] ERR_BLOCKS       = 32'h0000_0800;
  localparam logic [31:0] ERR_SMP_RST      = 32'h0000_1000;
  localparam logic [31:0] ERR_CONFIG       = 32'h0000_2000;
  localparam logic [31:0] ERR_PLAY         = 32'h0000_4000;
  localparam logic [31:0] ABORTED          = 32'h0000_8000;

  localparam logic [31:0] STORES_FULL      = STORE0_FULL | STORE1_FULL;
  localparam logic [31:0] ERRORS           = 32'h0000_FF00;
  localparam logic [31:0] STATUS_BITS      = 32'h0000_FF3F;
  localparam logic [31:0] READY            = TABLES_OK | CODE_OK | STORES_FULL;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  localparam real REG_PERIOD_NS    = 10.0;
  localparam real LIVE_SMP_NS      = 61.035;
  localparam real FAST_SMP_NS      = 2.5;
  localparam real LIVE_CORE_NS     = 8.0;

  // Rising edges of a domain's clock between its reset pin and its internal
  // reset. The internal reset falls on the third edge after the pin falls
  // and rises on the sixth after the pin rises, so it lasts three cycles
  // after a pulse that spans no edge and one more for each edge spanned.
  localparam int  RESET_FALL_EDGES = 3;
  localparam int  RESET_SYNC_EDGES = 6;

  real core_period_ns  = 0.909;
  real core_high_ns    = 0.454;
  real smp_period_ns   = LIVE_SMP_NS;
  real smp_high_ns     = 30.517;
  int  smp_valid_every = 8;
  bit  clocks_on       = 1'b0;

  logic core_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic smp_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_rst_n  = 1'b0;
  logic reg_rst_n  = 1'b0;

  longint smp_edges = 0;
  longint reg_edges = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period_ns - core_high_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #1.7;
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #3.1;
    forever begin
      #(smp_period_ns - smp_high_ns) smp_clk = 1'b1;
      #(smp_high_ns) smp_clk = 1'b0;
    end
  end

  always @(posedge smp_clk)
    smp_edges <= smp_edges + 1;

  always @(posedge reg_clk)
    reg_edges <= reg_edges + 1;

  // Core cycles are counted from the time, so that no bench process wakes
  // on every core_clk edge
  function automatic longint core_cycles();
    return longint'($floor($realtime / core_period_ns));
  endfunction

  task automatic wait_until_cycle(input longint cycle);
    if (cycle > core_cycles())
      #((cycle - core_cycles()) * core_period_ns);
  endtask

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic        smp_valid = 1'b0;
  logic [3:0]  smp_i     = 4'h0;
  logic [3:0]  smp_q     = 4'h0;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = 16'h0000;
  logic [31:0] reg_wdata = 32'h0000_0000;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [21:0] scan_in   = 22'h0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         done_irq;
  wire  [21:0] scan_out;

  dunker_acq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .done_irq   (done_irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------
  // Checks and verdict
  // ----------------------------------------------------------------------

  localparam int FAILURE_LIMIT = 8;

  string test_name = "";
  int    checks    = 0;
  int    failures  = 0;
  bit    stopped   = 1'b0;

  function automatic void stop_failed(input string reason);
    if (!stopped) begin
      $display("ERROR at %0.3f ns: %s", $realtime, reason);
      $display("BENCH FAIL: run stopped after %0d failed checks", failures + 1);
    end
    stopped = 1'b1;
    $finish;
  endfunction

  function automatic void check(input bit pass, input string message);
    checks++;
    if (!pass && !stopped) begin
      failures++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (failures >= FAILURE_LIMIT) begin
        $display("BENCH FAIL: run stopped after %0d failed checks", failures);
        stopped = 1'b1;
        $finish;
      end
    end
  endfunction

  function automatic void finish_run();
    if (stopped)
      return;
    if (failures != 0) begin
      $display("BENCH FAIL: %0d of %0d checks failed", failures, checks);
    end else begin
      $display("%s: %0d checks passed", test_name, checks);
      $display("BENCH PASS");
    end
    stopped = 1'b1;
    $finish;
  endfunction

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------

  localparam int BLOCK_SAMPLES = 4096;

  // Bit 32, 48, 64 or 8 of an entry stays set where the file held no word.
  logic [32:0] table_words  [0:255];
  logic [48:0] case_regs    [0:255];
  logic [32:0] case_play    [0:2047];
  logic [8:0]  case_samples [0:3 * BLOCK_SAMPLES - 1];
  logic [64:0] case_expect  [0:3];
  logic [64:0] case_surface [0:8191];

  int          case_reg_count     = 0;
  int          case_sample_count  = 0;
  int          case_surface_count = 0;
  logic [31:0] case_prn           = 32'd1;
  int          case_hyps          = 1;

  // Last value written to each register below 0x40
  logic [31:0] config_value   [0:63];
  bit          config_written [0:63];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit require_file(input string path);
    if (!file_exists(path))
      stop_failed({"input file ", path, " is missing"});
    return !stopped;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int    count;

    folder = {"tests/cases/", name, "/"};

    if (!require_file("tests/cases/tables.hex"))
      return;
    foreach (table_words[e])
      table_words[e] = {1'b1, 32'h0};
    $readmemh("tests/cases/tables.hex", table_words);
    count = 0;
    foreach (table_words[e])
      if (!table_words[e][32])
        count++;
    if (count != 256)
      stop_failed($sformatf("tests/cases/tables.hex holds %0d entries, 256 expected", count));

    if (!require_file({folder, "regs.hex"}))
      return;
    foreach (case_regs[e])
      case_regs[e] = {1'b1, 48'h0};
    $readmemh({folder, "regs.hex"}, case_regs);
    case_reg_count = 0;
    while (case_reg_count < 256 && !case_regs[case_reg_count][48])
      case_reg_count++;

    case_prn  = 32'd1;
    case_hyps = 1;
    for (int e = 0; e < case_reg_count; e++) begin
      if (case_regs[e][47:32] == ADDR_PRN)
        case_prn = case_regs[e][31:0] & 32'h3F;
      if (case_regs[e][47:32] == ADDR_HYPS)
        case_hyps = int'(case_regs[e][8:0]);
    end

    if (name == "workload") begin
      if (!require_file({folder, "play.hex"}))
        return;
      foreach (case_play[e])
        case_play[e] = {1'b1, 32'h0};
      $readmemh({folder, "play.hex"}, case_play);
      count = 0;
      foreach (case_play[e])
        if (!case_play[e][32])
          count++;
      if (count != 2048)
        stop_failed($sformatf("%splay.hex holds %0d words, 2048 expected", folder, count));
    end else begin
      if (!require_file({folder, "samples.hex"}))
        return;
      foreach (case_samples[e])
        case_samples[e] = {1'b1, 8'h0};
      $readmemh({folder, "samples.hex"}, case_samples);
      count = 0;
      foreach (case_samples[e])
        if (!case_samples[e][8])
          count++;
      if (count % BLOCK_SAMPLES != 0 || count < 2 * BLOCK_SAMPLES)
        stop_failed($sformatf("%ssamples.hex holds %0d samples, two or three whole blocks expected", folder, count));
      case_sample_count = count;
    end

    if (!require_file({folder, "expect.hex"}))
      return;
    foreach (case_expect[e])
      case_expect[e] = {1'b1, 64'h0};
    $readmemh({folder, "expect.hex"}, case_expect);
    foreach (case_expect[e])
      if (case_expect[e][64])
        stop_failed($sformatf("%sexpect.hex holds fewer than 4 words", folder));

    if (!require_file({folder, "surface.hex"}))
      return;
    foreach (case_surface[e])
      case_surface[e] = {1'b1, 64'h0};
    $readmemh({folder, "surface.hex"}, case_surface);
    case_surface_count = 0;
    while (case_surface_count < 8192 && !case_surface[case_surface_count][64])
      case_surface_count++;
    if (case_surface_count == 0)
      stop_failed($sformatf("%ssurface.hex holds no entry", folder));

    $display("case %s: %0d register writes, PRN %0d, %0d hypotheses, %0d surface bins",
             name, case_reg_count, case_prn, case_hyps, case_surface_count);
  endtask

  function automatic logic [31:0] field_mask(input logic [15:0] addr);
    case (addr)
      ADDR_MODE:        return 32'h0000_0003;
      ADDR_PRN:         return 32'h0000_003F;
      ADDR_HYPS:        return 32'h0000_01FF;
      ADDR_BLOCKS:      return 32'h0000_00FF;
      ADDR_RATE0,
      ADDR_RATE_STEP,
      ADDR_DELAY0,
      ADDR_DELAY_STEP:  return 32'h00FF_FFFF;
      ADDR_CARRIER,
      ADDR_CARRIER + 1,
      ADDR_CARRIER + 2,
      ADDR_CARRIER + 3: return 32'hFFFF_FFFF;
      ADDR_PLAY_ADDR:   return 32'h0000_07FF;
      ADDR_TABLE_ADDR:  return 32'h0000_01FF;
      default:          return 32'h0000_0000;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Register master
  // ----------------------------------------------------------------------

  // A surface read may wait behind a whole POST, about 4 us, so an edge of
  // reg_ack is given 2,000 reg_clk cycles.
  localparam int ACK_LIMIT = 2000;

  realtime master_idle_at = -1.0;
  realtime ack_time       = 0.0;
  longint  ack_cycle      = 0;
  longint  request_edge   = 0;
  longint  ack_edge       = 0;
  bit      master_cut     = 1'b0;
  bit      master_holds   = 1'b0;
  event    request_raised;

  // The master shares the register-port reset, unless a test holds its
  // request across the reset
  always @(negedge reg_rst_n) begin
    if (!master_holds) begin
      master_cut = 1'b1;
      reg_req    = 1'b0;
    end
  end

  // One process makes every transfer, so that the callers stay small when
  // they are inlined. Inputs change on the falling edge of reg_clk, and
  // reg_ack is seen there.
  bit          master_pending      = 1'b0;
  bit          master_write        = 1'b0;
  logic [15:0] master_addr         = 16'h0;
  logic [31:0] master_data         = 32'h0;
  logic [31:0] master_rdata        = 32'h0;
  bit          master_acknowledged = 1'b0;
  bit          master_completed    = 1'b0;

  initial begin
    int waited;

    forever begin
      wait (master_pending);
      master_acknowledged = 1'b0;
      master_completed    = 1'b0;
      master_rdata        = 32'h0;

      if ($realtime != master_idle_at)
        @(negedge reg_clk);
      while (!reg_rst_n)
        @(negedge reg_clk);

      reg_we        = master_write;
      reg_addr      = master_addr;
      reg_wdata     = master_write ? master_data : 32'h0;
      reg_req       = 1'b1;
      master_cut    = 1'b0;
      request_edge  = reg_edges + 1;
      -> request_raised;

      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (master_cut)
          break;
        if (reg_ack) begin
          master_acknowledged = 1'b1;
          master_rdata        = reg_rdata;
          ack_time            = $realtime;
          ack_cycle           = core_cycles();
          ack_edge            = reg_edges;
          break;
        end
        waited++;
        if (waited > ACK_LIMIT)
          stop_failed($sformatf("no reg_ack within %0d reg_clk cycles for the %s of 0x%04h",
                                ACK_LIMIT, master_write ? "write" : "read", master_addr));
      end
      reg_req = 1'b0;

      if (!master_cut) begin
        waited = 0;
        forever begin
          @(negedge reg_clk);
          if (master_cut)
            break;
          if (!reg_ack) begin
            master_completed = 1'b1;
            break;
          end
          waited++;
          if (waited > ACK_LIMIT)
            stop_failed($sformatf("reg_ack stayed high %0d reg_clk cycles after reg_req fell (0x%04h)",
                                  ACK_LIMIT, master_addr));
        end
      end

      master_idle_at = master_completed ? $realtime : -1.0;
      master_pending = 1'b0;
    end
  end

  task automatic transfer(input  bit          write,
                          input  logic [15:0] addr,
                          input  logic [31:0] data,
                          output logic [31:0] rdata,
                          output bit          acknowledged,
                          output bit          completed);
    master_write   = write;
    master_addr    = addr;
    master_data    = data;
    master_pending = 1'b1;
    wait (!master_pending);
    rdata        = master_rdata;
    acknowledged = master_acknowledged;
    completed    = master_completed;
  endtask

  task automatic register_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          acknowledged;
    bit          completed;

    transfer(1'b1, addr, data, unused, acknowledged, completed);
    if (!completed)
      stop_failed($sformatf("write of 0x%04h was cut by a register-port reset", addr));
    if (addr < 16'h0040) begin
      config_value[addr[5:0]]   = data;
      config_written[addr[5:0]] = 1'b1;
    end
  endtask

  task automatic register_read(input logic [15:0] addr, output logic [31:0] data);
    bit acknowledged;
    bit completed;

    transfer(1'b0, addr, 32'h0, data, acknowledged, completed);
    if (!completed)
      stop_failed($sformatf("read of 0x%04h was cut by a register-port reset", addr));
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;

    register_read(addr, data);
    check(data === expected,
          $sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    register_read(ADDR_STATUS, status);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;

    read_status(status);
    check((status & mask) === expected,
          $sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, status, expected, mask));
  endtask

  task automatic write_clear(input logic [31:0] bits);
    register_write(ADDR_CLEAR, bits);
    if (bits[0])
      check(!done_irq, "done_irq still high when the write of CLEAR bit 0 was acknowledged");
  endtask

  // ----------------------------------------------------------------------
  // Port monitors
  // ----------------------------------------------------------------------

  // A core ack raised just before a core reset may still reach reg_ack
  // through the reg_clk synchronizer, so rises are judged after this time.
  localparam real CORE_RESET_ACK_GRACE_NS = 50.0;

  bit          monitors_on        = 1'b0;
  logic        ack_before         = 1'b0;
  logic        req_before         = 1'b0;
  logic        we_before          = 1'b0;
  logic [31:0] rdata_before       = 32'h0;
  realtime     core_reset_fell    = 0.0;
  int          edges_since_fall   = 100;
  int          edges_since_rise   = 100;

  always @(negedge core_rst_n)
    core_reset_fell = $realtime;

  always @(negedge reg_rst_n)
    edges_since_fall = 0;

  // A pulse that spans no edge is never seen low on one
  always @(posedge reg_rst_n)
    edges_since_rise = 0;

  // Register-port handshake. The internal reset of the reg_clk domain takes
  // effect on the fourth edge after reg_rst_n falls and lasts through the
  // sixth after it rises. Each edge sees reg_ack as the one before left it.
  always @(posedge reg_clk) begin
    edges_since_fall++;
    if (!reg_rst_n)
      edges_since_rise = 0;
    else
      edges_since_rise++;

    if (monitors_on) begin
      if (edges_since_fall > RESET_FALL_EDGES + 1 && (!reg_rst_n || edges_since_rise <= RESET_SYNC_EDGES + 1) && reg_ack)
        check(1'b0, "reg_ack high during a register-port reset");
      if (reg_rst_n && edges_since_fall >= 8 && edges_since_rise > RESET_SYNC_EDGES) begin
        if (reg_ack && !ack_before && !req_before)
          check(1'b0, "reg_ack rose with no request open");
        if (!reg_ack && ack_before && req_before)
          check(1'b0, "reg_ack fell while reg_req was still high");
        if (reg_ack && ack_before && !we_before && reg_rdata !== rdata_before)
          check(1'b0, $sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high",
                                rdata_before, reg_rdata));
      end
      if (!core_rst_n && reg_ack && !ack_before && $realtime - core_reset_fell > CORE_RESET_ACK_GRACE_NS)
        check(1'b0, "reg_ack rose during a core reset");
    end
    ack_before   = reg_ack;
    req_before   = reg_req;
    we_before    = reg_we;
    rdata_before = reg_rdata;
  end

  // Done interrupt
  longint  done_rise_cycle = 0;
  realtime done_rise_time  = 0.0;

  always @(posedge done_irq) begin
    done_rise_cycle = core_cycles();
    done_rise_time  = $realtime;
  end

  // ----------------------------------------------------------------------
  // Sample source
  // ----------------------------------------------------------------------

  // Samples change on the falling edge of smp_clk. The source sends either
  // the case's samples from an index or a pseudo-random filler.
  bit          stream_active    = 1'b0;
  bit          stream_from_case = 1'b0;
  int          stream_index     = 0;
  int          stream_end       = 0;
  int          samples_sent     = 0;
  logic [15:0] filler_state     = 16'hACE1;
  bit          restart_pending  = 1'b0;
  longint      restart_edge     = 0;

  always @(negedge smp_clk) begin
    if (restart_pending && smp_edges + 1 >= restart_edge) begin
      restart_pending  = 1'b0;
      stream_from_case = 1'b1;
      stream_index     = 0;
      stream_end       = case_sample_count;
      stream_active    = 1'b1;
    end
    if (stream_active && (smp_edges + 1) % smp_valid_every == 0) begin
      smp_valid = 1'b1;
      if (stream_from_case) begin
        {smp_q, smp_i} = case_samples[stream_index][7:0];
        stream_index++;
        if (stream_index >= stream_end)
          stream_active = 1'b0;
      end else begin
        filler_state   = {filler_state[14:0], filler_state[15] ^ filler_state[13] ^ filler_state[12] ^ filler_state[10]};
        {smp_q, smp_i} = filler_state[7:0];
      end
      samples_sent++;
    end else begin
      smp_valid = 1'b0;
    end
  end

  task automatic stream_case(input int first, input int count);
    stream_from_case = 1'b1;
    stream_index     = first;
    stream_end       = first + count;
    stream_active    = 1'b1;
  endtask

  task automatic stream_filler();
    stream_from_case = 1'b0;
    stream_active    = 1'b1;
  endtask

  task automatic stream_stop();
    stream_active   = 1'b0;
    restart_pending = 1'b0;
  endtask

  // The whole case from sample 0, first presented at the given smp_clk edge
  task automatic stream_case_at_edge(input longint first_edge);
    restart_edge    = first_edge;
    restart_pending = 1'b1;
  endtask

  task automatic wait_stream_done();
    wait (!stream_active && !restart_pending);
    @(negedge smp_clk);
  endtask

  // ----------------------------------------------------------------------
  // Timed reset pulses
  // ----------------------------------------------------------------------

  typedef enum int {CORE_DOMAIN, SAMPLE_DOMAIN, REGISTER_DOMAIN} domain_t;

  domain_t pulse_domain  = CORE_DOMAIN;
  int      pulse_spanned = 0;
  string   pulse_what    = "";
  event    pulse_began;

  function automatic real domain_period(input domain_t domain);
    case (domain)
      CORE_DOMAIN:   return core_period_ns;
      SAMPLE_DOMAIN: return smp_period_ns;
      default:       return REG_PERIOD_NS;
    endcase
  endfunction

  function automatic string domain_clock(input domain_t domain);
    case (domain)
      CORE_DOMAIN:   return "core_clk";
      SAMPLE_DOMAIN: return "smp_clk";
      default:       return "reg_clk";
    endcase
  endfunction

  function automatic void drive_reset_pin(input domain_t domain, input logic level);
    case (domain)
      CORE_DOMAIN:   core_rst_n = level;
      SAMPLE_DOMAIN: smp_rst_n  = level;
      default:       reg_rst_n  = level;
    endcase
  endfunction

  task automatic domain_edge(input domain_t domain);
    case (domain)
      CORE_DOMAIN:   @(posedge core_clk);
      SAMPLE_DOMAIN: @(posedge smp_clk);
      default:       @(posedge reg_clk);
    endcase
  endtask

  // The pin falls an eighth of a period after a rising edge of its clock
  // and rises half a period after the last edge that it spans, so a count
  // of 0 spans no edge.
  task automatic timed_reset_pulse(input domain_t domain, input int spanned, input string what);
    domain_edge(domain);
    #(domain_period(domain) / 8.0);
    pulse_domain  = domain;
    pulse_spanned = spanned;
    pulse_what    = what;
    drive_reset_pin(domain, 1'b0);
    -> pulse_began;
    #(domain_period(domain) * (real'(spanned) + 0.5));
    drive_reset_pin(domain, 1'b1);
  endtask

  // Internal reset probe
  // Built only with +define+INTERNAL_RESET_PROBE, on the RTL. The netlists
  // are flattened and the sign-off rules keep the bench out of dut, so a
  // build without it judges the timed pulses at the ports alone.
`ifdef INTERNAL_RESET_PROBE
  wire [2:0] internal_rst_n = {dut.u_reset.u_reg_reset.rst_n,
                               dut.u_reset.u_smp_reset.rst_n,
                               dut.u_reset.u_core_reset.rst_n};

  initial forever begin
    int fall_edge;
    int rise_edge;
    int last_edge;
    bit low_again;

    @(pulse_began);
    if (!internal_rst_n[pulse_domain])
      stop_failed($sformatf("%s: internal reset already low when the pin pulse began", pulse_what));

    // Sampled a quarter period after each rising edge
    fall_edge = 0;
    rise_edge = 0;
    low_again = 1'b0;
    last_edge = RESET_SYNC_EDGES + pulse_spanned + 2;
    for (int e = 1; e <= last_edge; e++) begin
      domain_edge(pulse_domain);
      #(domain_period(pulse_domain) / 4.0);
      if (!internal_rst_n[pulse_domain] && fall_edge == 0)
        fall_edge = e;
      else if (internal_rst_n[pulse_domain] && fall_edge != 0 && rise_edge == 0)
        rise_edge = e;
      else if (!internal_rst_n[pulse_domain] && rise_edge != 0)
        low_again = 1'b1;
    end

    checks++;
    if (fall_edge == 0 || rise_edge == 0 || low_again)
      stop_failed($sformatf("%s: internal reset %s in the %0d %s edges after the pin pulse began", pulse_what,
                            fall_edge == 0 ? "never fell" : rise_edge == 0 ? "never rose" : "fell twice",
                            last_edge, domain_clock(pulse_domain)));
    if (fall_edge != RESET_FALL_EDGES || rise_edge - fall_edge != RESET_FALL_EDGES + pulse_spanned)
      stop_failed($sformatf("%s: internal reset low for %0d %s cycles from edge %0d after the pin pulse began, expected %0d from edge %0d",
                            pulse_what, rise_edge - fall_edge, domain_clock(pulse_domain), fall_edge,
                            RESET_FALL_EDGES + pulse_spanned, RESET_FALL_EDGES));
    $display("%s: internal reset low for %0d %s cycles from edge %0d",
             pulse_what, rise_edge - fall_edge, domain_clock(pulse_domain), fall_edge);
  end
`endif

  // ----------------------------------------------------------------------
  // Common sequences
  // ----------------------------------------------------------------------

  localparam longint CODE_LIMIT_CYCLES  = 60000;
  localparam longint BLOCK_LIMIT_CYCLES = 45000;

  task automatic reset_all();
    core_rst_n = 1'b0;
    smp_rst_n  = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (4) @(posedge smp_clk);
    repeat (4) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(posedge smp_clk);
    monitors_on = 1'b1;
    foreach (config_written[a])
      config_written[a] = 1'b0;

    check(!done_irq, "done_irq high after reset");
    check(!reg_ack, "reg_ack high after reset");
  endtask

  task automatic wait_cycles(input longint cycles);
    #(cycles * core_period_ns);
  endtask

  task automatic wait_done(input longint limit_cycles, input string what);
    if (!done_irq) begin
      fork
        wait (done_irq);
        #(limit_cycles * core_period_ns);
      join_any
      disable fork;
    end
    if (!done_irq)
      stop_failed($sformatf("%s: done_irq did not rise within %0d core cycles", what, limit_cycles));

    // Lets the monitor record the rise first
    #0.1;
  endtask

  task automatic start_job(input logic [31:0] start, input string what);
    register_write(ADDR_CTRL, start);
    check(!done_irq, $sformatf("%s: done_irq still high when the accepted start was acknowledged", what));
  endtask

  // The twiddle and chirp tables hold the same eighth wave. Both follow one
  // write of TABLE_ADDR, since tables_ok counts 512 entries from address 0.
  task automatic write_tables();
    register_write(ADDR_TABLE_ADDR, 32'h000);
    for (int e = 0; e < 512; e++)
      register_write(ADDR_TABLE_DATA, table_words[e % 256][31:0]);
  endtask

  // A playback write of part 0 of word 0 clears a store's full flag
  task automatic empty_stores();
    register_write(ADDR_MODE, 32'h0);
    register_write(ADDR_PLAY_ADDR, 32'h000);
    register_write(ADDR_PLAY_DATA, 32'h0);
    register_write(ADDR_PLAY_ADDR, 32'h400);
    register_write(ADDR_PLAY_DATA, 32'h0);
    expect_status(STORES_FULL, 32'h0, "stores emptied by playback writes");
  endtask

  task automatic play_stores(input int first_word, input int words);
    register_write(ADDR_PLAY_ADDR, first_word);
    for (int w = first_word; w < first_word + words; w++)
      register_write(ADDR_PLAY_DATA, case_play[w][31:0]);
  endtask

  task automatic run_code(input logic [31:0] prn);
    register_write(ADDR_PRN, prn);
    start_job(START_CODE, "CODE");
    wait_done(CODE_LIMIT_CYCLES, "CODE job");
    expect_status(BUSY | DONE | TABLES_OK | CODE_OK, DONE | TABLES_OK | CODE_OK, "after the CODE job");
    write_clear(CLEAR_DONE);
  endtask

  // Writes to PRN are left out, since they would clear code_ok after the
  // CODE job, and a start in the file would run before its time.
  task automatic replay_regs();
    for (int e = 0; e < case_reg_count; e++) begin
      if (case_regs[e][47:32] != ADDR_PRN && case_regs[e][47:32] != ADDR_CTRL)
        register_write(case_regs[e][47:32], case_regs[e][31:0]);
    end
  endtask

  task automatic expect_config(input string what);
    for (int a = 0; a < 64; a++) begin
      if (config_written[a] && field_mask(16'(a)) != 32'h0 && a != ADDR_PLAY_ADDR && a != ADDR_TABLE_ADDR)
        expect_register(16'(a), config_value[a] & field_mask(16'(a)), what);
    end
  endtask

  task automatic start_sweep(output longint start_cycle, output realtime start_time);
    start_job(START_SWEEP, "SWEEP");
    start_cycle = ack_cycle;
    start_time  = ack_time;
  endtask

  task automatic setup_case();
    write_tables();
    run_code(case_prn);
    replay_regs();
  endtask

  task automatic wait_stores_full(input string what);
    logic [31:0] status;
    int          polls;

    polls = 0;
    forever begin
      read_status(status);
      if ((status & STORES_FULL) == STORES_FULL)
        break;
      polls++;
      if (polls > 400)
        stop_failed($sformatf("%s: block stores not full after the capture (STATUS 0x%08h)", what, status));
    end
    checks++;
  endtask

  function automatic logic [15:0] surface_addr(input int lane, input int bin);
    return ADDR_SURFACE + 16'(lane * 16'h1000) + 16'(2 * bin);
  endfunction

  task automatic read_surface(input int lane, input int bin, output logic [38:0] sum);
    logic [31:0] low;
    logic [31:0] high;

    register_read(surface_addr(lane, bin), low);
    register_read(surface_addr(lane, bin) + 16'h1, high);
    check(high[31:7] == 25'h0,
          $sformatf("surface lane %0d bin %0d: high word 0x%08h has bits above 6 set", lane, bin, high));
    sum = {high[6:0], low};
  endtask

  task automatic read_peak(input int lane, output logic [38:0] sum, output logic [31:0] bin, output logic [31:0] hyp);
    logic [31:0] low;
    logic [31:0] high;
    logic [15:0] base;

    base = ADDR_PEAK + 16'(4 * lane);
    register_read(base, low);
    register_read(base + 16'h1, high);
    register_read(base + 16'h2, bin);
    register_read(base + 16'h3, hyp);
    check(high[31:7] == 25'h0 && bin[31:11] == 21'h0 && hyp[31:8] == 24'h0,
          $sformatf("PEAK lane %0d: bits outside the fields set (high 0x%08h, bin 0x%08h, hyp 0x%08h)",
                    lane, high, bin, hyp));
    sum = {high[6:0], low};
  endtask

  task automatic check_peaks(input string what);
    logic [38:0] sum;
    logic [31:0] bin;
    logic [31:0] hyp;

    for (int l = 0; l < 4; l++) begin
      read_peak(l, sum, bin, hyp);
      check(sum == case_expect[l][38:0] && bin[10:0] == case_expect[l][50:40] && hyp[7:0] == case_expect[l][63:56],
            $sformatf("%s: lane %0d peak sum %0d at bin %0d hypothesis %0d, expected %0d at bin %0d hypothesis %0d",
                      what, l, sum, bin[10:0], hyp[7:0],
                      case_expect[l][38:0], case_expect[l][50:40], case_expect[l][63:56]));
    end
  endtask

  task automatic check_surface(input string what);
    logic [38:0] sum;
    int          lane;
    int          bin;

    for (int e = 0; e < case_surface_count; e++) begin
      lane = int'(case_surface[e][61:60]);
      bin  = int'(case_surface[e][50:40]);
      read_surface(lane, bin, sum);
      check(sum == case_surface[e][38:0],
            $sformatf("%s: surface lane %0d bin %0d read %0d, expected %0d", what, lane, bin, sum, case_surface[e][38:0]));
    end
  endtask

  task automatic sweep_and_check_peaks(input int blocks, input string what);
    longint start_cycle;
    realtime start_time;

    start_sweep(start_cycle, start_time);
    wait_done(BLOCK_LIMIT_CYCLES * case_hyps * blocks + 20000, what);
    expect_status(BUSY | DONE | ERRORS, DONE, {what, ", at its end"});
    check_peaks(what);
    write_clear(CLEAR_DONE);
  endtask

  // ----------------------------------------------------------------------
  // Run: workload
  // ----------------------------------------------------------------------

  task automatic run_workload();
    longint  start_cycle;
    realtime start_time;
    longint  cycles;
    int      passes;

    load_case("workload");
    reset_all();
    expect_register(ADDR_ID, ID_VALUE, "ID");

    write_tables();
    play_stores(0, 2048);
    expect_status(STORES_FULL | TABLES_OK, STORES_FULL | TABLES_OK, "after tables and playback");
    run_code(case_prn);
    replay_regs();
    expect_config("configuration read back");

    start_sweep(start_cycle, start_time);
    $display("FIGURE sweep_start_ns %0d", longint'($floor(start_time)));
    wait_done(BLOCK_LIMIT_CYCLES * case_hyps * 2 + 20000, "workload sweep");
    $display("FIGURE sweep_end_ns %0d", longint'($ceil(done_rise_time)));

    cycles = done_rise_cycle - start_cycle;
    passes = case_hyps * 2;
    $display("sweep of %0d hypotheses over 2 blocks: %0d core cycles", case_hyps, cycles);
    $display("FIGURE hypothesis_cycles %0d", (cycles + passes - 1) / passes);

    expect_status(BUSY | DONE | ERRORS, DONE, "after the workload sweep");
    check_peaks("workload sweep");
    check_surface("workload sweep");
    write_clear(CLEAR_DONE);
    expect_status(DONE, 32'h0, "after CLEAR");
  endtask

  // ----------------------------------------------------------------------
  // Run: live
  // ----------------------------------------------------------------------

  task automatic run_live();
    longint  start_cycle;
    realtime start_time;

    load_case("capture");
    reset_all();
    setup_case();
    register_write(ADDR_BLOCKS, 32'd2);
    register_write(ADDR_MODE, MODE_LIVE | MODE_CAPTURE);
    expect_config("live configuration");

    start_sweep(start_cycle, start_time);
    stream_case(0, 8192);

    wait (samples_sent >= 6144);
    expect_status(BUSY | DONE | ERRORS, BUSY, "live sweep during the second block");

    wait_done(longint'(8192.0 * 8.0 * smp_period_ns / core_period_ns) + 2 * BLOCK_LIMIT_CYCLES, "live sweep");
    $display("live sweep: %0d core cycles from its start", done_rise_cycle - start_cycle);
    check(samples_sent == 8192, $sformatf("live sweep ended after %0d of 8192 samples", samples_sent));
    expect_status(BUSY | DONE | ERRORS, DONE, "after the live sweep");
    check_peaks("live sweep");
    check_surface("live sweep");
  endtask

  // ----------------------------------------------------------------------
  // Run: live_mode
  // ----------------------------------------------------------------------

  // MODE.live is latched at the start, so a write of MODE that clears it
  // while capture stays on must leave the running sweep as it was: three
  // contiguous blocks from the first that capture completes.
  task automatic run_live_mode();
    longint  start_cycle;
    realtime start_time;
    int      base;
    int      sent;
    int      block_every;
    longint  last_sample_cycle;

    load_case("live3");
    if (case_sample_count < 3 * BLOCK_SAMPLES)
      stop_failed($sformatf("case live3 holds %0d samples, three blocks needed", case_sample_count));
    reset_all();
    setup_case();
    register_write(ADDR_MODE, MODE_LIVE | MODE_CAPTURE);
    expect_config("live configuration");

    // The first block comes on every edge, since no search runs before it.
    // Later blocks come one sample every few edges, so that capture takes at
    // least BLOCK_LIMIT_CYCLES over each and the search of a block ends
    // before the next is complete.
    block_every = int'($ceil(real'(BLOCK_LIMIT_CYCLES) * core_period_ns / (real'(BLOCK_SAMPLES) * smp_period_ns)));

    start_sweep(start_cycle, start_time);
    base = samples_sent;
    stream_case(0, case_sample_count);

    // Live cleared, capture left on
    wait (samples_sent >= base + BLOCK_SAMPLES / 4);
    register_write(ADDR_MODE, MODE_CAPTURE);
    sent = samples_sent - base;
    check(sent < BLOCK_SAMPLES,
          $sformatf("MODE write completed after %0d samples, later than the first block", sent));
    expect_register(ADDR_MODE, MODE_CAPTURE, "MODE during the live sweep");
    expect_status(BUSY | DONE | ERRORS, BUSY, "live sweep after the MODE write");

    wait (samples_sent >= base + BLOCK_SAMPLES);
    smp_valid_every = block_every;

    wait (samples_sent >= base + 2 * BLOCK_SAMPLES);
    expect_status(BUSY | DONE | ERRORS, BUSY, "live sweep during its third block");

    wait (samples_sent >= base + case_sample_count || done_irq);
    last_sample_cycle = core_cycles();
    wait_done(BLOCK_LIMIT_CYCLES, "live sweep with MODE.live cleared");
    $display("live sweep of %0d blocks: %0d core cycles from its start, %0d after its last sample",
             case_sample_count / BLOCK_SAMPLES, done_rise_cycle - start_cycle, done_rise_cycle - last_sample_cycle);
    check(samples_sent == base + case_sample_count,
          $sformatf("live sweep ended after %0d of %0d samples", samples_sent - base, case_sample_count));
    expect_status(BUSY | DONE | ERRORS, DONE, "after the live sweep with MODE.live cleared");
    expect_register(ADDR_MODE, MODE_CAPTURE, "MODE after the live sweep");
    check_peaks("live sweep with MODE.live cleared");
    check_surface("live sweep with MODE.live cleared");

    next_start_snapshot();
  endtask

  // The next start takes MODE.live = 0. The live sweep has released both
  // stores, so a snapshot start is refused where a live one would run.
  // Capture is disabled and enabled again before the snapshot capture,
  // because only then is it sure to begin at store 0. Left as the sweep
  // ends, it goes on at store 1 and stops there with store 0 empty.
  task automatic next_start_snapshot();
    longint  start_cycle;
    realtime start_time;

    // Refused snapshot start
    write_clear(CLEAR_DONE);
    expect_status(STATUS_BITS, TABLES_OK | CODE_OK, "after the live sweep and CLEAR");
    register_write(ADDR_CTRL, START_SWEEP);
    check(done_irq, "SWEEP start after the live sweep: done_irq low when the start was acknowledged");
    expect_status(STATUS_BITS, DONE | TABLES_OK | CODE_OK | ERR_BLOCKS,
                  "SWEEP start with MODE = 2 after the live sweep");
    write_clear(CLEAR_DONE | ERR_BLOCKS);

    // Snapshot capture from store 0
    register_write(ADDR_MODE, 32'h0);
    load_case("capture");
    run_code(case_prn);
    replay_regs();
    register_write(ADDR_MODE, MODE_CAPTURE);
    #1000;
    stream_case(0, 2 * BLOCK_SAMPLES);
    wait_stream_done();
    wait_stores_full("snapshot capture after the live sweep");
    expect_status(STATUS_BITS, READY, "snapshot capture after the live sweep");

    // Snapshot sweep
    start_sweep(start_cycle, start_time);
    wait_done(BLOCK_LIMIT_CYCLES * case_hyps * 2 + 20000, "snapshot sweep after the live sweep");
    $display("snapshot sweep after the live sweep: %0d core cycles", done_rise_cycle - start_cycle);
    expect_status(STATUS_BITS, DONE | READY, "after the snapshot sweep that followed the live sweep");
    check_peaks("snapshot sweep after the live sweep");
    check_surface("snapshot sweep after the live sweep");
  endtask

  // ----------------------------------------------------------------------
  // Run: live_start
  // ----------------------------------------------------------------------

  localparam int LIVE_START_AFTER = 1000;

  // Capture fills store 0 with a block of filler before the case begins, and
  // the live start comes while store 1 holds the case's first samples. The
  // start clears both full flags, so the sweep must skip the filler and take
  // the block that store 1 completes, then the case's later blocks in the
  // order of capture.
  task automatic run_live_start();
    longint  start_cycle;
    realtime start_time;
    int      base;
    int      first;
    int      sent;
    int      block_every;
    longint  last_sample_cycle;

    load_case("live3");
    if (case_sample_count < 3 * BLOCK_SAMPLES)
      stop_failed($sformatf("case live3 holds %0d samples, three blocks needed", case_sample_count));
    reset_all();
    setup_case();
    register_write(ADDR_MODE, MODE_LIVE | MODE_CAPTURE);
    expect_config("live configuration");
    #1000;

    block_every = int'($ceil(real'(BLOCK_LIMIT_CYCLES) * core_period_ns / (real'(BLOCK_SAMPLES) * smp_period_ns)));

    // Filler into store 0, then the case
    base = samples_sent;
    stream_filler();
    wait (samples_sent >= base + BLOCK_SAMPLES);
    stream_case(0, case_sample_count);
    first = samples_sent;
    check(first == base + BLOCK_SAMPLES,
          $sformatf("case began after %0d filler samples, expected %0d", first - base, BLOCK_SAMPLES));

    // Start part-way through store 1
    wait (samples_sent >= first + LIVE_START_AFTER);
    expect_status(STATUS_BITS, TABLES_OK | CODE_OK | STORE0_FULL, "capture part-way through store 1");
    start_sweep(start_cycle, start_time);
    sent = samples_sent - first;
    check(sent > 0 && sent < BLOCK_SAMPLES,
          $sformatf("live start acknowledged after %0d case samples, expected part-way through store 1", sent));
    expect_status(BUSY | DONE | ERRORS | STORES_FULL, BUSY, "live start part-way through store 1");

    // Later blocks spaced as in live_mode
    wait (samples_sent >= first + BLOCK_SAMPLES);
    smp_valid_every = block_every;

    wait (samples_sent >= first + 2 * BLOCK_SAMPLES);
    expect_status(BUSY | DONE | ERRORS, BUSY, "live sweep started in store 1, during its third block");

    wait (samples_sent >= first + case_sample_count || done_irq);
    last_sample_cycle = core_cycles();
    wait_done(BLOCK_LIMIT_CYCLES, "live sweep started part-way through store 1");
    $display("live sweep started after %0d case samples: %0d core cycles from its start, %0d after its last sample",
             sent, done_rise_cycle - start_cycle, done_rise_cycle - last_sample_cycle);
    check(samples_sent == first + case_sample_count,
          $sformatf("live sweep ended after %0d of %0d case samples", samples_sent - first, case_sample_count));
    expect_status(STATUS_BITS, DONE | TABLES_OK | CODE_OK, "after the live sweep started in store 1");
    check_peaks("live sweep started part-way through store 1");
    check_surface("live sweep started part-way through store 1");
  endtask

  // ----------------------------------------------------------------------
  // Run: core_reset
  // ----------------------------------------------------------------------

  localparam int  STEP_COUNT   = 165;
  localparam real STEP_NS      = 0.613;

  bit reader_stop = 1'b0;
  int reads_done  = 0;

  // Reads of ID and PRN, back to back, while core_rst_n falls at a later
  // point of the transfer each time
  task automatic core_reset_across_reads();
    realtime width;

    reader_stop = 1'b0;
    reads_done  = 0;
    fork
      begin
        logic [31:0] data;
        logic [31:0] expected;
        logic [15:0] addr;
        bit          acknowledged;
        bit          completed;

        while (!reader_stop) begin
          addr     = reads_done[0] ? ADDR_PRN : ADDR_ID;
          expected = reads_done[0] ? 32'd1 : ID_VALUE;
          transfer(1'b0, addr, 32'h0, data, acknowledged, completed);
          check(data === expected,
                $sformatf("read of 0x%04h across a core reset returned 0x%08h, expected 0x%08h", addr, data, expected));
          reads_done++;
        end
      end
      begin
        int target;

        for (int k = 0; k < STEP_COUNT; k++) begin
          case (k % 3)
            0:       width = 0.4;
            1:       width = 6.1;
            default: width = 160.0;
          endcase
          @(request_raised);
          #(k * STEP_NS);
          core_rst_n = 1'b0;
          #(width);
          core_rst_n = 1'b1;
          target = reads_done + 3;
          wait (reads_done >= target);
        end
        reader_stop = 1'b1;
      end
    join
    $display("core reset stepped across %0d transfers, %0d reads completed", STEP_COUNT, reads_done);
  endtask

  // Core reset timed to core_clk while the port serves a read, with done
  // and HYPS set for it to clear. done_irq is a core register, so it falls
  // on the edge after the internal reset does.
  task automatic core_reset_timed(input int spanned);
    string what;

    what = $sformatf("core reset spanning %0d edges", spanned);
    register_write(ADDR_HYPS, 32'd3);
    register_write(ADDR_CTRL, START_CODE);
    expect_status(STATUS_BITS, DONE | ERR_TABLES, {what, ", start refused before it"});
    check(done_irq, $sformatf("%s: done_irq low after a refused start", what));

    fork
      begin
        logic [31:0] data;
        bit          acknowledged;
        bit          completed;

        transfer(1'b0, ADDR_ID, 32'h0, data, acknowledged, completed);
        check(completed && data === ID_VALUE,
              $sformatf("%s: read of ID open across it returned 0x%08h (completed %0d)", what, data, completed));
      end
      begin
        // The port has taken the read and the core is about to
        @(request_raised);
        #(REG_PERIOD_NS / 2.0 + 1.0);
        fork
          timed_reset_pulse(CORE_DOMAIN, spanned, what);
          begin
            @(posedge core_clk);
            for (int e = 1; e <= RESET_FALL_EDGES + 1; e++) begin
              @(posedge core_clk);
              #(core_period_ns / 4.0);
              if (done_irq !== (e <= RESET_FALL_EDGES))
                stop_failed($sformatf("%s: done_irq %0b after edge %0d of core_clk from the pin pulse, expected it to fall on edge %0d",
                                      what, done_irq, e, RESET_FALL_EDGES + 1));
            end
            checks++;
          end
        join
      end
    join

    // First access after the reset
    expect_status(STATUS_BITS, 32'h0, {what, ", first access after it"});
    expect_register(ADDR_HYPS, 32'd1, {what, ", HYPS reset value"});
    check(!done_irq, $sformatf("%s: done_irq high after it", what));
  endtask

  bit core_reset_began = 1'b0;
  bit core_reset_over  = 1'b0;

  // Core reset after a given count of 16-sample words has been captured,
  // with a CODE job running and the register port in use
  task automatic core_reset_in_capture(input int words, input real width, input string what);
    int          base;
    logic [31:0] status;
    logic [31:0] status_before;

    empty_stores();
    register_write(ADDR_MODE, MODE_CAPTURE);
    #1000;
    base             = samples_sent;
    core_reset_began = 1'b0;
    core_reset_over  = 1'b0;
    status_before    = 32'h0;
    stream_filler();

    // A long pulse finds the register port idle, so that the first access
    // after it is raised on the next falling edge of reg_clk
    fork
      begin
        wait (samples_sent >= base + 16 * words - 400);
        start_job(START_CODE, what);
        while (!core_reset_over && !(width > 50.0 && samples_sent >= base + 16 * words - 100)) begin
          read_status(status);
          if (!core_reset_began)
            status_before = status;
        end
      end
      begin
        wait (samples_sent >= base + 16 * words + 3);
        #(smp_period_ns / 3.0);
        core_rst_n       = 1'b0;
        core_reset_began = 1'b1;
        #(width);
        core_rst_n      = 1'b1;
        core_reset_over = 1'b1;
      end
    join
    check((status_before & (BUSY | TABLES_OK | CODE_OK)) == (BUSY | TABLES_OK) &&
          (words < 260 || (status_before & STORE0_FULL) != 32'h0),
          $sformatf("%s: STATUS 0x%08h before the core reset", what, status_before));

    // First access after the reset
    read_status(status);
    check((status & STATUS_BITS) == 32'h0,
          $sformatf("%s: STATUS 0x%08h after the core reset, expected 0", what, status));
    expect_register(ADDR_PRN, 32'd1, {what, ", PRN reset value"});
    expect_register(ADDR_HYPS, 32'd1, {what, ", HYPS reset value"});
    expect_register(ADDR_BLOCKS, 32'd1, {what, ", BLOCKS reset value"});
    expect_register(ADDR_MODE, 32'd0, {what, ", MODE reset value"});

    #1000;
    stream_stop();
    foreach (config_written[a])
      config_written[a] = 1'b0;

    setup_case();
    register_write(ADDR_MODE, MODE_CAPTURE);
    #1000;
    stream_case(0, 8192);
    wait_stream_done();
    wait_stores_full(what);
    sweep_and_check_peaks(2, {what, ", next sweep"});
  endtask

  task automatic run_core_reset();
    load_case("capture");
    reset_all();

    core_reset_across_reads();
    core_reset_timed(0);
    core_reset_timed(1);

    setup_case();
    core_reset_in_capture(37,  0.5,   "core reset after 37 words, short pulse");
    core_reset_in_capture(64,  400.0, "core reset after 64 words, long pulse");
    core_reset_in_capture(301, 400.0, "core reset after 301 words, long pulse");
    core_reset_in_capture(290, 0.5,   "core reset after 290 words, short pulse");
  endtask

  // ----------------------------------------------------------------------
  // Run: smp_reset
  // ----------------------------------------------------------------------

  task automatic pulse_smp_reset(input real width);
    #(smp_period_ns / 3.0);
    smp_rst_n = 1'b0;
    #(width);
    smp_rst_n = 1'b1;
  endtask

  // Live sweep cut by a sample-domain reset during its second block
  task automatic smp_reset_in_live_sweep();
    int          base;
    longint      start_cycle;
    realtime     start_time;
    logic [38:0] sum;
    logic [31:0] bin;
    logic [31:0] hyp;

    // The second block comes one sample every eighth edge, so that the
    // search of the first ends while the second fills, as at the real rate
    register_write(ADDR_BLOCKS, 32'd2);
    register_write(ADDR_MODE, MODE_LIVE | MODE_CAPTURE);
    start_sweep(start_cycle, start_time);
    base = samples_sent;
    stream_case(0, 8192);
    wait (samples_sent >= base + 4096);
    smp_valid_every = 8;
    wait_cycles(40000);
    pulse_smp_reset(100.0);
    stream_stop();
    smp_valid_every = 1;
    check(samples_sent < base + 8192, "second live block complete before the sample reset");

    // First access after the reset
    expect_register(ADDR_ID, ID_VALUE, "first access after the sample reset");

    wait_done(BLOCK_LIMIT_CYCLES, "live sweep cut by a sample reset");
    expect_status(BUSY | DONE | ERR_SMP_RST | ABORTED, DONE | ERR_SMP_RST, "live sweep cut by a sample reset");

    for (int l = 0; l < 4; l++) begin
      read_peak(l, sum, bin, hyp);
      check(sum == 39'h0 && bin == 32'h0 && hyp == 32'h0,
            $sformatf("lane %0d peak after the cut live sweep: sum %0d bin %0d hypothesis %0d, expected all 0",
                      l, sum, bin, hyp));
      read_surface(l, int'(case_expect[l][50:40]), sum);
      check(sum == 39'h0,
            $sformatf("lane %0d surface bin %0d after the cut live sweep read %0d, expected 0",
                      l, case_expect[l][50:40], sum));
    end
    for (int e = 0; e < case_surface_count; e++) begin
      read_surface(int'(case_surface[e][61:60]), int'(case_surface[e][50:40]), sum);
      check(sum == 39'h0,
            $sformatf("surface lane %0d bin %0d after the cut live sweep read %0d, expected 0",
                      case_surface[e][61:60], case_surface[e][50:40], sum));
    end

    write_clear(CLEAR_DONE | ERR_SMP_RST);
    expect_status(DONE | ERRORS, 32'h0, "after CLEAR of the cut live sweep");
    register_write(ADDR_MODE, 32'h0);
    register_write(ADDR_BLOCKS, 32'd1);
  endtask

  // Snapshot capture cut by a sample-domain reset after a given count of
  // 16-sample words, then captured again from sample 0. A pulse of no width
  // is timed to smp_clk and spans the given count of its edges.
  task automatic smp_reset_in_capture(input int words, input real width, input int spanned, input string what);
    int          base;
    logic [31:0] status;

    empty_stores();
    register_write(ADDR_MODE, MODE_CAPTURE);
    #1000;
    base = samples_sent;
    stream_filler();
    wait (samples_sent >= base + 16 * words - 60);
    read_status(status);
    check(words < 260 || (status & STORE0_FULL) != 32'h0,
          $sformatf("%s: STATUS 0x%08h before the reset, expected store 0 full", what, status));
    wait (samples_sent >= base + 16 * words + 3);
    if (width > 0.0)
      pulse_smp_reset(width);
    else
      timed_reset_pulse(SAMPLE_DOMAIN, spanned, what);

    // Filler goes on until the internal reset ends, and the case follows
    // from sample 0 on the first edge after it
    fork
      expect_register(ADDR_ID, ID_VALUE, {what, ", register access after the reset"});
      begin
        @(posedge smp_clk);
        stream_case_at_edge(smp_edges + RESET_SYNC_EDGES + 1);
      end
    join
    read_status(status);
    check((status & (STORES_FULL | TABLES_OK | CODE_OK)) == (TABLES_OK | CODE_OK),
          $sformatf("%s: STATUS 0x%08h after the reset, expected tables_ok and code_ok with no store full",
                    what, status));
    if (words >= 256)
      check((status & ERR_SMP_RST) != 32'h0,
            $sformatf("%s: err_smp_rst not set after a completed first store was discarded", what));

    wait_stream_done();
    wait_stores_full(what);
    write_clear(ERR_SMP_RST);
    sweep_and_check_peaks(2, {what, ", next sweep"});
  endtask

  task automatic run_smp_reset();
    load_case("capture");
    reset_all();
    setup_case();

    smp_reset_in_live_sweep();
    smp_reset_in_capture(37,  0.0,   0, "sample reset after 37 words, pulse spanning no edge");
    smp_reset_in_capture(64,  200.0, 0, "sample reset after 64 words, long pulse");
    smp_reset_in_capture(301, 200.0, 0, "sample reset after 301 words, long pulse");
    smp_reset_in_capture(290, 0.0,   1, "sample reset after 290 words, pulse spanning one edge");
  endtask

  // ----------------------------------------------------------------------
  // Run: reg_reset
  // ----------------------------------------------------------------------

  function automatic real reg_reset_width(input int step);
    case (step % 3)
      0:       return 4.0;
      1:       return 35.0;
      default: return 120.0;
    endcase
  endfunction

  // The first access after the reset follows on the next falling edge
  task automatic pulse_reg_reset_after_request(input int step);
    wait (reg_req);
    #(step * 1.37);
    reg_rst_n = 1'b0;
    #(reg_reset_width(step));
    reg_rst_n = 1'b1;
    repeat (RESET_SYNC_EDGES) @(posedge reg_clk);
  endtask

  // TABLE_DATA writes count themselves in TABLE_ADDR, so a write performed
  // twice would show. Each carries the entry already at the pointer.
  task automatic reg_reset_across_table_write(input int step, inout logic [31:0] pointer);
    logic [31:0] data;
    logic [31:0] next;
    bit          acknowledged;
    bit          completed;

    next = (pointer + 32'd1) & 32'h1FF;
    fork
      transfer(1'b1, ADDR_TABLE_DATA, table_words[pointer[7:0]][31:0], data, acknowledged, completed);
      pulse_reg_reset_after_request(step);
    join

    // First access after the reset
    register_read(ADDR_TABLE_ADDR, data);
    if (acknowledged)
      check(data == next,
            $sformatf("reset step %0d: TABLE_ADDR 0x%03h after an acknowledged TABLE_DATA write at 0x%03h",
                      step, data, pointer));
    else
      check(data == pointer || data == next,
            $sformatf("reset step %0d: TABLE_ADDR 0x%03h after a cut TABLE_DATA write at 0x%03h",
                      step, data, pointer));
    pointer = data;
  endtask

  // A request held high across a register-port reset, as by a master that
  // the reset does not reach, must not be performed a second time
  task automatic reg_reset_with_held_request(input int delay, inout logic [31:0] pointer);
    logic [31:0] data;
    logic [31:0] next;
    bit          acknowledged;
    bit          acknowledged_again;

    next               = (pointer + 32'd1) & 32'h1FF;
    acknowledged       = 1'b0;
    acknowledged_again = 1'b0;
    master_holds       = 1'b1;
    @(negedge reg_clk);
    reg_we    = 1'b1;
    reg_addr  = ADDR_TABLE_DATA;
    reg_wdata = table_words[pointer[7:0]][31:0];
    reg_req   = 1'b1;
    repeat (delay) begin
      @(negedge reg_clk);
      acknowledged |= reg_ack;
    end

    #2.3;
    reg_rst_n = 1'b0;
    #30.0;
    reg_rst_n = 1'b1;
    repeat (40) begin
      @(negedge reg_clk);
      acknowledged_again |= reg_ack;
    end
    reg_req        = 1'b0;
    master_holds   = 1'b0;
    master_idle_at = -1.0;
    check(!acknowledged_again,
          $sformatf("request held across a register-port reset (raised %0d cycles before it) was acknowledged again", delay));

    register_read(ADDR_TABLE_ADDR, data);
    if (acknowledged)
      check(data == next,
            $sformatf("held request %0d: TABLE_ADDR 0x%03h after a TABLE_DATA write at 0x%03h acknowledged before the reset",
                      delay, data, pointer));
    else
      check(data == pointer || data == next,
            $sformatf("held request %0d: TABLE_ADDR 0x%03h after a TABLE_DATA write at 0x%03h held across the reset",
                      delay, data, pointer));
    pointer = data;
  endtask

  // Register-port reset timed to reg_clk on the edge that takes a
  // TABLE_DATA write, then a read of TABLE_ADDR raised in the reset's last
  // cycle. The port must take the read on the first edge after the reset,
  // so its reg_ack comes one edge later than that of a plain read.
  task automatic reg_reset_timed(input int spanned, inout logic [31:0] pointer);
    logic [31:0] data;
    logic [31:0] next;
    bit          acknowledged;
    bit          completed;
    longint      latency;
    string       what;

    what = $sformatf("register-port reset spanning %0d edges", spanned);
    next = (pointer + 32'd1) & 32'h1FF;

    // Plain read from an idle port, which no earlier acknowledge holds back
    repeat (4) @(posedge reg_clk);
    expect_register(ADDR_ID, ID_VALUE, {what, ", read before it"});
    latency = ack_edge - request_edge;

    fork
      transfer(1'b1, ADDR_TABLE_DATA, table_words[pointer[7:0]][31:0], data, acknowledged, completed);
      begin
        @(request_raised);
        timed_reset_pulse(REGISTER_DOMAIN, spanned, what);
      end
    join

    // The reset ends on the sixth edge after the pin rises
    repeat (RESET_SYNC_EDGES - 1) @(posedge reg_clk);
    transfer(1'b0, ADDR_TABLE_ADDR, 32'h0, data, acknowledged, completed);
    if (!completed)
      stop_failed($sformatf("%s: read raised in its last cycle was not completed", what));
    if (ack_edge - request_edge != latency + 1)
      stop_failed($sformatf("%s: read raised in its last cycle acknowledged %0d reg_clk edges after it, expected %0d, one more than a plain read",
                            what, ack_edge - request_edge, latency + 1));
    checks++;
    check(data == pointer || data == next,
          $sformatf("%s: TABLE_ADDR 0x%03h after a cut TABLE_DATA write at 0x%03h", what, data, pointer));
    pointer = data;
  endtask

  // A configuration write cut at a later point each time, then a read of
  // the same register in the first cycle after the reset
  task automatic reg_reset_across_write(input logic [15:0] addr, input int step, input logic [31:0] value,
                                        inout logic [31:0] known);
    logic [31:0] data;
    bit          acknowledged;
    bit          completed;

    fork
      transfer(1'b1, addr, value, data, acknowledged, completed);
      pulse_reg_reset_after_request(step);
    join

    register_read(addr, data);
    if (acknowledged)
      check(data == (value & field_mask(addr)),
            $sformatf("reset step %0d: register 0x%04h read 0x%08h after an acknowledged write of 0x%08h",
                      step, addr, data, value));
    else
      check(data == (value & field_mask(addr)) || data == known,
            $sformatf("reset step %0d: register 0x%04h read 0x%08h, expected the old 0x%08h or the new 0x%08h",
                      step, addr, data, known, value));
    known = data;
  endtask

  task automatic run_reg_reset();
    logic [31:0] pointer;
    logic [31:0] known;
    longint      start_cycle;
    realtime     start_time;

    load_case("capture");
    reset_all();
    setup_case();
    register_write(ADDR_MODE, MODE_CAPTURE);
    #1000;

    // During capture
    stream_case(0, 8192);
    register_read(ADDR_TABLE_ADDR, pointer);
    for (int k = 0; k < 60; k++)
      reg_reset_across_table_write(k, pointer);
    for (int k = 0; k < 10; k++)
      reg_reset_with_held_request(k, pointer);
    reg_reset_timed(0, pointer);
    reg_reset_timed(2, pointer);
    wait_stream_done();
    wait_stores_full("capture with register-port resets");
    expect_status(STATUS_BITS, READY, "after register-port resets during capture");
    expect_config("configuration after register-port resets");

    // During the sweep
    start_sweep(start_cycle, start_time);
    register_read(ADDR_DELAY_STEP, known);
    for (int k = 0; k < 30; k++)
      reg_reset_across_write(ADDR_DELAY_STEP, 2 * k + 1, 32'hC30000 ^ (k * 32'h030507), known);
    expect_status(BUSY | READY, BUSY | READY, "after register-port resets during the sweep");
    wait_done(BLOCK_LIMIT_CYCLES * 2 + 20000, "sweep with register-port resets");
    expect_status(BUSY | DONE | ERRORS, DONE, "after the sweep with register-port resets");
    check_peaks("sweep with register-port resets");
    check_surface("sweep with register-port resets");
  endtask

  // ----------------------------------------------------------------------
  // Run: registers
  // ----------------------------------------------------------------------

  task automatic check_unmapped();
    logic [15:0] unmapped [10];
    logic [31:0] data;

    unmapped = '{16'h000C, 16'h000F, 16'h0014, 16'h001F, 16'h0022, 16'h0032, 16'h003F, 16'h0050, 16'h7FFF, 16'hC000};
    foreach (unmapped[u]) begin
      register_write(unmapped[u], 32'hFFFF_FFFF);
      expect_register(unmapped[u], 32'h0, "unmapped address");
    end
    expect_register(16'hFFFF, 32'h0, "unmapped address");

    register_write(ADDR_ID, 32'h1234_5678);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_status(STATUS_BITS, 32'h0, "STATUS after a write to it");
    expect_register(ADDR_CTRL, 32'h0, "CTRL reads 0");
    expect_register(ADDR_CLEAR, 32'h0, "CLEAR reads 0");
    for (int a = 0; a < 16'h40; a++)
      if (field_mask(16'(a)) != 32'h0 && a != ADDR_PRN && a != ADDR_HYPS && a != ADDR_BLOCKS) begin
        register_read(16'(a), data);
        check((data & ~field_mask(16'(a))) == 32'h0,
              $sformatf("register 0x%04h read 0x%08h with bits outside its field", a, data));
      end
  endtask

  // Each field with both values of every bit, and bits outside it set
  task automatic check_read_back();
    logic [15:0] addr;
    logic [31:0] values [2];

    for (int a = 0; a < 16'h40; a++) begin
      addr = 16'(a);
      if (field_mask(addr) == 32'h0)
        continue;
      case (addr)
        ADDR_MODE:   values = '{32'hFFFF_FFFD, 32'hFFFF_FFFE};
        ADDR_PRN:    values = '{32'hFFFF_FFDF, 32'hFFFF_FFE0};
        ADDR_HYPS:   values = '{32'hFFFF_FEFF, 32'hFFFF_FF00};
        ADDR_BLOCKS: values = '{32'hFFFF_FF80, 32'hFFFF_FF7F};
        default:     values = '{32'h5A5A_5A5A ^ (32'(a) * 32'h0101_0101), 32'hA5A5_A5A5 ^ (32'(a) * 32'h0101_0101)};
      endcase
      foreach (values[v]) begin
        register_write(addr, values[v]);
        expect_register(addr, values[v] & field_mask(addr), "read back");
      end
    end
    register_write(ADDR_MODE, 32'h0);
    register_write(ADDR_PRN, 32'd1);
    register_write(ADDR_HYPS, 32'd1);
    register_write(ADDR_BLOCKS, 32'd1);
  endtask

  // Refused start: done and exactly one error bit, with the others cleared
  task automatic expect_refused(input logic [31:0] start, input logic [31:0] error, input string what);
    register_write(ADDR_CTRL, start);
    check(done_irq, $sformatf("%s: done_irq low when the refused start was acknowledged", what));
    expect_status(BUSY | DONE | ERRORS, DONE | error, what);
    write_clear(CLEAR_DONE | ERRORS);
  endtask

  // Bin of the largest sum in surface.hex, for the split read
  function automatic int largest_surface_entry();
    int largest;

    largest = 0;
    for (int e = 1; e < case_surface_count; e++)
      if (case_surface[e][38:0] > case_surface[largest][38:0])
        largest = e;
    return largest;
  endfunction

  // Listed sum of a lane's bin, or -1 where surface.hex has no entry
  function automatic longint listed_sum(input int lane, input logic [10:0] bin);
    for (int e = 0; e < case_surface_count; e++)
      if (int'(case_surface[e][61:60]) == lane && case_surface[e][50:40] == bin)
        return longint'(case_surface[e][38:0]);
    return -1;
  endfunction

  task automatic check_refusals();
    // Tables first
    expect_refused(START_CODE, ERR_TABLES, "CODE start with no tables");
    register_write(ADDR_PRN, 32'd0);
    expect_refused(START_SWEEP, ERR_TABLES, "SWEEP start with no tables, no code and PRN 0");
    register_write(ADDR_PRN, case_prn);

    // CLEAR clears only its own bits
    register_write(ADDR_CTRL, START_CODE);
    write_clear(CLEAR_DONE);
    expect_status(DONE | ERRORS, ERR_TABLES, "CLEAR bit 0 leaves err_tables");
    write_clear(ERR_BUSY);
    expect_status(ERRORS, ERR_TABLES, "CLEAR of err_busy leaves err_tables");
    write_clear(ERR_TABLES);
    expect_status(ERRORS, 32'h0, "CLEAR of err_tables");

    // Table pointer and tables_ok
    register_write(ADDR_TABLE_ADDR, 32'h1FE);
    register_write(ADDR_TABLE_DATA, table_words[254][31:0]);
    register_write(ADDR_TABLE_DATA, table_words[255][31:0]);
    expect_register(ADDR_TABLE_ADDR, 32'h000, "TABLE_ADDR wraps after 0x1FF");
    register_write(ADDR_TABLE_ADDR, 32'h010);
    for (int e = 16; e < 19; e++)
      register_write(ADDR_TABLE_DATA, table_words[e][31:0]);
    expect_register(ADDR_TABLE_ADDR, 32'h013, "TABLE_ADDR after three TABLE_DATA writes");
    register_write(ADDR_TABLE_ADDR, 32'h000);
    for (int e = 0; e < 256; e++)
      register_write(ADDR_TABLE_DATA, table_words[e][31:0]);
    expect_status(TABLES_OK, 32'h0, "tables_ok with only the twiddle table written");
    expect_register(ADDR_TABLE_ADDR, 32'h100, "TABLE_ADDR after the twiddle table");
    for (int e = 0; e < 256; e++)
      register_write(ADDR_TABLE_DATA, table_words[e][31:0]);
    expect_status(TABLES_OK | CODE_OK, TABLES_OK, "after both tables");

    // Configuration next, ahead of the code and the stores
    register_write(ADDR_PRN, 32'd0);
    expect_refused(START_CODE, ERR_CONFIG, "CODE start with PRN 0");
    register_write(ADDR_PRN, 32'd33);
    expect_refused(START_CODE, ERR_CONFIG, "CODE start with PRN 33");
    register_write(ADDR_PRN, case_prn);
    register_write(ADDR_HYPS, 32'd0);
    expect_refused(START_SWEEP, ERR_CONFIG, "SWEEP start with HYPS 0 and no code");
    register_write(ADDR_HYPS, 32'd257);
    expect_refused(START_SWEEP, ERR_CONFIG, "SWEEP start with HYPS 257 and no code");
    register_write(ADDR_HYPS, 32'd1);
    register_write(ADDR_MODE, MODE_LIVE);
    register_write(ADDR_BLOCKS, 32'd0);
    expect_refused(START_SWEEP, ERR_CONFIG, "live SWEEP start with BLOCKS 0 and capture off");
    register_write(ADDR_BLOCKS, 32'd129);
    expect_refused(START_SWEEP, ERR_CONFIG, "live SWEEP start with BLOCKS 129 and capture off");
    register_write(ADDR_BLOCKS, 32'd128);
    expect_refused(START_SWEEP, ERR_CODE, "live SWEEP start with capture off and no code");
    register_write(ADDR_BLOCKS, 32'd1);
    register_write(ADDR_MODE, 32'h0);
    expect_refused(START_SWEEP, ERR_CODE, "SWEEP start with no code spectrum");
  endtask

  task automatic check_code_jobs();
    longint started;

    // Both start bits, then starts while busy
    register_write(ADDR_PRN, case_prn);
    register_write(ADDR_CTRL, START_CODE | START_SWEEP);
    started = ack_cycle;
    check(!done_irq, "done_irq high after a CODE start with both start bits");
    expect_status(BUSY | DONE | CODE_OK | ERRORS, BUSY, "CODE job started by both start bits");
    register_write(ADDR_CTRL, START_CODE);
    expect_status(BUSY | DONE | ERRORS, BUSY | ERR_BUSY, "CODE start while a CODE job runs");
    write_clear(ERR_BUSY);
    register_write(ADDR_CTRL, START_SWEEP);
    expect_status(BUSY | DONE | ERRORS, BUSY | ERR_BUSY, "SWEEP start while a CODE job runs");
    write_clear(CLEAR_DONE);
    expect_status(BUSY | DONE | ERRORS, BUSY | ERR_BUSY, "CLEAR of done while a CODE job runs");
    wait_done(CODE_LIMIT_CYCLES, "CODE job with refused starts");
    check(done_rise_cycle - started < 25000,
          $sformatf("job started by both start bits took %0d core cycles, more than a CODE job", done_rise_cycle - started));
    expect_status(BUSY | DONE | CODE_OK | ERRORS | ABORTED, DONE | CODE_OK | ERR_BUSY, "CODE job after refused starts");
    write_clear(ERR_BUSY);
    check(done_irq, "done_irq fell on a CLEAR of err_busy alone");
    expect_status(DONE | ERRORS, DONE, "CLEAR of err_busy leaves done");

    // Abort of a CODE job
    start_job(START_CODE, "CODE to abort");
    expect_status(BUSY | CODE_OK, BUSY, "a CODE start clears code_ok");
    wait_cycles(3000);
    register_write(ADDR_CTRL, ABORT);
    wait_done(8000, "CODE job ended by abort");
    expect_status(BUSY | DONE | CODE_OK | ABORTED | ERRORS, DONE | ABORTED, "CODE job ended by abort");

    // PRN written during a CODE job
    start_job(START_CODE, "CODE with a PRN write");
    expect_status(BUSY | DONE | ABORTED, BUSY, "a start clears aborted");
    register_write(ADDR_PRN, case_prn);
    wait_done(CODE_LIMIT_CYCLES, "CODE job with a PRN write");
    expect_status(BUSY | DONE | CODE_OK, DONE, "code_ok after PRN was written during the CODE job");
    write_clear(CLEAR_DONE | ERRORS);

    run_code(case_prn);

    // PRN written after the job
    register_write(ADDR_PRN, case_prn);
    expect_status(CODE_OK, 32'h0, "code_ok after PRN was written");
    expect_refused(START_SWEEP, ERR_CODE, "SWEEP start after PRN was written");

    run_code(case_prn);
  endtask

  task automatic check_playback();
    // Playback while capture is enabled
    register_write(ADDR_MODE, MODE_CAPTURE);
    register_write(ADDR_PLAY_ADDR, 32'h000);
    register_write(ADDR_PLAY_DATA, 32'hDEAD_BEEF);
    expect_status(ERRORS, ERR_PLAY, "PLAY_DATA while capture is enabled");
    expect_register(ADDR_PLAY_ADDR, 32'h000, "PLAY_ADDR after an ignored PLAY_DATA");
    register_write(ADDR_MODE, 32'h0);
    write_clear(ERR_PLAY);

    // Stores filled word by word
    expect_refused(START_SWEEP, ERR_BLOCKS, "snapshot SWEEP with no store full");
    play_stores(0, 1024);
    expect_register(ADDR_PLAY_ADDR, 32'h400, "PLAY_ADDR after a whole store");
    expect_status(STORES_FULL, STORE0_FULL, "after playback of store 0");
    expect_refused(START_SWEEP, ERR_BLOCKS, "snapshot SWEEP with store 1 not full");
    play_stores(1024, 1024);
    expect_register(ADDR_PLAY_ADDR, 32'h000, "PLAY_ADDR wraps after both stores");
    expect_status(STATUS_BITS, READY, "after playback of both stores");

    // Live sweep with capture off
    register_write(ADDR_MODE, MODE_LIVE);
    expect_refused(START_SWEEP, ERR_BLOCKS, "live SWEEP with capture disabled");
    register_write(ADDR_MODE, 32'h0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [38:0] sum;
    logic [31:0] bin;
    logic [31:0] hyp;
    longint      start_cycle;
    realtime     start_time;
    longint      first_cycles;
    longint      second_cycles;
    longint      listed;
    int          peak_polls;
    int          poll_lane;
    int          split_entry;
    int          split_lane;
    int          split_bin;
    logic [38:0] split_sum;

    load_case("workload");
    reset_all();

    // Reset values and map
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_status(STATUS_BITS, 32'h0, "after reset");
    expect_register(ADDR_PRN, 32'd1, "PRN reset value");
    expect_register(ADDR_HYPS, 32'd1, "HYPS reset value");
    expect_register(ADDR_BLOCKS, 32'd1, "BLOCKS reset value");
    check_unmapped();
    check_read_back();

    // Abort while idle, alone and with a start bit
    register_write(ADDR_CTRL, ABORT);
    expect_status(STATUS_BITS, 32'h0, "abort while idle");
    register_write(ADDR_CTRL, ABORT | START_CODE);
    expect_status(STATUS_BITS, 32'h0, "abort with a CODE start bit while idle");
    check(!done_irq, "done_irq high after an abort while idle");

    check_refusals();
    check_code_jobs();
    check_playback();

    // Abort of a sweep, with a start bit that must be ignored
    replay_regs();
    start_sweep(start_cycle, start_time);
    wait_cycles(20000);
    register_write(ADDR_CTRL, ABORT | START_SWEEP);
    wait_done(8000, "sweep ended by abort");
    expect_status(BUSY | DONE | ABORTED | READY, DONE | ABORTED | READY, "after CTRL.abort of a sweep");
    write_clear(ERR_BUSY);

    // Sweep with colliding requests
    start_sweep(start_cycle, start_time);
    expect_status(BUSY | DONE | ABORTED | ERRORS, BUSY, "a start clears done and aborted");
    register_write(ADDR_CTRL, START_SWEEP);
    expect_status(BUSY | ERRORS, BUSY | ERR_BUSY, "SWEEP start while a sweep runs");
    write_clear(ERR_BUSY);
    register_write(ADDR_CTRL, START_CODE);
    expect_status(BUSY | ERRORS, BUSY | ERR_BUSY, "CODE start while a sweep runs");
    write_clear(ERR_BUSY | CLEAR_DONE);
    expect_status(BUSY | DONE | ERRORS, BUSY, "CLEAR while a sweep runs");
    register_write(ADDR_TABLE_ADDR, 32'h005);
    register_write(ADDR_TABLE_DATA, 32'h7FFF_8001);
    expect_status(BUSY | ERRORS | TABLES_OK, BUSY | ERR_BUSY | TABLES_OK, "TABLE_DATA while a sweep runs");
    expect_register(ADDR_TABLE_ADDR, 32'h005, "TABLE_ADDR after an ignored TABLE_DATA");
    write_clear(ERR_BUSY);
    register_write(ADDR_PLAY_ADDR, 32'h123);
    register_write(ADDR_PLAY_DATA, 32'h8877_6655);
    expect_status(BUSY | ERRORS, BUSY | ERR_BUSY, "PLAY_DATA while a sweep reads the stores");
    expect_register(ADDR_PLAY_ADDR, 32'h123, "PLAY_ADDR after an ignored PLAY_DATA");
    write_clear(ERR_BUSY);

    // Configuration written while busy belongs to the next start. The steps
    // land within the first block, so the second hypothesis's peaks and
    // surface show which rate and delay steps it took.
    register_write(ADDR_HYPS, 32'd1);
    register_write(ADDR_RATE0, 32'h0012_3456);
    register_write(ADDR_RATE_STEP, 32'h0065_4321);
    register_write(ADDR_DELAY0, 32'h0000_7777);
    register_write(ADDR_DELAY_STEP, 32'h00F0_0F00);
    for (int l = 0; l < 4; l++)
      register_write(ADDR_CARRIER + 16'(l), 32'h0F0F_0000 * (l + 1));
    expect_register(ADDR_HYPS, 32'd1, "HYPS written during the sweep");
    expect_register(ADDR_RATE0, 32'h0012_3456, "RATE0 written during the sweep");
    expect_register(ADDR_RATE_STEP, 32'h0065_4321, "RATE_STEP written during the sweep");
    check(core_cycles() < start_cycle + 30000,
          $sformatf("configuration written %0d core cycles into the sweep, later than its first block",
                    core_cycles() - start_cycle));

    // Capture enabled during the sweep
    register_write(ADDR_MODE, MODE_CAPTURE);
    stream_filler();
    #5000;
    stream_stop();

    // Peaks so far, once the first hypothesis is done
    wait_until_cycle(start_cycle + 80000);
    for (int l = 0; l < 4; l++) begin
      read_peak(l, sum, bin, hyp);
      if (case_expect[l][63:56] == 8'd0)
        check(sum == case_expect[l][38:0] && bin[10:0] == case_expect[l][50:40] && hyp == 32'd0,
              $sformatf("lane %0d peak during the second hypothesis: sum %0d bin %0d hypothesis %0d, expected %0d at bin %0d",
                        l, sum, bin, hyp, case_expect[l][38:0], case_expect[l][50:40]));
      else
        check(hyp == 32'd0 && sum <= case_expect[l][38:0],
              $sformatf("lane %0d peak during the second hypothesis: sum %0d hypothesis %0d, expected hypothesis 0 and at most %0d",
                        l, sum, hyp, case_expect[l][38:0]));
    end
    read_surface(0, 0, sum);

    // Peak words of one peak while the last POST updates it
    poll_lane = int'(case_surface[largest_surface_entry()][61:60]);
    wait_until_cycle(start_cycle + 100000);
    peak_polls = 0;
    while (!done_irq) begin
      read_peak(poll_lane, sum, bin, hyp);
      listed = listed_sum(poll_lane, bin[10:0]);
      if (hyp != 32'd0 && listed >= 0) begin
        check(longint'(sum) == listed,
              $sformatf("peak read during the last POST: sum %0d at bin %0d hypothesis %0d, the bin's sum is %0d",
                        sum, bin, hyp, listed));
        peak_polls++;
        if (longint'(sum) != listed)
          break;
      end
    end
    $display("%0d peak reads of the last hypothesis during its POST", peak_polls);

    wait_done(BLOCK_LIMIT_CYCLES * 4 + 20000, "sweep with colliding requests");
    first_cycles = done_rise_cycle - start_cycle;
    register_write(ADDR_MODE, 32'h0);
    expect_status(BUSY | DONE | ERRORS | TABLES_OK | CODE_OK, DONE | TABLES_OK | CODE_OK,
                  "after the sweep with colliding requests");
    check_peaks("sweep with colliding requests");
    check_surface("sweep with colliding requests");

    // Split surface read across a POST update
    split_entry = largest_surface_entry();
    split_lane  = int'(case_surface[split_entry][61:60]);
    split_bin   = int'(case_surface[split_entry][50:40]);
    split_sum   = case_surface[split_entry][38:0];
    register_read(surface_addr(split_lane, split_bin), data);
    check(data == split_sum[31:0],
          $sformatf("surface lane %0d bin %0d low word 0x%08h, expected 0x%08h",
                    split_lane, split_bin, data, split_sum[31:0]));

    // Stores again if the capture took them
    read_status(status);
    if ((status & STORES_FULL) != STORES_FULL) begin
      $display("capture cleared the store flags, stores played back again");
      play_stores(0, 2048);
    end
    write_clear(CLEAR_DONE);

    start_sweep(start_cycle, start_time);
    wait_until_cycle(start_cycle + 45000);
    register_read(surface_addr(split_lane, split_bin) + 16'h1, data);
    check(data == {25'h0, split_sum[38:32]},
          $sformatf("surface high word during the next sweep 0x%08h, expected 0x%08h latched by the low-word read",
                    data, split_sum[38:32]));
    wait_done(BLOCK_LIMIT_CYCLES * 2 + 20000, "sweep of one hypothesis");
    second_cycles = done_rise_cycle - start_cycle;
    register_read(surface_addr(split_lane, split_bin) + 16'h1, data);
    check(data == {25'h0, split_sum[38:32]},
          $sformatf("surface high word after the next sweep 0x%08h, expected 0x%08h latched by the low-word read",
                    data, split_sum[38:32]));
    register_read(surface_addr(split_lane, split_bin), data);
    check(data != split_sum[31:0],
          $sformatf("surface lane %0d bin %0d still 0x%08h after the next sweep", split_lane, split_bin, data));
    check(second_cycles * 10 > first_cycles * 4 && second_cycles * 10 < first_cycles * 6,
          $sformatf("sweep with HYPS = 1 took %0d core cycles against %0d with HYPS = 2", second_cycles, first_cycles));
    for (int l = 0; l < 4; l++) begin
      read_peak(l, sum, bin, hyp);
      check(hyp == 32'd0, $sformatf("lane %0d peak hypothesis %0d after a sweep of one hypothesis", l, hyp));
    end

    write_clear(CLEAR_DONE | ERRORS);
    check(!done_irq, "done_irq high after the last CLEAR");

    live_one_block();
  endtask

  // A live sweep of one block a hypothesis, so that a surface is checked
  // after an odd number of blocks: a first block writes its sums without
  // reading, and a second block would hide an error in that write.
  task automatic live_one_block();
    longint  start_cycle;
    realtime start_time;

    load_case("capture");
    if (!require_file("tests/cases/capture/expect_one_block.hex"))
      return;
    $readmemh("tests/cases/capture/expect_one_block.hex", case_expect);
    reset_all();
    setup_case();
    register_write(ADDR_BLOCKS, 32'd1);
    register_write(ADDR_MODE, MODE_LIVE | MODE_CAPTURE);

    start_sweep(start_cycle, start_time);
    stream_case(0, 4096);
    wait_done(longint'(4096.0 * smp_period_ns / core_period_ns) + 2 * BLOCK_LIMIT_CYCLES, "live sweep of one block");
    check_peaks("live sweep of one block");
  endtask

  // ----------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------

  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    stop_failed($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
  end

  initial begin
    real requested;

    if ($value$plusargs("period_ns=%f", requested))
      core_period_ns = requested;
    if (!$value$plusargs("test=%s", test_name))
      stop_failed("no +test=NAME given");

    // The live run captures 4 ms of samples at the real rate. Its core
    // clock runs at 8 ns, which still searches each block in an eighth of
    // the time capture takes to fill the next, and cuts the run's
    // simulation time by a factor of eight; every other run uses the
    // core_clk period.
    if (test_name == "live")
      core_period_ns = LIVE_CORE_NS;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;

    case (test_name)
      "workload":   watchdog_ns = 1.5e6;
      "live":       watchdog_ns = 5.0e6;
      "live_mode":  watchdog_ns = 5.0e5;
      "live_start": watchdog_ns = 5.0e5;
      "core_reset": watchdog_ns = 2.0e6;
      "smp_reset":  watchdog_ns = 2.0e6;
      "reg_reset":  watchdog_ns = 1.0e6;
      "registers":  watchdog_ns = 2.0e6;
      default:      stop_failed({"unknown test ", test_name});
    endcase

    // Runs other than live and workload run smp_clk at 2.5 ns, with a sample
    // on every edge unless the run spaces them, to keep them short.
    if (test_name != "live" && test_name != "workload") begin
      smp_period_ns   = FAST_SMP_NS;
      smp_valid_every = 1;
    end
    smp_high_ns = $floor(smp_period_ns * 500.0) / 1000.0;
    clocks_on   = 1'b1;

`ifndef INTERNAL_RESET_PROBE
    if (test_name == "core_reset" || test_name == "smp_reset" || test_name == "reg_reset")
      $display("internal resets are not probed in this build, timed reset pulses are judged at the ports");
`endif

    case (test_name)
      "workload":   run_workload();
      "live":       run_live();
      "live_mode":  run_live_mode();
      "live_start": run_live_start();
      "core_reset": run_core_reset();
      "smp_reset":  run_smp_reset();
      "reg_reset":  run_reg_reset();
      "registers":  run_registers();
      default:      ;
    endcase
    finish_run();
  end

endmodule
