module sweep_square
  import anomaly_pkg::*;
(
  input  logic [2:0]                 stage_clk,
  input  logic [DEVIATION_WIDTH-1:0] deviation,
  output logic [63:0]                square
);

  // Row i holds d[i] * (2^(2i) + sum over j > i of d[j] * 2^(i+j+1)), so the
  // rows add up to d * d with each cross term once, already doubled.
  logic [63:0] row [DEVIATION_WIDTH];
  logic [63:0] group_sum [8];
  logic [63:0] half_sum [2];

  always_comb begin
    for (int index = 0; index < DEVIATION_WIDTH; index++) begin
      row[index] = deviation[index] ? ((64'(deviation >> (index + 1)) << (2 * index + 2)) | (64'd1 << (2 * index))) : '0;
    end
  end

  // first stage: eight groups of four rows
  always_ff @(posedge stage_clk[0]) begin
    for (int group = 0; group < 8; group++) begin
      group_sum[group] <= row[4*group] + row[4*group+1] + row[4*group+2] + row[4*group+3];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    half_sum[0] <= group_sum[0] + group_sum[1] + group_sum[2] + group_sum[3];
    half_sum[1] <= group_sum[4] + group_sum[5] + group_sum[6] + group_sum[7];
  end

  always_ff @(posedge stage_clk[2]) begin
    square <= half_sum[0] + half_sum[1];
  end

endmodule
