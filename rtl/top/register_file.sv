// ----------------------------------------------------------------------
// register_file.sv
// Register map, start checks, status and errors
// ----------------------------------------------------------------------

module register_file (
  input  logic             clk,
  input  logic             rst_n,

  // Register access
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [15:0]      access_address,
  input  logic [31:0]      access_wdata,
  output logic             access_idle,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  // Configuration
  output logic             cfg_live,
  output logic             cfg_capture,
  output logic [5:0]       cfg_prn,
  output logic [8:0]       cfg_hyps,
  output logic [7:0]       cfg_blocks,
  output logic [23:0]      cfg_rate0,
  output logic [23:0]      cfg_rate_step,
  output logic [23:0]      cfg_delay0,
  output logic [23:0]      cfg_delay_step,
  output logic [3:0][31:0] cfg_carrier,
  output logic             capture_live,

  // Search control
  output logic             start_code,
  output logic             start_sweep,
  output logic             abort,
  output logic             smp_abort,
  input  logic             busy,
  input  logic             done,
  input  logic             code_done,
  input  logic             aborted,
  output logic             done_irq,

  // Tables
  output logic             table_write,
  output logic             table_sel,
  output logic [7:0]       table_addr,
  output logic [31:0]      table_data,

  // Surfaces and peaks
  output logic             surf_req,
  output logic [1:0]       surf_lane,
  output logic [10:0]      surf_bin,
  input  logic             surf_ack,
  input  logic [38:0]      surf_data,
  input  logic [3:0][38:0] peak_value,
  input  logic [3:0][10:0] peak_bin,
  input  logic [3:0][7:0]  peak_hyp,

  // Block stores
  input  logic [1:0]       store_full,
  input  logic [1:0]       store_reading,
  input  logic             sample_reset,
  input  logic             snapshot_discarded,
  output logic             clear_full,

  // Playback
  input  logic [10:0]      play_pointer,
  output logic             play_pointer_write,
  output logic             play_accept
);

  // ----------------------------------------------------------------------
  // Register selects
  // ----------------------------------------------------------------------

  localparam int SEL_ID           = 0;
  localparam int SEL_CTRL         = 1;
  localparam int SEL_STATUS       = 2;
  localparam int SEL_CLEAR        = 3;
  localparam int SEL_MODE         = 4;
  localparam int SEL_PRN          = 5;
  localparam int SEL_HYPS         = 6;
  localparam int SEL_BLOCKS       = 7;
  localparam int SEL_RATE0        = 8;
  localparam int SEL_RATE_STEP    = 9;
  localparam int SEL_DELAY0       = 10;
  localparam int SEL_DELAY_STEP   = 11;
  localparam int SEL_CARRIER      = 12;
  localparam int SEL_PLAY_ADDR    = 13;
  localparam int SEL_PLAY_DATA    = 14;
  localparam int SEL_TABLE_ADDR   = 15;
  localparam int SEL_TABLE_DATA   = 16;
  localparam int SEL_PEAK         = 17;
  localparam int SEL_SURFACE_LOW  = 18;
  localparam int SEL_SURFACE_HIGH = 19;
  localparam int SELECTS          = 20;

  localparam logic [31:0] ID_VALUE = 32'hD0AC_0100;

  logic [SELECTS-1:0] select_next;
  logic [SELECTS-1:0] select;
  logic               execute;

  // Decode
  always_comb begin
    select_next = '0;
    if (access_address[15:14] == 2'b10) begin
      if (access_address[0])
        select_next[SEL_SURFACE_HIGH] = 1'b1;
      else
        select_next[SEL_SURFACE_LOW] = 1'b1;
    end else if (access_address[15:8] == 8'h00) begin
      casez (access_address[7:0])
        8'h00:        select_next[SEL_ID]             = 1'b1;
        8'h01:        select_next[SEL_CTRL]           = 1'b1;
        8'h02:        select_next[SEL_STATUS]         = 1'b1;
        8'h03:        select_next[SEL_CLEAR]          = 1'b1;
        8'h04:        select_next[SEL_MODE]           = 1'b1;
        8'h05:        select_next[SEL_PRN]            = 1'b1;
        8'h06:        select_next[SEL_HYPS]           = 1'b1;
        8'h07:        select_next[SEL_BLOCKS]         = 1'b1;
        8'h08:        select_next[SEL_RATE0]          = 1'b1;
        8'h09:        select_next[SEL_RATE_STEP]      = 1'b1;
        8'h0A:        select_next[SEL_DELAY0]         = 1'b1;
        8'h0B:        select_next[SEL_DELAY_STEP]     = 1'b1;
        8'b0001_00??: select_next[SEL_CARRIER]        = 1'b1;
        8'h20:        select_next[SEL_PLAY_ADDR]      = 1'b1;
        8'h21:        select_next[SEL_PLAY_DATA]      = 1'b1;
        8'h30:        select_next[SEL_TABLE_ADDR]     = 1'b1;
        8'h31:        select_next[SEL_TABLE_DATA]     = 1'b1;
        8'b0100_????: select_next[SEL_PEAK]           = 1'b1;
        default:      select_next                     = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select  <= '0;
      execute <= 1'b0;
    end else begin
      select  <= select_next;
      execute <= access_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Write strobes
  // ----------------------------------------------------------------------

  logic       write_enable;
  logic       write_ctrl;
  logic       write_clear;
  logic       write_prn;
  logic       write_table_addr;
  logic       write_table_data;
  logic       write_play_data;
  logic       surface_read;

  assign write_enable       = execute & access_write;
  assign write_ctrl         = write_enable & select[SEL_CTRL];
  assign write_clear        = write_enable & select[SEL_CLEAR];
  assign write_prn          = write_enable & select[SEL_PRN];
  assign write_table_addr   = write_enable & select[SEL_TABLE_ADDR];
  assign write_table_data   = write_enable & select[SEL_TABLE_DATA];
  assign write_play_data    = write_enable & select[SEL_PLAY_DATA];
  assign play_pointer_write = write_enable & select[SEL_PLAY_ADDR];
  assign surface_read       = execute & ~access_write & select[SEL_SURFACE_LOW];

  // ----------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_live       <= 1'b0;
      cfg_capture    <= 1'b0;
      cfg_prn        <= 6'd1;
      cfg_hyps       <= 9'd1;
      cfg_blocks     <= 8'd1;
      cfg_rate0      <= '0;
      cfg_rate_step  <= '0;
      cfg_delay0     <= '0;
      cfg_delay_step <= '0;
      cfg_carrier    <= '0;
    end else if (write_enable) begin
      if (select[SEL_MODE]) begin
        cfg_live    <= access_wdata[0];
        cfg_capture <= access_wdata[1];
      end
      if (select[SEL_PRN])
        cfg_prn <= access_wdata[5:0];
      if (select[SEL_HYPS])
        cfg_hyps <= access_wdata[8:0];
      if (select[SEL_BLOCKS])
        cfg_blocks <= access_wdata[7:0];
      if (select[SEL_RATE0])
        cfg_rate0 <= access_wdata[23:0];
      if (select[SEL_RATE_STEP])
        cfg_rate_step <= access_wdata[23:0];
      if (select[SEL_DELAY0])
        cfg_delay0 <= access_wdata[23:0];
      if (select[SEL_DELAY_STEP])
        cfg_delay_step <= access_wdata[23:0];
      if (select[SEL_CARRIER])
        cfg_carrier[access_address[1:0]] <= access_wdata;
    end
  end

  // ----------------------------------------------------------------------
  // Start checks
  // ----------------------------------------------------------------------

  logic tables_ok;
  logic config_ok;
  logic code_ok;
  logic live_sweep;
  logic sweep_running;
  logic abort_requested;
  logic code_pending;
  logic request_code;
  logic request_sweep;
  logic request_start;
  logic refuse_busy;
  logic refuse_tables;
  logic refuse_config;
  logic refuse_code;
  logic refuse_blocks;
  logic accept_code;
  logic accept_sweep;
  logic accept_start;
  logic blocks_ok;

  // An abort bit overrides both start bits, and CODE wins over SWEEP. The
  // checks run in the order tables, configuration, code, blocks.
  assign request_code  = write_ctrl & ~access_wdata[2] & access_wdata[0];
  assign request_sweep = write_ctrl & ~access_wdata[2] & access_wdata[1] & ~access_wdata[0];
  assign request_start = request_code | request_sweep;
  assign blocks_ok     = cfg_live ? cfg_capture : &store_full;

  assign refuse_busy   = request_start & busy;
  assign refuse_tables = request_start & ~busy & ~tables_ok;
  assign refuse_config = request_start & ~busy & tables_ok & ~config_ok;
  assign refuse_code   = request_sweep & ~busy & tables_ok & config_ok & ~code_ok;
  assign refuse_blocks = request_sweep & ~busy & tables_ok & config_ok & code_ok & ~blocks_ok;
  assign accept_code   = request_code & ~busy & tables_ok & config_ok;
  assign accept_sweep  = request_sweep & ~busy & tables_ok & config_ok & code_ok & blocks_ok;
  assign accept_start  = accept_code | accept_sweep;

  // Range check, registered off the start path. A CTRL write comes a whole
  // register transfer after any configuration write.
  always_ff @(posedge clk) begin
    if (!rst_n)
      config_ok <= 1'b0;
    else
      config_ok <= (cfg_prn != 6'd0) & (cfg_prn <= 6'd32)
                 & (cfg_hyps != 9'd0) & (cfg_hyps <= 9'd256)
                 & (cfg_blocks != 8'd0) & (cfg_blocks <= 8'd128);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_code  <= 1'b0;
      start_sweep <= 1'b0;
      clear_full  <= 1'b0;
      abort       <= 1'b0;
      smp_abort   <= 1'b0;
    end else begin
      start_code  <= accept_code;
      start_sweep <= accept_sweep;
      clear_full  <= accept_sweep & cfg_live;
      abort       <= write_ctrl & access_wdata[2] & busy;
      smp_abort   <= sample_reset & live_sweep & ~done;
    end
  end

  // ----------------------------------------------------------------------
  // Job tracking
  // ----------------------------------------------------------------------

  // sweep_running marks a sweep from its start to its end, and live_sweep
  // a live one, which a sample-domain reset must abort. abort_requested
  // tells a CTRL abort apart from a sample-domain abort, which the search
  // core reports the same way. code_pending drops when PRN is written
  // during a CODE job, so that job cannot set code_ok.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_running   <= 1'b0;
      live_sweep      <= 1'b0;
      abort_requested <= 1'b0;
      code_pending    <= 1'b0;
      code_ok         <= 1'b0;
    end else begin
      if (accept_sweep) begin
        sweep_running <= 1'b1;
        live_sweep    <= cfg_live;
      end else if (done) begin
        sweep_running <= 1'b0;
        live_sweep    <= 1'b0;
      end

      if (accept_start)
        abort_requested <= 1'b0;
      else if (abort)
        abort_requested <= 1'b1;

      if (accept_code) begin
        code_pending <= 1'b1;
        code_ok      <= 1'b0;
      end else if (write_prn) begin
        code_pending <= 1'b0;
        code_ok      <= 1'b0;
      end else if (done) begin
        code_pending <= 1'b0;
        code_ok      <= code_ok | (code_done & code_pending);
      end
    end
  end

  // Capture serves a running sweep in the mode that the sweep latched at
  // its start; MODE.live reaches it only while no sweep runs.
  assign capture_live = sweep_running ? live_sweep : cfg_live;

  // ----------------------------------------------------------------------
  // Done and errors
  // ----------------------------------------------------------------------

  logic       done_flag;
  logic [7:0] errors;
  logic [7:0] error_set;
  logic [7:0] error_clear;
  logic       table_refused;
  logic       play_refused_capture;
  logic       play_refused_busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_flag <= 1'b0;
    else if (accept_start)
      done_flag <= 1'b0;
    else if (done | refuse_tables | refuse_config | refuse_code | refuse_blocks)
      done_flag <= 1'b1;
    else if (write_clear & access_wdata[0] & ~busy)
      done_flag <= 1'b0;
  end

  assign done_irq = done_flag;

  // Error bits sit at STATUS[15:8], so bit 7 of the vector is aborted.
  assign error_set[0] = refuse_busy | table_refused | play_refused_busy;
  assign error_set[1] = refuse_tables;
  assign error_set[2] = refuse_code;
  assign error_set[3] = refuse_blocks;
  assign error_set[4] = (sample_reset & live_sweep & ~done) | snapshot_discarded;
  assign error_set[5] = refuse_config;
  assign error_set[6] = play_refused_capture;
  assign error_set[7] = done & aborted & abort_requested;

  assign error_clear[6:0] = write_clear ? access_wdata[14:8] : 7'd0;
  assign error_clear[7]   = (write_clear & access_wdata[15]) | accept_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      errors <= '0;
    else
      errors <= error_set | (errors & ~error_clear);
  end

  // ----------------------------------------------------------------------
  // Tables
  // ----------------------------------------------------------------------

  // Both tables are written in full once 512 performed TABLE_DATA writes
  // follow a TABLE_ADDR write of 0. The pointer then reaches 0x1FF on the
  // last of them, so a flag from that write and the pointer stand in for a
  // count.
  logic [8:0] table_address;
  logic       table_run;
  logic       table_accept;

  assign table_accept  = write_table_data & ~busy;
  assign table_refused = write_table_data & busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write   <= 1'b0;
      table_address <= '0;
      table_run     <= 1'b0;
      tables_ok     <= 1'b0;
    end else begin
      table_write <= table_accept;
      if (write_table_addr) begin
        table_address <= access_wdata[8:0];
        table_run     <= (access_wdata[8:0] == 9'd0);
      end else if (table_write) begin
        table_address <= table_address + 9'd1;
        if (table_address == 9'h1FF && table_run)
          tables_ok <= 1'b1;
      end
    end
  end

  assign table_sel  = table_address[8];
  assign table_addr = table_address[7:0];
  assign table_data = access_wdata;

  // ----------------------------------------------------------------------
  // Playback checks
  // ----------------------------------------------------------------------

  assign play_refused_capture = write_play_data & cfg_capture;
  assign play_refused_busy    = write_play_data & ~cfg_capture & store_reading[play_pointer[10]];
  assign play_accept          = write_play_data & ~cfg_capture & ~store_reading[play_pointer[10]];

  // ----------------------------------------------------------------------
  // Surface read
  // ----------------------------------------------------------------------

  // The low-word read latches the upper seven bits of the sum, and the
  // high-word read returns them, so both halves belong to one value.
  logic [6:0] surface_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surf_req     <= 1'b0;
      surface_high <= '0;
    end else if (surf_req) begin
      if (surf_ack) begin
        surf_req     <= 1'b0;
        surface_high <= surf_data[38:32];
      end
    end else if (surface_read) begin
      surf_req <= 1'b1;
    end
  end

  assign surf_lane = access_address[13:12];
  assign surf_bin  = access_address[11:1];

  // ----------------------------------------------------------------------
  // Peak read
  // ----------------------------------------------------------------------

  // A PEAK_LO read latches the other three words of that lane's peak, so a
  // new peak between the reads cannot tear them.
  logic [3:0][6:0]  peak_high;
  logic [3:0][10:0] peak_bin_held;
  logic [3:0][7:0]  peak_hyp_held;
  logic [1:0]       peak_lane;
  logic [38:0]      peak_selected;
  logic             peak_latch;

  assign peak_lane     = access_address[3:2];
  assign peak_selected = peak_value[peak_lane];
  assign peak_latch    = execute & ~access_write & select[SEL_PEAK] & (access_address[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_high     <= '0;
      peak_bin_held <= '0;
      peak_hyp_held <= '0;
    end else if (peak_latch) begin
      peak_high[peak_lane]     <= peak_selected[38:32];
      peak_bin_held[peak_lane] <= peak_bin[peak_lane];
      peak_hyp_held[peak_lane] <= peak_hyp[peak_lane];
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] peak_word;
  logic [31:0] read_value;

  assign status_word = {16'd0, errors, 2'd0, store_full, code_ok, tables_ok, done_flag, busy};

  always_comb begin
    case (access_address[1:0])
      2'd0:    peak_word = peak_selected[31:0];
      2'd1:    peak_word = {25'd0, peak_high[peak_lane]};
      2'd2:    peak_word = {21'd0, peak_bin_held[peak_lane]};
      default: peak_word = {24'd0, peak_hyp_held[peak_lane]};
    endcase
  end

  always_comb begin
    read_value = '0;
    if (select[SEL_ID])
      read_value |= ID_VALUE;
    if (select[SEL_STATUS])
      read_value |= status_word;
    if (select[SEL_MODE])
      read_value |= {30'd0, cfg_capture, cfg_live};
    if (select[SEL_PRN])
      read_value |= {26'd0, cfg_prn};
    if (select[SEL_HYPS])
      read_value |= {23'd0, cfg_hyps};
    if (select[SEL_BLOCKS])
      read_value |= {24'd0, cfg_blocks};
    if (select[SEL_RATE0])
      read_value |= {8'd0, cfg_rate0};
    if (select[SEL_RATE_STEP])
      read_value |= {8'd0, cfg_rate_step};
    if (select[SEL_DELAY0])
      read_value |= {8'd0, cfg_delay0};
    if (select[SEL_DELAY_STEP])
      read_value |= {8'd0, cfg_delay_step};
    if (select[SEL_CARRIER])
      read_value |= cfg_carrier[access_address[1:0]];
    if (select[SEL_PLAY_ADDR])
      read_value |= {21'd0, play_pointer};
    if (select[SEL_TABLE_ADDR])
      read_value |= {23'd0, table_address};
    if (select[SEL_PEAK])
      read_value |= peak_word;
    if (select[SEL_SURFACE_HIGH])
      read_value |= {25'd0, surface_high};
  end

  // ----------------------------------------------------------------------
  // Access completion
  // ----------------------------------------------------------------------

  assign access_idle  = ~(access_valid | execute | surf_req);
  assign access_done  = (execute & ~surface_read) | (surf_req & surf_ack);
  assign access_rdata = surf_req ? surf_data[31:0] : read_value;

endmodule
