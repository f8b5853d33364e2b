// ----------------------------------------------------------------------
// formal_clock.v
// Core clock toggling on every formal step
// ----------------------------------------------------------------------

module formal_clock (
  output reg clk
);

  (* gclk *) wire global_clock;

  initial clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

endmodule
