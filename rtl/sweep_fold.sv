module sweep_fold
  import anomaly_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      sample_grant,
  input  logic [ENTRY_WIDTH-1:0]    sample_entry,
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

  logic                     issue_valid;
  logic [ENTRY_WIDTH-1:0]   issue_entry;
  logic [PACKETS_WIDTH-1:0] packets_2;
  logic [BYTES_WIDTH-1:0]   bytes_2;
  logic [STAGES-1:0]        valid;
  logic [STAGES-1:0]        stage_clk;

  // The grant is registered before it starts the baseline reads, which keeps
  // the arbiter off the macro port registers. The sample is delayed to match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      valid <= '0;
    end else begin
      issue_valid <= sample_grant;
      valid <= {valid[STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (sample_grant) begin
      issue_entry <= sample_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      packets_2 <= sample_packets;
      bytes_2 <= sample_bytes;
    end
  end

  assign mean_read_valid = issue_valid;
  assign mean_read_entry = issue_entry;
  assign fold_active = issue_valid | (|valid);

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    logic stage_enable;

    if (stage == 0) begin : g_first
      assign stage_enable = issue_valid;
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

  // entry of each stage
  logic [SET_WIDTH-1:0]   prefix [STAGES];
  logic [CLASS_WIDTH-1:0] class_code [STAGES];
  logic                   old_alarm [1:STAGES-1];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_entry
    logic [SET_WIDTH-1:0]   prefix_q;
    logic [CLASS_WIDTH-1:0] class_q;

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        prefix_q <= issue_entry[SET_WIDTH-1:0];
        class_q <= issue_entry[ENTRY_WIDTH-1:SET_WIDTH];
      end
    end else begin : g_later
      logic alarm_q;

      always_ff @(posedge stage_clk[stage]) begin
        prefix_q <= prefix[stage-1];
        class_q <= class_code[stage-1];
      end

      if (stage == 1) begin : g_read
        always_ff @(posedge stage_clk[stage]) begin
          alarm_q <= alarm_group[class_code[0]];
        end
      end else begin : g_carry
        always_ff @(posedge stage_clk[stage]) begin
          alarm_q <= old_alarm[stage-1];
        end
      end

      assign old_alarm[stage] = alarm_q;
    end

    assign prefix[stage] = prefix_q;
    assign class_code[stage] = class_q;
  end

  assign alarm_read_prefix = prefix[0];

  // variance read follows the mean read by one cycle
  assign variance_read_valid = valid[0];
  assign variance_read_class = class_code[0];
  assign variance_read_prefix = prefix[0];

  // stage 2: mean word from the macro
  logic [MEAN_WIDTH-1:0]  mean_2;
  logic [LEARN_WIDTH-1:0] learn_2;

  always_ff @(posedge stage_clk[2]) begin
    mean_2 <= baseline_data[class_code[1]][MEAN_WIDTH-1:0];
    learn_2 <= baseline_data[class_code[1]][MEAN_WIDTH+LEARN_WIDTH-1:MEAN_WIDTH];
  end

  // stage 3: deviation D = N - M with its magnitude and shifted step, and the
  // variance word from the macro
  logic [MEAN_WIDTH:0]       deviation;
  logic [MEAN_WIDTH-1:0]     deviation_negated;
  logic signed [MEAN_WIDTH:0] deviation_signed;
  logic [PACKETS_WIDTH-1:0]  packets_3;
  logic [BYTES_WIDTH-1:0]    bytes_3;
  logic [MEAN_WIDTH-1:0]     mean_3;
  logic [LEARN_WIDTH-1:0]    learn_3;
  logic                      above_3;
  logic [MEAN_WIDTH-1:0]     magnitude_3;
  logic [MEAN_WIDTH-1:0]     mean_step_3;
  logic [VARIANCE_WIDTH-1:0] variance_3;

  assign deviation = {1'b0, packets_2, {MEAN_FRACTION{1'b0}}} - {1'b0, mean_2};
  assign deviation_negated = mean_2 - {packets_2, {MEAN_FRACTION{1'b0}}};
  assign deviation_signed = deviation;

  always_ff @(posedge stage_clk[3]) begin
    packets_3 <= packets_2;
    bytes_3 <= bytes_2;
    mean_3 <= mean_2;
    learn_3 <= learn_2;
    above_3 <= ~deviation[MEAN_WIDTH] & (|deviation);
    magnitude_3 <= deviation[MEAN_WIDTH] ? deviation_negated : deviation[MEAN_WIDTH-1:0];
    mean_step_3 <= MEAN_WIDTH'(deviation_signed >>> shift);
    variance_3 <= baseline_data[class_code[2]];
  end

  // new mean M + (D >>> shift) and learning count, written back at once
  // The sum lies between M and N, so 48 bits hold it exactly.
  logic [MEAN_WIDTH-1:0]  new_mean;
  logic [LEARN_WIDTH-1:0] new_learn;

  assign new_mean = mean_3 + mean_step_3;
  assign new_learn = (learn_3 != '0) ? (learn_3 - 1'b1) : '0;

  assign mean_write_valid = valid[3];
  assign mean_write_class = class_code[3];
  assign mean_write_prefix = prefix[3];
  assign mean_write_data = {4'b0000, new_learn, new_mean};

  // deviation rounded to 8 fraction bits, d8 = (|D| + 2^15) >> 16, saturated
  logic [DEVIATION_WIDTH:0]   rounded_sum;
  logic [DEVIATION_WIDTH-1:0] rounded;

  assign rounded_sum = (DEVIATION_WIDTH + 1)'(({1'b0, magnitude_3} + 49'h8000) >> 16);
  assign rounded = rounded_sum[DEVIATION_WIDTH] ? '1 : rounded_sum[DEVIATION_WIDTH-1:0];

  // stage 4, and the fields carried to stage 8
  logic [PACKETS_WIDTH-1:0]     packets [4:STAGES-1];
  logic [BYTES_WIDTH-1:0]       bytes [4:STAGES-1];
  logic [RECORD_MEAN_WIDTH-1:0] mean_high [4:STAGES-1];
  logic [VARIANCE_WIDTH-1:0]    variance [4:STAGES-1];
  logic                         learning [4:STAGES-2];
  logic                         above [4:STAGES-2];
  logic [DEVIATION_WIDTH-1:0]   rounded_4;

  always_ff @(posedge stage_clk[4]) begin
    rounded_4 <= rounded;
  end

  for (genvar stage = 4; stage < STAGES; stage++) begin : g_fields
    logic [PACKETS_WIDTH-1:0]     packets_q;
    logic [BYTES_WIDTH-1:0]       bytes_q;
    logic [RECORD_MEAN_WIDTH-1:0] mean_high_q;
    logic [VARIANCE_WIDTH-1:0]    variance_q;

    if (stage == 4) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        packets_q <= packets_3;
        bytes_q <= bytes_3;
        mean_high_q <= new_mean[MEAN_WIDTH-1:MEAN_FRACTION];
        variance_q <= variance_3;
      end
    end else begin : g_later
      always_ff @(posedge stage_clk[stage]) begin
        packets_q <= packets[stage-1];
        bytes_q <= bytes[stage-1];
        mean_high_q <= mean_high[stage-1];
        variance_q <= variance[stage-1];
      end
    end

    assign packets[stage] = packets_q;
    assign bytes[stage] = bytes_q;
    assign mean_high[stage] = mean_high_q;
    assign variance[stage] = variance_q;
  end

  for (genvar stage = 4; stage < STAGES - 1; stage++) begin : g_flags
    logic learning_q;
    logic above_q;

    if (stage == 4) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        learning_q <= learn_3 != '0;
        above_q <= above_3;
      end
    end else begin : g_later
      always_ff @(posedge stage_clk[stage]) begin
        learning_q <= learning[stage-1];
        above_q <= above[stage-1];
      end
    end

    assign learning[stage] = learning_q;
    assign above[stage] = above_q;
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
    .variance  (variance[4]),
    .threshold (threshold)
  );

  // stage 8: flag and the variance step (q - V) >>> shift
  logic                           flag_8;
  logic [VARIANCE_WIDTH:0]        difference;
  logic signed [VARIANCE_WIDTH:0] difference_signed;
  logic [VARIANCE_WIDTH-1:0]      variance_step_8;

  assign difference = {1'b0, square} - {1'b0, variance[7]};
  assign difference_signed = difference;

  always_ff @(posedge stage_clk[8]) begin
    flag_8 <= above[7] & ~learning[7] & ({8'd0, square} > threshold);
    variance_step_8 <= VARIANCE_WIDTH'(difference_signed >>> shift);
  end

  // new variance V + step, which lies between V and q, then alarm bit and record
  assign variance_write_valid = valid[8];
  assign variance_write_class = class_code[8];
  assign variance_write_prefix = prefix[8];
  assign variance_write_data = variance[8] + variance_step_8;

  assign alarm_write = valid[8];
  assign alarm_write_prefix = prefix[8];
  assign alarm_write_class = class_code[8];
  assign alarm_write_value = flag_8;

  assign record_push = valid[8] & (flag_8 != old_alarm[8]);
  assign record_entry = {flag_8, class_code[8], prefix[8], packets[8], bytes[8], mean_high[8]};

  // the counter store delivers a sample two cycles after its grant
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (sample_valid == valid[1]);
    end
  end

endmodule
