// ----------------------------------------------------------------------
// spectrum_store.sv
// Code and kernel spectrum stores with write assembly
// ----------------------------------------------------------------------

module spectrum_store (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               spec_start,
  input  logic               spec_kernel,
  input  logic [1:0]         lane_spec_valid,
  input  logic [1:0][63:0]   lane_spec_data,

  input  logic               read_valid,
  input  logic               read_half,
  input  logic [7:0]         read_word,
  output logic [127:0]       code_low_rdata,
  output logic [127:0]       code_high_rdata,
  output logic [127:0]       kernel_low_rdata,
  output logic [127:0]       kernel_high_rdata,

  output logic               busy
);

  // ----------------------------------------------------------------------
  // Lane input registers
  // ----------------------------------------------------------------------

  // Lanes 0 and 1 run the same SPEC command, so their beats come in the
  // same cycles and lane 0's valid stands for both.
  logic              spec_valid;
  logic [1:0][63:0]  spec_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      spec_valid <= 1'b0;
    else
      spec_valid <= lane_spec_valid[0];
  end

  always_ff @(posedge clk) begin
    spec_data <= lane_spec_data;
  end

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
      assert (lane_spec_valid[1] == lane_spec_valid[0])
        else $error("lanes 0 and 1 out of step on spec_valid");
  end
`endif

  // ----------------------------------------------------------------------
  // Saturation
  // ----------------------------------------------------------------------

  function automatic logic [7:0] saturate(input logic [15:0] part);
    if ($signed(part) > 16'sd127)
      saturate = 8'sd127;
    else if ($signed(part) < -16'sd127)
      saturate = -8'sd127;
    else
      saturate = part[7:0];
  endfunction

  function automatic logic [15:0] spectrum_bin(input logic [31:0] bin);
    spectrum_bin = {saturate(bin[31:16]), saturate(bin[15:0])};
  endfunction

  // ----------------------------------------------------------------------
  // Word assembly
  // ----------------------------------------------------------------------

  // Beat m carries bins 2m and 2m+1 of the low half and bins 2m+2048 and
  // 2m+2049 of the high half, so four beats fill one word of each half.
  logic          target_kernel;
  logic [9:0]    beat;
  logic [127:0]  low_word;
  logic [127:0]  high_word;
  logic          write_valid;
  logic [7:0]    write_addr;

  always_ff @(posedge clk) begin
    if (spec_start) begin
      target_kernel <= spec_kernel;
      beat          <= 10'd0;
    end else if (spec_valid) begin
      beat <= beat + 10'd1;
    end
  end

  // Each slot is written through a constant part-select. Yosys writes a
  // select indexed by the beat as a part-select that lies partly out of
  // range, and Verilator simulates that netlist form wrongly.
  always_ff @(posedge clk) begin
    if (spec_valid) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (beat[1:0] == 2'(slot)) begin
          low_word[32*slot +: 32]  <= {spectrum_bin(spec_data[1][31:0]),  spectrum_bin(spec_data[0][31:0])};
          high_word[32*slot +: 32] <= {spectrum_bin(spec_data[1][63:32]), spectrum_bin(spec_data[0][63:32])};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= spec_valid & (beat[1:0] == 2'd3);
  end

  always_ff @(posedge clk) begin
    if (spec_valid && beat[1:0] == 2'd3)
      write_addr <= beat[9:2];
  end

  assign busy = spec_valid | write_valid;

  // ----------------------------------------------------------------------
  // Stores
  // ----------------------------------------------------------------------

  // Index 0 code, 1 kernel
  logic [1:0][127:0] low_rdata;
  logic [1:0][127:0] high_rdata;

  for (genvar s = 0; s < 2; s++) begin : g_spectrum
    logic       write_here;
    logic       low_ce;
    logic       high_ce;
    logic [7:0] address;

    assign write_here = write_valid & (target_kernel == s[0]);
    assign low_ce     = write_here | (read_valid & ~read_half);
    assign high_ce    = write_here | (read_valid & read_half);
    assign address    = write_here ? write_addr : read_word;

    sram_256x128 u_low (
      .clk   (clk),
      .ce    (low_ce),
      .we    (write_here),
      .addr  (address),
      .wdata (low_word),
      .rdata (low_rdata[s])
    );

    sram_256x128 u_high (
      .clk   (clk),
      .ce    (high_ce),
      .we    (write_here),
      .addr  (address),
      .wdata (high_word),
      .rdata (high_rdata[s])
    );
  end

  assign code_low_rdata    = low_rdata[0];
  assign code_high_rdata   = high_rdata[0];
  assign kernel_low_rdata  = low_rdata[1];
  assign kernel_high_rdata = high_rdata[1];

endmodule
