// ----------------------------------------------------------------------
// working_buffer.sv
// Four-bank working buffer with its port multiplexer
// ----------------------------------------------------------------------

module working_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fft_select,
  input  logic [3:0]       fft_ce,
  input  logic [3:0]       fft_we,
  input  logic [3:0][7:0]  fft_addr,
  input  logic [3:0][63:0] fft_wdata,
  output logic [3:0][63:0] bank_rdata,
  input  logic [3:0]       request_ce,
  input  logic             request_we,
  input  logic [7:0]       request_row,
  input  logic [63:0]      request_wdata,
  output logic [63:0]      read_data
);

  // ----------------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------------

  // Every pass but the FFT presents its request a cycle ahead of the banks.
  logic [3:0]  pass_ce;
  logic        pass_we;
  logic [7:0]  pass_row;
  logic [63:0] pass_wdata;
  logic [3:0]  pass_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_ce   <= 4'd0;
      pass_read <= 4'd0;
    end else begin
      pass_ce   <= request_ce;
      pass_read <= pass_ce & {4{~pass_we}};
    end
  end

  always_ff @(posedge clk) begin
    pass_we    <= request_we;
    pass_row   <= request_row;
    pass_wdata <= request_wdata;
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  // The FFT engine drives the banks from its own registers.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;

    assign ce    = fft_select ? fft_ce[b]    : pass_ce[b];
    assign we    = fft_select ? fft_we[b]    : pass_we;
    assign addr  = fft_select ? fft_addr[b]  : pass_row;
    assign wdata = fft_select ? fft_wdata[b] : pass_wdata;

    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[b])
    );
  end

  // ----------------------------------------------------------------------
  // Pass read data
  // ----------------------------------------------------------------------

  // One word, two cycles after the request
  always_comb begin
    read_data = 64'd0;
    for (int b = 0; b < 4; b++) begin
      read_data |= pass_read[b] ? bank_rdata[b] : 64'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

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
      single_bank_access: assert ((fft_ce & pass_ce) == 4'd0);
    end
  end
`endif

endmodule
