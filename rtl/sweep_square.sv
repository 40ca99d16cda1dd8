module sweep_square
  import anomaly_pkg::*;
(
  input  logic [2:0]                 stage_clk,
  input  logic [DEVIATION_WIDTH-1:0] deviation,
  output logic [63:0]                square
);

  logic [7:0]  digit [4];
  logic [15:0] digit_square [4];
  logic [15:0] cross_product [6];
  logic [63:0] squares;
  logic [41:0] cross_low;
  logic [57:0] cross_high;

  assign digit[0] = deviation[7:0];
  assign digit[1] = deviation[15:8];
  assign digit[2] = deviation[23:16];
  assign digit[3] = deviation[31:24];

  // first stage: byte products
  always_ff @(posedge stage_clk[0]) begin
    for (int index = 0; index < 4; index++) begin
      digit_square[index] <= digit[index] * digit[index];
    end
    cross_product[0] <= digit[0] * digit[1];
    cross_product[1] <= digit[0] * digit[2];
    cross_product[2] <= digit[0] * digit[3];
    cross_product[3] <= digit[1] * digit[2];
    cross_product[4] <= digit[1] * digit[3];
    cross_product[5] <= digit[2] * digit[3];
  end

  // second stage: the squares do not overlap, the cross terms add in two groups
  always_ff @(posedge stage_clk[1]) begin
    squares <= {digit_square[3], digit_square[2], digit_square[1], digit_square[0]};
    cross_low <= {18'd0, cross_product[0], 8'd0} + {10'd0, cross_product[1], 16'd0} + {2'd0, cross_product[2], 24'd0};
    cross_high <= {18'd0, cross_product[3], 24'd0} + {10'd0, cross_product[4], 32'd0} + {2'd0, cross_product[5], 40'd0};
  end

  // third stage: every cross term counts twice
  always_ff @(posedge stage_clk[2]) begin
    square <= squares + {21'd0, cross_low, 1'b0} + {5'd0, cross_high, 1'b0};
  end

endmodule
