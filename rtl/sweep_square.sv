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
  logic [63:0] row_sum [8];
  logic [63:0] row_carry [8];

  // packed on purpose: yosys 0.69 reads an unpacked array written by a clocked
  // process as a memory, and its threaded opt_clean can drop the write ports of
  // such a memory, which zeroed the square of one slice in the flattened top
  logic [7:0][63:0] group_sum;
  logic [1:0][63:0] half_sum;

  function automatic logic [63:0] carry_of(logic [63:0] first, logic [63:0] second, logic [63:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  always_comb begin
    for (int index = 0; index < DEVIATION_WIDTH; index++) begin
      row[index] = deviation[index] ? ((64'(deviation >> (index + 1)) << (2 * index + 2)) | (64'd1 << (2 * index))) : '0;
    end
  end

  // first stage: eight groups of four rows, each reduced to two words and
  // added; the square is below 2^64, so carries out of bit 63 are dropped
  always_comb begin
    logic [63:0] sum_1;
    logic [63:0] carry_1;
    for (int group = 0; group < 8; group++) begin
      sum_1 = row[4*group] ^ row[4*group+1] ^ row[4*group+2];
      carry_1 = carry_of(row[4*group], row[4*group+1], row[4*group+2]);
      row_sum[group] = sum_1 ^ carry_1 ^ row[4*group+3];
      row_carry[group] = carry_of(sum_1, carry_1, row[4*group+3]);
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    for (int group = 0; group < 8; group++) begin
      group_sum[group] <= row_sum[group] + row_carry[group];
    end
  end

  // second stage: two halves of four groups each
  logic [63:0] half_row_sum [2];
  logic [63:0] half_row_carry [2];

  always_comb begin
    logic [63:0] sum_1;
    logic [63:0] carry_1;
    for (int half = 0; half < 2; half++) begin
      sum_1 = group_sum[4*half] ^ group_sum[4*half+1] ^ group_sum[4*half+2];
      carry_1 = carry_of(group_sum[4*half], group_sum[4*half+1], group_sum[4*half+2]);
      half_row_sum[half] = sum_1 ^ carry_1 ^ group_sum[4*half+3];
      half_row_carry[half] = carry_of(sum_1, carry_1, group_sum[4*half+3]);
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int half = 0; half < 2; half++) begin
      half_sum[half] <= half_row_sum[half] + half_row_carry[half];
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    square <= half_sum[0] + half_sum[1];
  end

endmodule
