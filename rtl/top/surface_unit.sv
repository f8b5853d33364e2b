// ----------------------------------------------------------------------
// surface_unit.sv
// One lane's surface store, accumulator and peak tracker
// ----------------------------------------------------------------------

module surface_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         post_start,
  input  logic         post_first,
  input  logic         post_last,
  input  logic [7:0]   post_hyp,
  input  logic [10:0]  post_offset,
  input  logic         sweep_start,
  input  logic         surface_clear,

  input  logic         lane_mag_valid,
  input  logic [31:0]  lane_mag_data,

  input  logic         read_request,
  input  logic [10:0]  read_bin,
  output logic         read_taken,
  output logic         read_valid,
  output logic [38:0]  read_data,

  output logic [38:0]  peak_value,
  output logic [10:0]  peak_bin,
  output logic [7:0]   peak_hyp,
  output logic         busy
);

  // ----------------------------------------------------------------------
  // Lane input register
  // ----------------------------------------------------------------------

  logic         mag_valid;
  logic [31:0]  mag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mag_valid <= 1'b0;
    else
      mag_valid <= lane_mag_valid;
  end

  always_ff @(posedge clk) begin
    mag <= lane_mag_data;
  end

  // ----------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------

  logic         stage1_valid;
  logic         stage2_valid;
  logic         sum_valid;
  logic         fetch_surface;
  logic         gate_enable;
  logic         gated_clk;

  assign gate_enable = mag_valid | stage1_valid | stage2_valid | sum_valid |
                       read_taken | fetch_surface | read_valid |
                       post_start | sweep_start | surface_clear;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .in_reset  (~rst_n),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ----------------------------------------------------------------------
  // Surface addresses
  // ----------------------------------------------------------------------

  // Beat k of a POST is delay tau = 0, 1024, 1, 1025, ... and goes to
  // surface bin tau + offset. Each counter holds the even beat's bin, and
  // an odd beat flips bit 10 of it.
  logic [10:0]  read_base;
  logic         read_odd;
  logic [10:0]  write_base;
  logic         write_odd;
  logic [10:0]  read_address;
  logic [10:0]  write_address;

  assign read_address  = {read_base[10] ^ read_odd, read_base[9:0]};
  assign write_address = {write_base[10] ^ write_odd, write_base[9:0]};

  always_ff @(posedge gated_clk) begin
    if (post_start) begin
      read_base  <= post_offset;
      read_odd   <= 1'b0;
      write_base <= post_offset;
      write_odd  <= 1'b0;
    end else begin
      if (mag_valid) begin
        read_odd <= ~read_odd;
        if (read_odd)
          read_base <= read_base + 11'd1;
      end
      if (sum_valid) begin
        write_odd <= ~write_odd;
        if (write_odd)
          write_base <= write_base + 11'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Memory port
  // ----------------------------------------------------------------------

  // A later block reads at the beat's first register stage and writes
  // three cycles later. Beats come every second cycle, so reads and
  // writes take alternate cycles and fill the port. A surface read waits
  // for a cycle with neither.
  logic         sum_read;
  logic         memory_ce;
  logic [10:0]  memory_addr;
  logic [38:0]  memory_rdata;
  logic [38:0]  sum;

  assign sum_read   = mag_valid & ~post_first;
  assign read_taken = read_request & ~sum_read & ~sum_valid;
  assign memory_ce  = sum_read | sum_valid | read_taken;

  always_comb begin
    if (sum_valid)
      memory_addr = write_address;
    else if (sum_read)
      memory_addr = read_address;
    else
      memory_addr = read_bin;
  end

  sram_2048x39 u_surface (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (sum_valid),
    .addr  (memory_addr),
    .wdata (sum),
    .rdata (memory_rdata)
  );

`ifndef SYNTHESIS
  // Checks start at the first reset, since the state before it is random
  logic reset_seen = 1'b0; logic [2:0] reset_low = 3'd0;
  // Seen after four low edges: the synchronizer's plain stages start random
  always @(posedge clk) begin
    reset_low <= rst_n ? 3'd0 : (reset_low == 3'd7 ? reset_low : reset_low + 3'd1);
    if (!rst_n && reset_low >= 3'd3) reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (!(sum_read && sum_valid))
        else $error("surface: accumulate read and write in one cycle");
  end
`endif

  // ----------------------------------------------------------------------
  // Surface blanking
  // ----------------------------------------------------------------------

  // After a core reset or a sample-domain abort the surface reads 0 and
  // the peak is not tracked until the next sweep starts. The POST that an
  // abort finds in flight still runs to its end.
  logic         blank;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || surface_clear)
      blank <= 1'b1;
    else if (sweep_start)
      blank <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Accumulator
  // ----------------------------------------------------------------------

  // At most 128 blocks of magnitudes below 2^32 fit the 39-bit sum, so the
  // sum needs no saturation.
  logic [31:0]  stage1_mag;
  logic [31:0]  stage2_mag;
  logic         fetch_blank;
  logic         stage2_blank;
  logic [38:0]  stored;
  logic [38:0]  addend;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      stage2_valid  <= 1'b0;
      sum_valid     <= 1'b0;
      fetch_surface <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      stage1_valid  <= mag_valid;
      stage2_valid  <= stage1_valid;
      sum_valid     <= stage2_valid;
      fetch_surface <= read_taken;
      read_valid    <= fetch_surface;
    end
  end

  // The stage registers load on every gated edge; their valid bits say
  // when they hold a beat. The read register loads only after a read,
  // because the memory's output is undefined in other cycles.
  always_ff @(posedge gated_clk) begin
    stage1_mag   <= mag;
    stage2_mag   <= stage1_mag;
    fetch_blank  <= blank;
    stage2_blank <= fetch_blank;
    if ((stage1_valid && !post_first) || fetch_surface)
      stored <= memory_rdata;
  end

  // A first block writes its magnitudes without reading
  assign addend = post_first ? 39'd0 : stored;

  always_ff @(posedge gated_clk) begin
    sum <= addend + {7'd0, stage2_mag};
  end

  assign read_data = stage2_blank ? 39'd0 : stored;
  assign busy      = mag_valid | stage1_valid | stage2_valid | sum_valid;

  // ----------------------------------------------------------------------
  // Peak tracker
  // ----------------------------------------------------------------------

  // Only the hypothesis's last block is compared, in stream order, and a
  // tie keeps the earlier bin.
  always_ff @(posedge gated_clk) begin
    if (!rst_n || sweep_start || surface_clear) begin
      peak_value <= 39'd0;
      peak_bin   <= 11'd0;
      peak_hyp   <= 8'd0;
    end else if (sum_valid && post_last && !blank && sum > peak_value) begin
      peak_value <= sum;
      peak_bin   <= write_address;
      peak_hyp   <= post_hyp;
    end
  end

endmodule
