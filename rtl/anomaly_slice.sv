module anomaly_slice
  import anomaly_pkg::*;
#(
  parameter int COALESCE_DEPTH = 8
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  // the chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  scan_out,

  input  logic                        window_tick,

  input  logic                        desc_valid,
  input  logic [SET_WIDTH-1:0]        desc_prefix,
  input  logic [CLASS_WIDTH-1:0]      desc_class,
  input  logic [LENGTH_WIDTH-1:0]     desc_length,
  output logic                        mark_alarm,

  input  logic                        host_valid,
  input  logic [HOST_OP_WIDTH-1:0]    host_op,
  input  logic [HOST_INDEX_WIDTH-1:0] host_index,
  input  logic [COUNTER_WIDTH-1:0]    host_wdata,
  input  logic [K2_WIDTH-1:0]         host_k2,
  input  logic [SHIFT_WIDTH-1:0]      host_shift,
  input  logic [FLOOR_WIDTH-1:0]      host_floor,
  input  logic [LEARN_WIDTH-1:0]      host_learn,
  output logic                        host_done,
  output logic [COUNTER_WIDTH-1:0]    host_rdata,

  output logic                        record_valid,
  input  logic                        record_ready,
  output logic [RECORD_WIDTH-1:0]     record_data,

  output logic                        status_busy,
  output logic                        status_overrun
);

  assign scan_out = '0;

  // reset port register; it feeds the reset tree of the slice
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  logic                     sample_request;
  logic [ENTRY_WIDTH-1:0]   sample_entry;
  logic                     sample_issue;
  logic [ENTRY_WIDTH-1:0]   issue_entry;
  logic                     sample_valid;
  logic [PACKETS_WIDTH-1:0] sample_packets;
  logic [BYTES_WIDTH-1:0]   sample_bytes;
  logic                     init_request;
  logic [SET_WIDTH-1:0]     init_prefix;
  logic                     init_grant;
  logic [K2_WIDTH-1:0]      k2;
  logic [SHIFT_WIDTH-1:0]   shift;
  logic [FLOOR_WIDTH-1:0]   floor;
  logic                     operation_active;
  logic                     tick_waiting;
  logic [SET_COUNT-1:0]     tracked;
  logic                     group_write;
  logic [SET_WIDTH-1:0]     group_prefix;
  logic [CLASS_COUNT-1:0]   group_alarm;
  logic [SET_WIDTH-1:0]     alarm_read_prefix;
  logic [SET_WIDTH-1:0]     fold_read_prefix;
  logic [CLASS_COUNT-1:0]   read_alarm;
  logic [CLASS_COUNT-1:0]   read_alarm_q;
  logic                     access_valid;
  logic                     access_write;
  logic [CLASS_COUNT-1:0]   access_classes;
  logic [7:0]               access_address;
  logic [COUNTER_WIDTH-1:0] access_data;
  logic [COUNTER_WIDTH-1:0] baseline_data [CLASS_COUNT];
  logic                     mean_read_valid;
  logic [ENTRY_WIDTH-1:0]   mean_read_entry;
  logic                     variance_read_valid;
  logic [CLASS_WIDTH-1:0]   variance_read_class;
  logic [SET_WIDTH-1:0]     variance_read_prefix;
  logic                     mean_write_valid;
  logic [CLASS_WIDTH-1:0]   mean_write_class;
  logic [SET_WIDTH-1:0]     mean_write_prefix;
  logic [COUNTER_WIDTH-1:0] mean_write_data;
  logic                     variance_write_valid;
  logic [CLASS_WIDTH-1:0]   variance_write_class;
  logic [SET_WIDTH-1:0]     variance_write_prefix;
  logic [VARIANCE_WIDTH-1:0] variance_write_data;
  logic                     alarm_write;
  logic [SET_WIDTH-1:0]     alarm_write_prefix;
  logic [CLASS_WIDTH-1:0]   alarm_write_class;
  logic                     alarm_write_value;
  logic                     record_push;
  logic [RECORD_WIDTH-1:0]  record_entry;
  logic                     fold_active;
  logic                     variance_pending;
  logic                     credit_available;
  logic                     record_active;
  logic                     sweep_active;

  // lookup: descriptor port registers, alarm bits and the mark
  slice_lookup u_lookup (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .desc_valid    (desc_valid),
    .desc_prefix   (desc_prefix),
    .desc_class    (desc_class),
    .mark_alarm    (mark_alarm),
    .sweep_write   (alarm_write),
    .sweep_prefix  (alarm_write_prefix),
    .sweep_class   (alarm_write_class),
    .sweep_alarm   (alarm_write_value),
    .group_write   (group_write),
    .group_prefix  (group_prefix),
    .group_alarm   (group_alarm),
    .read_prefix   (alarm_read_prefix),
    .read_alarm    (read_alarm),
    .read_alarm_q  (read_alarm_q)
  );

  assign alarm_read_prefix = operation_active ? group_prefix : fold_read_prefix;

  // counter store
  counter_store #(
    .COALESCE_DEPTH (COALESCE_DEPTH)
  ) u_counter (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
    .desc_valid     (desc_valid),
    .desc_prefix    (desc_prefix),
    .desc_class     (desc_class),
    .desc_length    (desc_length),
    .sample_request (sample_request),
    .sample_entry   (sample_entry),
    .sample_issue   (sample_issue),
    .issue_entry    (issue_entry),
    .sample_valid   (sample_valid),
    .sample_packets (sample_packets),
    .sample_bytes   (sample_bytes),
    .init_request   (init_request),
    .init_prefix    (init_prefix),
    .init_grant     (init_grant)
  );

  // slice control: host operations, configuration and tracked bits
  slice_control u_control (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .test_enable      (scan_en),
    .host_valid       (host_valid),
    .host_op          (host_op),
    .host_index       (host_index),
    .host_wdata       (host_wdata),
    .host_k2          (host_k2),
    .host_shift       (host_shift),
    .host_floor       (host_floor),
    .host_learn       (host_learn),
    .host_done        (host_done),
    .host_rdata       (host_rdata),
    .k2               (k2),
    .shift            (shift),
    .floor            (floor),
    .sweep_active     (sweep_active),
    .tick_waiting     (tick_waiting),
    .operation_active (operation_active),
    .tracked          (tracked),
    .init_request     (init_request),
    .init_prefix      (init_prefix),
    .init_grant       (init_grant),
    .group_write      (group_write),
    .group_prefix     (group_prefix),
    .group_alarm      (group_alarm),
    .read_alarm       (read_alarm),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_classes   (access_classes),
    .access_address   (access_address),
    .access_data      (access_data),
    .baseline_data    (baseline_data)
  );

  // sweeper: sequencer, fold, baseline macros and record output
  sweep_sequencer u_sequencer (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .window_tick      (window_tick),
    .operation_active (operation_active),
    .tracked          (tracked),
    .sample_request   (sample_request),
    .sample_entry     (sample_entry),
    .sample_issue     (sample_issue),
    .credit_available (credit_available),
    .fold_active      (fold_active | variance_pending),
    .record_active    (record_active),
    .sweep_active     (sweep_active),
    .tick_waiting     (tick_waiting),
    .status_overrun   (status_overrun)
  );

  assign status_busy = sweep_active;

  sweep_fold u_fold (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .test_enable           (scan_en),
    .sample_issue          (sample_issue),
    .issue_entry           (issue_entry),
    .sample_valid          (sample_valid),
    .sample_packets        (sample_packets),
    .sample_bytes          (sample_bytes),
    .k2                    (k2),
    .shift                 (shift),
    .floor                 (floor),
    .mean_read_valid       (mean_read_valid),
    .mean_read_entry       (mean_read_entry),
    .alarm_read_prefix     (fold_read_prefix),
    .alarm_group           (read_alarm_q),
    .baseline_data         (baseline_data),
    .variance_read_valid   (variance_read_valid),
    .variance_read_class   (variance_read_class),
    .variance_read_prefix  (variance_read_prefix),
    .mean_write_valid      (mean_write_valid),
    .mean_write_class      (mean_write_class),
    .mean_write_prefix     (mean_write_prefix),
    .mean_write_data       (mean_write_data),
    .variance_write_valid  (variance_write_valid),
    .variance_write_class  (variance_write_class),
    .variance_write_prefix (variance_write_prefix),
    .variance_write_data   (variance_write_data),
    .alarm_write           (alarm_write),
    .alarm_write_prefix    (alarm_write_prefix),
    .alarm_write_class     (alarm_write_class),
    .alarm_write_value     (alarm_write_value),
    .record_push           (record_push),
    .record_entry          (record_entry),
    .fold_active           (fold_active)
  );

  sweep_baseline u_baseline (
    .clk                   (core_clk),
    .rst_n                 (reset_n),
    .mean_read_valid       (mean_read_valid),
    .mean_read_entry       (mean_read_entry),
    .variance_read_valid   (variance_read_valid),
    .variance_read_class   (variance_read_class),
    .variance_read_prefix  (variance_read_prefix),
    .mean_write_valid      (mean_write_valid),
    .mean_write_class      (mean_write_class),
    .mean_write_prefix     (mean_write_prefix),
    .mean_write_data       (mean_write_data),
    .variance_write_valid  (variance_write_valid),
    .variance_write_class  (variance_write_class),
    .variance_write_prefix (variance_write_prefix),
    .variance_write_data   (variance_write_data),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_classes        (access_classes),
    .access_address        (access_address),
    .access_data           (access_data),
    .read_data             (baseline_data),
    .variance_pending      (variance_pending)
  );

  sweep_record u_record (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .test_enable      (scan_en),
    .sample_issue     (sample_issue),
    .decision         (alarm_write),
    .push             (record_push),
    .push_entry       (record_entry),
    .credit_available (credit_available),
    .record_active    (record_active),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_data      (record_data)
  );

endmodule
