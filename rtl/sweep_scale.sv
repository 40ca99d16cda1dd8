module sweep_scale
  import anomaly_pkg::*;
(
  input  logic [2:0]                stage_clk,
  input  logic [K2_WIDTH-1:0]       k2,
  input  logic [VARIANCE_WIDTH-1:0] limit,
  output logic [71:0]               threshold
);

  logic [23:0] partial [4];
  logic [39:0] low_half;
  logic [39:0] high_half;

  // first stage: k2 times each 16-bit piece
  always_ff @(posedge stage_clk[0]) begin
    for (int index = 0; index < 4; index++) begin
      partial[index] <= k2 * limit[index*16+:16];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    low_half <= {16'd0, partial[0]} + {partial[1], 16'd0};
    high_half <= {16'd0, partial[2]} + {partial[3], 16'd0};
  end

  always_ff @(posedge stage_clk[2]) begin
    threshold <= {32'd0, low_half} + {high_half, 32'd0};
  end

endmodule
