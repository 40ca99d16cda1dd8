module sweep_scale
  import anomaly_pkg::*;
(
  input  logic [2:0]                stage_clk,
  input  logic [K2_WIDTH-1:0]       k2,
  input  logic [FLOOR_WIDTH-1:0]    floor,
  input  logic [VARIANCE_WIDTH-1:0] variance,
  output logic [71:0]               threshold
);

  logic [VARIANCE_WIDTH-1:0] floor_scaled;
  logic [VARIANCE_WIDTH-1:0] limit;
  logic [71:0]               row [K2_WIDTH];
  logic [71:0]               sum_1 [2];
  logic [71:0]               carry_1 [2];
  logic [71:0]               sum_2 [2];
  logic [71:0]               carry_2 [2];
  logic [71:0]               sum_3;
  logic [71:0]               carry_3;
  logic [71:0]               sum_4;
  logic [71:0]               carry_4;
  logic [71:0]               sum_q;
  logic [71:0]               carry_q;

  function automatic logic [71:0] carry_of(logic [71:0] first, logic [71:0] second, logic [71:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // first stage: max(V, floor << 16)
  assign floor_scaled = {16'd0, floor, 16'd0};

  always_ff @(posedge stage_clk[0]) begin
    limit <= (variance > floor_scaled) ? variance : floor_scaled;
  end

  // second stage: one row for each bit of k2, reduced to a sum and a carry
  // word; the product is below 2^72, so carries out of bit 71 are dropped
  always_comb begin
    for (int index = 0; index < K2_WIDTH; index++) begin
      row[index] = k2[index] ? (72'(limit) << index) : '0;
    end
  end

  assign sum_1[0] = row[0] ^ row[1] ^ row[2];
  assign carry_1[0] = carry_of(row[0], row[1], row[2]);
  assign sum_1[1] = row[3] ^ row[4] ^ row[5];
  assign carry_1[1] = carry_of(row[3], row[4], row[5]);

  assign sum_2[0] = sum_1[0] ^ carry_1[0] ^ sum_1[1];
  assign carry_2[0] = carry_of(sum_1[0], carry_1[0], sum_1[1]);
  assign sum_2[1] = carry_1[1] ^ row[6] ^ row[7];
  assign carry_2[1] = carry_of(carry_1[1], row[6], row[7]);

  assign sum_3 = sum_2[0] ^ carry_2[0] ^ sum_2[1];
  assign carry_3 = carry_of(sum_2[0], carry_2[0], sum_2[1]);

  assign sum_4 = sum_3 ^ carry_3 ^ carry_2[1];
  assign carry_4 = carry_of(sum_3, carry_3, carry_2[1]);

  always_ff @(posedge stage_clk[1]) begin
    sum_q <= sum_4;
    carry_q <= carry_4;
  end

  // third stage: carry-propagate add
  always_ff @(posedge stage_clk[2]) begin
    threshold <= sum_q + carry_q;
  end

endmodule
