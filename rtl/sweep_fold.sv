module sweep_fold
  import anomaly_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      sample_issue,
  input  logic [ENTRY_WIDTH-1:0]    issue_entry,
  input  logic                      sample_valid,
  input  logic [PACKETS_WIDTH-1:0]  sample_packets,
  input  logic [BYTES_WIDTH-1:0]    sample_bytes,

  input  logic [K2_WIDTH-1:0]       k2,
  input  logic [SHIFT_WIDTH-1:0]    shift,
  input  logic [FLOOR_WIDTH-1:0]    floor,

  output logic                      mean_read_valid,
  output logic [ENTRY_WIDTH-1:0]    mean_read_entry,

  output logic [SET_WIDTH-1:0]      alarm_read_prefix,
  input  logic [CLASS_COUNT-1:0]    alarm_group,
  input  logic [COUNTER_WIDTH-1:0]  baseline_data [CLASS_COUNT],

  output logic                      variance_read_valid,
  output logic [CLASS_WIDTH-1:0]    variance_read_class,
  output logic [SET_WIDTH-1:0]      variance_read_prefix,

  output logic                      mean_write_valid,
  output logic [CLASS_WIDTH-1:0]    mean_write_class,
  output logic [SET_WIDTH-1:0]      mean_write_prefix,
  output logic [COUNTER_WIDTH-1:0]  mean_write_data,

  output logic                      variance_write_valid,
  output logic [CLASS_WIDTH-1:0]    variance_write_class,
  output logic [SET_WIDTH-1:0]      variance_write_prefix,
  output logic [VARIANCE_WIDTH-1:0] variance_write_data,

  output logic                      alarm_write,
  output logic [SET_WIDTH-1:0]      alarm_write_prefix,
  output logic [CLASS_WIDTH-1:0]    alarm_write_class,
  output logic                      alarm_write_value,

  output logic                      record_push,
  output logic [RECORD_WIDTH-1:0]   record_entry,
  output logic                      fold_active
);

  localparam int STAGES = 9;

  logic [STAGES-1:0] valid;
  // stage 1 holds no register and has no clock gate
  /* verilator lint_off UNDRIVEN */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES-1:0] stage_clk;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNDRIVEN */

  // The op register of the counter store holds a granted sample for one cycle
  // and starts the baseline reads, so the arbiter stays off the macro ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], sample_issue};
    end
  end

  assign mean_read_valid = sample_issue;
  assign mean_read_entry = issue_entry;
  assign fold_active = sample_issue | (|valid);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    if (stage != 1) begin : g_used
      logic stage_enable;

      if (stage == 0) begin : g_first
        assign stage_enable = sample_issue;
      end else begin : g_later
        assign stage_enable = valid[stage-1];
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (test_enable),
        .gated_clk   (stage_clk[stage])
      );
    end
  end

  // Samples are granted at least two cycles apart, so every stage register
  // holds its entry through the following cycle too. A field that is not used
  // in every stage is therefore carried in every second one.
  logic [ENTRY_WIDTH-1:0]        entry_0;
  logic [ENTRY_WIDTH-1:0]        entry_2;
  logic [ENTRY_WIDTH-1:0]        entry_4;
  logic [ENTRY_WIDTH-1:0]        entry_6;
  logic [ENTRY_WIDTH-1:0]        entry_8;
  logic                          alarm_2;
  logic                          alarm_4;
  logic                          alarm_6;
  logic                          alarm_8;
  logic [MEAN_WIDTH-1:0]         mean_2;
  logic [LEARN_WIDTH-1:0]        learn_2;
  logic [PACKETS_WIDTH-1:0]      packets_2;
  logic [BYTES_WIDTH-1:0]        bytes_2;
  logic                          above_3;
  logic [DEVIATION_WIDTH:0]      magnitude_3;
  logic                          round_carry_3;
  logic [MEAN_WIDTH-1:0]         mean_step_3;
  logic [VARIANCE_WIDTH-1:0]     variance_3;
  logic [PACKETS_WIDTH-1:0]      packets_4;
  logic [BYTES_WIDTH-1:0]        bytes_4;
  logic [RECORD_MEAN_WIDTH-1:0]  mean_high_4;
  logic                          learning_4;
  logic [DEVIATION_WIDTH-1:0]    rounded_4;
  logic                          above_5;
  logic [VARIANCE_WIDTH-1:0]     variance_5;
  logic [PACKETS_WIDTH-1:0]      packets_6;
  logic [BYTES_WIDTH-1:0]        bytes_6;
  logic [RECORD_MEAN_WIDTH-1:0]  mean_high_6;
  logic                          learning_6;
  logic                          above_7;
  logic [VARIANCE_WIDTH-1:0]     variance_7;
  logic [PACKETS_WIDTH-1:0]      packets_8;
  logic [BYTES_WIDTH-1:0]        bytes_8;
  logic [RECORD_MEAN_WIDTH-1:0]  mean_high_8;
  logic                          flag_8;
  logic [VARIANCE_WIDTH-1:0]     variance_step_8;

  // stage 0: alarm read, and the variance read a cycle after the mean
  always_ff @(posedge stage_clk[0]) begin
    entry_0 <= issue_entry;
  end

  assign alarm_read_prefix = entry_0[SET_WIDTH-1:0];
  assign variance_read_valid = valid[0];
  assign variance_read_class = entry_0[ENTRY_WIDTH-1:SET_WIDTH];
  assign variance_read_prefix = entry_0[SET_WIDTH-1:0];

  // stage 2: mean word from the macro, the sample from the counter store and
  // the alarm bit, which the lookup registers
  always_ff @(posedge stage_clk[2]) begin
    entry_2 <= entry_0;
    alarm_2 <= alarm_group[entry_0[ENTRY_WIDTH-1:SET_WIDTH]];
    mean_2 <= baseline_data[entry_0[ENTRY_WIDTH-1:SET_WIDTH]][MEAN_WIDTH-1:0];
    learn_2 <= baseline_data[entry_0[ENTRY_WIDTH-1:SET_WIDTH]][MEAN_WIDTH+LEARN_WIDTH-1:MEAN_WIDTH];
    packets_2 <= sample_packets;
    bytes_2 <= sample_bytes;
  end

  // stage 3: deviation D = N - M with the bits of its magnitude that the
  // rounding uses, the shifted step, and the variance word from the macro
  // A negative D is kept inverted, which is |D| - 1, and the 1 is added back
  // as a carry into bit 15, which it reaches only when D[14:0] is zero.
  logic [MEAN_WIDTH:0]        deviation;
  logic signed [MEAN_WIDTH:0] deviation_signed;

  assign deviation = {1'b0, packets_2, {MEAN_FRACTION{1'b0}}} - {1'b0, mean_2};
  assign deviation_signed = deviation;

  always_ff @(posedge stage_clk[3]) begin
    above_3 <= ~deviation[MEAN_WIDTH] & (|deviation);
    magnitude_3 <= deviation[MEAN_WIDTH-1:15] ^ {(DEVIATION_WIDTH + 1){deviation[MEAN_WIDTH]}};
    round_carry_3 <= deviation[MEAN_WIDTH] & (deviation[14:0] == '0);
    mean_step_3 <= MEAN_WIDTH'(deviation_signed >>> shift);
    variance_3 <= baseline_data[entry_2[ENTRY_WIDTH-1:SET_WIDTH]];
  end

  // new mean M + (D >>> shift) and learning count, written back at once
  // The sum lies between M and N, so 48 bits hold it exactly.
  logic [MEAN_WIDTH-1:0] new_mean;
  logic [LEARN_WIDTH-1:0] new_learn;

  assign new_mean = mean_2 + mean_step_3;
  assign new_learn = (learn_2 != '0) ? (learn_2 - 1'b1) : '0;

  assign mean_write_valid = valid[3];
  assign mean_write_class = entry_2[ENTRY_WIDTH-1:SET_WIDTH];
  assign mean_write_prefix = entry_2[SET_WIDTH-1:0];
  assign mean_write_data = {4'b0000, new_learn, new_mean};

  // stage 4: deviation rounded to 8 fraction bits, d8 = (|D| + 2^15) >> 16,
  // saturated, from bits 47:15 of |D|
  logic [DEVIATION_WIDTH:0]   rounded_sum;
  logic [DEVIATION_WIDTH-1:0] rounded;

  assign rounded_sum = (DEVIATION_WIDTH + 1)'(({1'b0, magnitude_3} + 34'd1 + 34'(round_carry_3)) >> 1);
  assign rounded = rounded_sum[DEVIATION_WIDTH] ? '1 : rounded_sum[DEVIATION_WIDTH-1:0];

  always_ff @(posedge stage_clk[4]) begin
    entry_4 <= entry_2;
    alarm_4 <= alarm_2;
    packets_4 <= packets_2;
    bytes_4 <= bytes_2;
    mean_high_4 <= new_mean[MEAN_WIDTH-1:MEAN_FRACTION];
    learning_4 <= learn_2 != '0;
    rounded_4 <= rounded;
  end

  // stages 5 to 7: q = d8 * d8 and threshold = k2 * max(V, floor << 16)
  logic [VARIANCE_WIDTH-1:0] square;
  logic [71:0]               threshold;

  sweep_square u_square (
    .stage_clk (stage_clk[7:5]),
    .deviation (rounded_4),
    .square    (square)
  );

  sweep_scale u_scale (
    .stage_clk (stage_clk[7:5]),
    .k2        (k2),
    .floor     (floor),
    .variance  (variance_3),
    .threshold (threshold)
  );

  always_ff @(posedge stage_clk[5]) begin
    above_5 <= above_3;
    variance_5 <= variance_3;
  end

  always_ff @(posedge stage_clk[6]) begin
    entry_6 <= entry_4;
    alarm_6 <= alarm_4;
    packets_6 <= packets_4;
    bytes_6 <= bytes_4;
    mean_high_6 <= mean_high_4;
    learning_6 <= learning_4;
  end

  always_ff @(posedge stage_clk[7]) begin
    above_7 <= above_5;
    variance_7 <= variance_5;
  end

  // stage 8: flag and the variance step (q - V) >>> shift
  logic [VARIANCE_WIDTH:0]        difference;
  logic signed [VARIANCE_WIDTH:0] difference_signed;

  assign difference = {1'b0, square} - {1'b0, variance_7};
  assign difference_signed = difference;

  always_ff @(posedge stage_clk[8]) begin
    entry_8 <= entry_6;
    alarm_8 <= alarm_6;
    packets_8 <= packets_6;
    bytes_8 <= bytes_6;
    mean_high_8 <= mean_high_6;
    flag_8 <= above_7 & ~learning_6 & ({8'd0, square} > threshold);
    variance_step_8 <= VARIANCE_WIDTH'(difference_signed >>> shift);
  end

  // new variance V + step, which lies between V and q, then alarm bit and record
  assign variance_write_valid = valid[8];
  assign variance_write_class = entry_8[ENTRY_WIDTH-1:SET_WIDTH];
  assign variance_write_prefix = entry_8[SET_WIDTH-1:0];
  assign variance_write_data = variance_7 + variance_step_8;

  assign alarm_write = valid[8];
  assign alarm_write_prefix = entry_8[SET_WIDTH-1:0];
  assign alarm_write_class = entry_8[ENTRY_WIDTH-1:SET_WIDTH];
  assign alarm_write_value = flag_8;

  assign record_push = valid[8] & (flag_8 != alarm_8);
  assign record_entry = {flag_8, entry_8, packets_8, bytes_8, mean_high_8};

  // The assertions hold from the first reset on, since the state before it is
  // arbitrary. The flag has no other load, so synthesis drops it.
  /* verilator lint_off PROCASSINIT */
  logic checking = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // the counter store delivers a sample two cycles after its grant, and never
  // grants in two cycles in a row
  always_ff @(posedge clk) begin
    if (rst_n & checking) begin
      assert (sample_valid == valid[1]);
      assert (!(sample_issue & valid[0]));
    end
  end

endmodule
