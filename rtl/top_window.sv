module top_window (
  input  logic        clk,
  input  logic        reset,
  input  logic        window_tick,
  output logic        tick,
  output logic [31:0] window
);

  logic tick_port;
  logic tick_previous;

  // both history flops reset to 1, so a tick input already high when the
  // reset ends is not taken as a tick
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_port <= 1'b1;
      tick_previous <= 1'b1;
      tick <= 1'b0;
    end else begin
      tick_port <= window_tick;
      tick_previous <= tick_port;
      tick <= tick_port & !tick_previous;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window <= '0;
    end else if (tick) begin
      window <= window + 32'd1;
    end
  end

endmodule
