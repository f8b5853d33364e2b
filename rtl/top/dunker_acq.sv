// ----------------------------------------------------------------------
// dunker_acq.sv
// Acquisition engine top level
// ----------------------------------------------------------------------

module dunker_acq (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        done_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [21:0] scan_in,
  output logic [21:0] scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic       core_reset_n;
  logic       smp_caught_n;
  logic       packer_reset_n;
  logic       reg_reset_n;
  logic [3:0] lane_rst_n;
  logic       packer_hold;

  reset_control u_reset (
    .core_clk     (core_clk),
    .smp_clk      (smp_clk),
    .reg_clk      (reg_clk),
    .core_arst_n  (core_rst_n),
    .smp_arst_n   (smp_rst_n),
    .reg_arst_n   (reg_rst_n),
    .test_mode    (test_mode),
    .packer_hold  (packer_hold),
    .core_rst_n   (core_reset_n),
    .smp_caught_n (smp_caught_n),
    .packer_rst_n (packer_reset_n),
    .reg_rst_n    (reg_reset_n),
    .lane_rst_n   (lane_rst_n)
  );

  // ----------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------

  logic        access_idle;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;

  reg_port_bridge u_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_reset_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .access_idle    (access_idle),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata)
  );

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  logic             cfg_live;
  logic             cfg_capture;
  logic             capture_live;
  logic [5:0]       cfg_prn;
  logic [8:0]       cfg_hyps;
  logic [7:0]       cfg_blocks;
  logic [23:0]      cfg_rate0;
  logic [23:0]      cfg_rate_step;
  logic [23:0]      cfg_delay0;
  logic [23:0]      cfg_delay_step;
  logic [3:0][31:0] cfg_carrier;
  logic             start_code;
  logic             start_sweep;
  logic             abort;
  logic             smp_abort;
  logic             busy;
  logic             done;
  logic             code_done;
  logic             aborted;
  logic             table_write;
  logic             table_sel;
  logic [7:0]       table_addr;
  logic [31:0]      table_data;
  logic             surf_req;
  logic [1:0]       surf_lane;
  logic [10:0]      surf_bin;
  logic             surf_ack;
  logic [38:0]      surf_data;
  logic [3:0][38:0] peak_value;
  logic [3:0][10:0] peak_bin;
  logic [3:0][7:0]  peak_hyp;
  logic [1:0]       store_full;
  logic [1:0]       store_reading;
  logic [1:0]       store_release;
  logic             sample_reset;
  logic             snapshot_discarded;
  logic             clear_full;
  logic [10:0]      play_pointer;
  logic             play_pointer_write;
  logic             play_accept;

  register_file u_registers (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_idle        (access_idle),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .cfg_live           (cfg_live),
    .cfg_capture        (cfg_capture),
    .cfg_prn            (cfg_prn),
    .cfg_hyps           (cfg_hyps),
    .cfg_blocks         (cfg_blocks),
    .cfg_rate0          (cfg_rate0),
    .cfg_rate_step      (cfg_rate_step),
    .cfg_delay0         (cfg_delay0),
    .cfg_delay_step     (cfg_delay_step),
    .cfg_carrier        (cfg_carrier),
    .capture_live       (capture_live),
    .start_code         (start_code),
    .start_sweep        (start_sweep),
    .abort              (abort),
    .smp_abort          (smp_abort),
    .busy               (busy),
    .done               (done),
    .code_done          (code_done),
    .aborted            (aborted),
    .done_irq           (done_irq),
    .table_write        (table_write),
    .table_sel          (table_sel),
    .table_addr         (table_addr),
    .table_data         (table_data),
    .surf_req           (surf_req),
    .surf_lane          (surf_lane),
    .surf_bin           (surf_bin),
    .surf_ack           (surf_ack),
    .surf_data          (surf_data),
    .peak_value         (peak_value),
    .peak_bin           (peak_bin),
    .peak_hyp           (peak_hyp),
    .store_full         (store_full),
    .store_reading      (store_reading),
    .sample_reset       (sample_reset),
    .snapshot_discarded (snapshot_discarded),
    .clear_full         (clear_full),
    .play_pointer       (play_pointer),
    .play_pointer_write (play_pointer_write),
    .play_accept        (play_accept)
  );

  // ----------------------------------------------------------------------
  // Playback
  // ----------------------------------------------------------------------

  logic         play_clear;
  logic         play_write;
  logic         play_sel;
  logic [7:0]   play_address;
  logic [127:0] play_word;

  playback_assembler u_playback (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .pointer_write (play_pointer_write),
    .data_accept   (play_accept),
    .write_data    (access_wdata),
    .pointer       (play_pointer),
    .play_clear    (play_clear),
    .play_write    (play_write),
    .play_sel      (play_sel),
    .play_address  (play_address),
    .play_word     (play_word)
  );

  // ----------------------------------------------------------------------
  // Capture
  // ----------------------------------------------------------------------

  logic         packer_ready;
  logic         packer_request;
  logic [127:0] packer_word;
  logic         packer_acknowledge;
  logic         store_write;
  logic         store_sel;
  logic [7:0]   store_addr;
  logic [127:0] store_wdata;
  logic         capture_store;

  sample_packer u_packer (
    .clk            (smp_clk),
    .rst_n          (packer_reset_n),
    .test_mode      (test_mode),
    .sample_valid   (smp_valid),
    .sample_i       (smp_i),
    .sample_q       (smp_q),
    .capture_enable (cfg_capture),
    .acknowledge    (packer_acknowledge),
    .ready          (packer_ready),
    .request        (packer_request),
    .word           (packer_word)
  );

  capture_control u_capture (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .sample_caught_n    (smp_caught_n),
    .packer_ready       (packer_ready),
    .packer_request     (packer_request),
    .packer_word        (packer_word),
    .acknowledge        (packer_acknowledge),
    .packer_hold        (packer_hold),
    .live               (capture_live),
    .capture_enable     (cfg_capture),
    .clear_full         (clear_full),
    .play_clear         (play_clear),
    .play_write         (play_write),
    .play_sel           (play_sel),
    .play_address       (play_address),
    .play_word          (play_word),
    .store_reading      (store_reading),
    .store_release      (store_release),
    .store_write        (store_write),
    .store_sel          (store_sel),
    .store_addr         (store_addr),
    .store_wdata        (store_wdata),
    .store_full         (store_full),
    .capture_store      (capture_store),
    .sample_reset       (sample_reset),
    .snapshot_discarded (snapshot_discarded)
  );

  // ----------------------------------------------------------------------
  // Search core
  // ----------------------------------------------------------------------

  logic [3:0]       lane_cmd_valid;
  logic [3:0][2:0]  lane_cmd_op;
  logic [3:0][40:0] lane_cmd_arg;
  logic [3:0]       lane_cmd_done;
  logic [3:0]       lane_blk_valid;
  logic [3:0][15:0] lane_blk_data;
  logic [3:0]       lane_ref_valid;
  logic [3:0][63:0] lane_ref_data;
  logic [3:0]       lane_spec_valid;
  logic [3:0][63:0] lane_spec_data;
  logic [3:0]       lane_mag_valid;
  logic [3:0][31:0] lane_mag_data;

  search_core u_search (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .cfg_live        (cfg_live),
    .cfg_prn         (cfg_prn),
    .cfg_hyps        (cfg_hyps),
    .cfg_blocks      (cfg_blocks),
    .cfg_rate0       (cfg_rate0),
    .cfg_rate_step   (cfg_rate_step),
    .cfg_delay0      (cfg_delay0),
    .cfg_delay_step  (cfg_delay_step),
    .cfg_carrier     (cfg_carrier),
    .start_code      (start_code),
    .start_sweep     (start_sweep),
    .abort           (abort),
    .busy            (busy),
    .done            (done),
    .code_done       (code_done),
    .aborted         (aborted),
    .table_write     (table_write),
    .table_sel       (table_sel),
    .table_addr      (table_addr),
    .table_data      (table_data),
    .store_write     (store_write),
    .store_sel       (store_sel),
    .store_addr      (store_addr),
    .store_wdata     (store_wdata),
    .store_full      (store_full),
    .capture_store   (capture_store),
    .store_reading   (store_reading),
    .store_release   (store_release),
    .smp_abort       (smp_abort),
    .surf_req        (surf_req),
    .surf_lane       (surf_lane),
    .surf_bin        (surf_bin),
    .surf_ack        (surf_ack),
    .surf_data       (surf_data),
    .peak_value      (peak_value),
    .peak_bin        (peak_bin),
    .peak_hyp        (peak_hyp),
    .lane_cmd_valid  (lane_cmd_valid),
    .lane_cmd_op     (lane_cmd_op),
    .lane_cmd_arg    (lane_cmd_arg),
    .lane_cmd_done   (lane_cmd_done),
    .lane_blk_valid  (lane_blk_valid),
    .lane_blk_data   (lane_blk_data),
    .lane_ref_valid  (lane_ref_valid),
    .lane_ref_data   (lane_ref_data),
    .lane_spec_valid (lane_spec_valid),
    .lane_spec_data  (lane_spec_data),
    .lane_mag_valid  (lane_mag_valid),
    .lane_mag_data   (lane_mag_data)
  );

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------

  acq_lane u_lane0 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[0]),
    .cmd_valid  (lane_cmd_valid[0]),
    .cmd_op     (lane_cmd_op[0]),
    .cmd_arg    (lane_cmd_arg[0]),
    .cmd_done   (lane_cmd_done[0]),
    .blk_valid  (lane_blk_valid[0]),
    .blk_data   (lane_blk_data[0]),
    .ref_valid  (lane_ref_valid[0]),
    .ref_data   (lane_ref_data[0]),
    .spec_valid (lane_spec_valid[0]),
    .spec_data  (lane_spec_data[0]),
    .mag_valid  (lane_mag_valid[0]),
    .mag_data   (lane_mag_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .test_mode  (test_mode)
  );

  acq_lane u_lane1 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[1]),
    .cmd_valid  (lane_cmd_valid[1]),
    .cmd_op     (lane_cmd_op[1]),
    .cmd_arg    (lane_cmd_arg[1]),
    .cmd_done   (lane_cmd_done[1]),
    .blk_valid  (lane_blk_valid[1]),
    .blk_data   (lane_blk_data[1]),
    .ref_valid  (lane_ref_valid[1]),
    .ref_data   (lane_ref_data[1]),
    .spec_valid (lane_spec_valid[1]),
    .spec_data  (lane_spec_data[1]),
    .mag_valid  (lane_mag_valid[1]),
    .mag_data   (lane_mag_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .test_mode  (test_mode)
  );

  acq_lane u_lane2 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[2]),
    .cmd_valid  (lane_cmd_valid[2]),
    .cmd_op     (lane_cmd_op[2]),
    .cmd_arg    (lane_cmd_arg[2]),
    .cmd_done   (lane_cmd_done[2]),
    .blk_valid  (lane_blk_valid[2]),
    .blk_data   (lane_blk_data[2]),
    .ref_valid  (lane_ref_valid[2]),
    .ref_data   (lane_ref_data[2]),
    .spec_valid (lane_spec_valid[2]),
    .spec_data  (lane_spec_data[2]),
    .mag_valid  (lane_mag_valid[2]),
    .mag_data   (lane_mag_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .test_mode  (test_mode)
  );

  acq_lane u_lane3 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[3]),
    .cmd_valid  (lane_cmd_valid[3]),
    .cmd_op     (lane_cmd_op[3]),
    .cmd_arg    (lane_cmd_arg[3]),
    .cmd_done   (lane_cmd_done[3]),
    .blk_valid  (lane_blk_valid[3]),
    .blk_data   (lane_blk_data[3]),
    .ref_valid  (lane_ref_valid[3]),
    .ref_data   (lane_ref_data[3]),
    .spec_valid (lane_spec_valid[3]),
    .spec_data  (lane_spec_data[3]),
    .mag_valid  (lane_mag_valid[3]),
    .mag_data   (lane_mag_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .test_mode  (test_mode)
  );

  // Top-level chains are stitched after synthesis.
  assign scan_out[21:16] = '0;

endmodule
