module anomaly_detector (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out,

  input  logic        in_valid,
  input  logic [63:0] in_desc,
  output logic        out_valid,
  output logic [63:0] out_desc,
  output logic        out_alarm,
  output logic        out_tracked,
  input  logic        window_tick,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,
  output logic        ahb_irq
);

  logic        core_reset_ingress;
  logic        core_reset_dispatch;
  logic        core_reset_log;
  logic        core_reset_host;
  logic        core_reset_window;
  logic [3:0]  slice_rst_n;
  logic        fabric_reset;

  logic        tick;
  logic [31:0] window;

  logic        lookup_read;
  logic [6:0]  lookup_set;
  logic        hash_valid;
  logic [63:0] hash_desc;
  logic [6:0]  hash_set;
  logic [1:0]  hash_class;

  logic        slot_valid;
  logic        slot_tracked;
  logic [1:0]  slot_way;
  logic [6:0]  slot_set;
  logic [1:0]  slot_class;
  logic [63:0] slot_desc;

  logic [3:0]  desc_valid;
  logic [6:0]  desc_prefix [4];
  logic [1:0]  desc_class [4];
  logic [15:0] desc_length [4];
  logic [3:0]  mark_alarm;

  logic [3:0]  host_valid;
  logic [2:0]  host_op;
  logic [9:0]  host_index;
  logic [63:0] host_wdata;
  logic [3:0]  host_done;
  logic [63:0] host_rdata [4];
  logic [7:0]  k2;
  logic [3:0]  shift;
  logic [31:0] floor;
  logic [11:0] learn;

  logic [3:0]  record_valid;
  logic [3:0]  record_ready;
  logic [97:0] record_data [4];
  logic [3:0]  status_busy;
  logic [3:0]  status_overrun;

  logic        log_read;
  logic [1:0]  log_word;
  logic        log_pop;
  logic [31:0] log_rdata;
  logic [8:0]  log_count;
  logic [15:0] log_dropped;
  logic        log_drop;

  logic        request;
  logic [4:0]  bundle_index;
  logic        bundle_write;
  logic [31:0] bundle_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_up;
  logic        core_irq;

  logic        key_start;
  logic [1:0]  key_op;
  logic [8:0]  key_slot;
  logic [31:0] key_prefix;
  logic [3:0]  key_alarm;
  logic        entry_start;
  logic [1:0]  entry_op;
  logic [9:0]  entry_index;
  logic [1:0]  entry_slice;
  logic        entry_write_low;
  logic        entry_write_high;
  logic [31:0] entry_wdata;
  logic        command_busy;
  logic [63:0] entry_data;
  logic        disp_write;
  logic [7:0]  disp_group;
  logic [6:0]  disp_value;

  logic        key_write;
  logic        key_clear;
  logic        key_set;
  logic [8:0]  key_request_slot;
  logic [31:0] key_request_value;
  logic        key_done;

  // the top's own chains exist only after scan insertion
  assign scan_out[20:16] = '0;

  top_reset u_reset (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .core_reset_ingress  (core_reset_ingress),
    .core_reset_dispatch (core_reset_dispatch),
    .core_reset_log      (core_reset_log),
    .core_reset_host     (core_reset_host),
    .core_reset_window   (core_reset_window),
    .slice_rst_n         (slice_rst_n),
    .fabric_reset        (fabric_reset)
  );

  top_window u_window (
    .clk         (core_clk),
    .reset       (core_reset_window),
    .window_tick (window_tick),
    .tick        (tick),
    .window      (window)
  );

  // ingress and lookup
  top_ingress u_ingress (
    .clk         (core_clk),
    .reset       (core_reset_ingress),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_desc     (in_desc),
    .disp_write  (disp_write),
    .disp_group  (disp_group),
    .disp_value  (disp_value),
    .lookup_read (lookup_read),
    .lookup_set  (lookup_set),
    .hash_valid  (hash_valid),
    .hash_desc   (hash_desc),
    .hash_set    (hash_set),
    .hash_class  (hash_class)
  );

  top_key_table u_key_table (
    .clk          (core_clk),
    .reset        (core_reset_ingress),
    .scan_en      (scan_en),
    .lookup_read  (lookup_read),
    .lookup_set   (lookup_set),
    .hash_valid   (hash_valid),
    .hash_desc    (hash_desc),
    .hash_set     (hash_set),
    .hash_class   (hash_class),
    .key_write    (key_write),
    .key_clear    (key_clear),
    .key_set      (key_set),
    .key_slot     (key_request_slot),
    .key_value    (key_request_value),
    .key_done     (key_done),
    .slot_valid   (slot_valid),
    .slot_tracked (slot_tracked),
    .slot_way     (slot_way),
    .slot_set     (slot_set),
    .slot_class   (slot_class),
    .slot_desc    (slot_desc)
  );

  // dispatch and egress
  top_dispatch u_dispatch (
    .clk          (core_clk),
    .reset        (core_reset_dispatch),
    .slot_valid   (slot_valid),
    .slot_tracked (slot_tracked),
    .slot_way     (slot_way),
    .slot_set     (slot_set),
    .slot_class   (slot_class),
    .slot_desc    (slot_desc),
    .desc_valid   (desc_valid),
    .desc_prefix  (desc_prefix),
    .desc_class   (desc_class),
    .desc_length  (desc_length),
    .mark_alarm   (mark_alarm),
    .out_valid    (out_valid),
    .out_desc     (out_desc),
    .out_alarm    (out_alarm),
    .out_tracked  (out_tracked)
  );

  top_log u_log (
    .clk          (core_clk),
    .reset        (core_reset_log),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .window_low   (window[15:0]),
    .host_read    (log_read),
    .host_word    (log_word),
    .host_pop     (log_pop),
    .host_rdata   (log_rdata),
    .count        (log_count),
    .dropped      (log_dropped),
    .drop         (log_drop)
  );

  // host interface
  top_host_fabric u_host_fabric (
    .clk            (fabric_clk),
    .reset          (fabric_reset),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_burst      (ahb_burst),
    .ahb_prot       (ahb_prot),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .ahb_irq        (ahb_irq),
    .request        (request),
    .bundle_index   (bundle_index),
    .bundle_write   (bundle_write),
    .bundle_wdata   (bundle_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_up        (core_up),
    .core_irq       (core_irq)
  );

  top_host_core u_host_core (
    .clk              (core_clk),
    .reset            (core_reset_host),
    .scan_en          (scan_en),
    .request          (request),
    .bundle_index     (bundle_index),
    .bundle_write     (bundle_write),
    .bundle_wdata     (bundle_wdata),
    .fabric_reset     (fabric_reset),
    .acknowledge      (acknowledge),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .core_up          (core_up),
    .core_irq         (core_irq),
    .k2               (k2),
    .shift            (shift),
    .floor            (floor),
    .learn            (learn),
    .key_start        (key_start),
    .key_op           (key_op),
    .key_slot         (key_slot),
    .key_prefix       (key_prefix),
    .key_alarm        (key_alarm),
    .entry_start      (entry_start),
    .entry_op         (entry_op),
    .entry_index      (entry_index),
    .entry_slice      (entry_slice),
    .entry_write_low  (entry_write_low),
    .entry_write_high (entry_write_high),
    .entry_wdata      (entry_wdata),
    .command_busy     (command_busy),
    .entry_data       (entry_data),
    .disp_write       (disp_write),
    .disp_group       (disp_group),
    .disp_value       (disp_value),
    .status_busy      (status_busy),
    .status_overrun   (status_overrun),
    .window           (window),
    .log_count        (log_count),
    .log_dropped      (log_dropped),
    .log_drop         (log_drop),
    .log_read         (log_read),
    .log_word         (log_word),
    .log_pop          (log_pop),
    .log_rdata        (log_rdata)
  );

  top_command u_command (
    .clk               (core_clk),
    .reset             (core_reset_host),
    .key_start         (key_start),
    .key_op            (key_op),
    .key_slot          (key_slot),
    .key_prefix        (key_prefix),
    .key_alarm         (key_alarm),
    .entry_start       (entry_start),
    .entry_op          (entry_op),
    .entry_index       (entry_index),
    .entry_slice       (entry_slice),
    .entry_write_low   (entry_write_low),
    .entry_write_high  (entry_write_high),
    .entry_wdata       (entry_wdata),
    .busy              (command_busy),
    .entry_data        (entry_data),
    .key_write         (key_write),
    .key_clear         (key_clear),
    .key_set           (key_set),
    .key_request_slot  (key_request_slot),
    .key_request_value (key_request_value),
    .key_done          (key_done),
    .host_valid        (host_valid),
    .host_op           (host_op),
    .host_index        (host_index),
    .host_wdata        (host_wdata),
    .host_done         (host_done),
    .host_rdata        (host_rdata)
  );

  // slices
  anomaly_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .window_tick    (tick),
    .desc_valid     (desc_valid[0]),
    .desc_prefix    (desc_prefix[0]),
    .desc_class     (desc_class[0]),
    .desc_length    (desc_length[0]),
    .mark_alarm     (mark_alarm[0]),
    .host_valid     (host_valid[0]),
    .host_op        (host_op),
    .host_index     (host_index),
    .host_wdata     (host_wdata),
    .host_k2        (k2),
    .host_shift     (shift),
    .host_floor     (floor),
    .host_learn     (learn),
    .host_done      (host_done[0]),
    .host_rdata     (host_rdata[0]),
    .record_valid   (record_valid[0]),
    .record_ready   (record_ready[0]),
    .record_data    (record_data[0]),
    .status_busy    (status_busy[0]),
    .status_overrun (status_overrun[0])
  );

  anomaly_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .window_tick    (tick),
    .desc_valid     (desc_valid[1]),
    .desc_prefix    (desc_prefix[1]),
    .desc_class     (desc_class[1]),
    .desc_length    (desc_length[1]),
    .mark_alarm     (mark_alarm[1]),
    .host_valid     (host_valid[1]),
    .host_op        (host_op),
    .host_index     (host_index),
    .host_wdata     (host_wdata),
    .host_k2        (k2),
    .host_shift     (shift),
    .host_floor     (floor),
    .host_learn     (learn),
    .host_done      (host_done[1]),
    .host_rdata     (host_rdata[1]),
    .record_valid   (record_valid[1]),
    .record_ready   (record_ready[1]),
    .record_data    (record_data[1]),
    .status_busy    (status_busy[1]),
    .status_overrun (status_overrun[1])
  );

  anomaly_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .window_tick    (tick),
    .desc_valid     (desc_valid[2]),
    .desc_prefix    (desc_prefix[2]),
    .desc_class     (desc_class[2]),
    .desc_length    (desc_length[2]),
    .mark_alarm     (mark_alarm[2]),
    .host_valid     (host_valid[2]),
    .host_op        (host_op),
    .host_index     (host_index),
    .host_wdata     (host_wdata),
    .host_k2        (k2),
    .host_shift     (shift),
    .host_floor     (floor),
    .host_learn     (learn),
    .host_done      (host_done[2]),
    .host_rdata     (host_rdata[2]),
    .record_valid   (record_valid[2]),
    .record_ready   (record_ready[2]),
    .record_data    (record_data[2]),
    .status_busy    (status_busy[2]),
    .status_overrun (status_overrun[2])
  );

  anomaly_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .window_tick    (tick),
    .desc_valid     (desc_valid[3]),
    .desc_prefix    (desc_prefix[3]),
    .desc_class     (desc_class[3]),
    .desc_length    (desc_length[3]),
    .mark_alarm     (mark_alarm[3]),
    .host_valid     (host_valid[3]),
    .host_op        (host_op),
    .host_index     (host_index),
    .host_wdata     (host_wdata),
    .host_k2        (k2),
    .host_shift     (shift),
    .host_floor     (floor),
    .host_learn     (learn),
    .host_done      (host_done[3]),
    .host_rdata     (host_rdata[3]),
    .record_valid   (record_valid[3]),
    .record_ready   (record_ready[3]),
    .record_data    (record_data[3]),
    .status_busy    (status_busy[3]),
    .status_overrun (status_overrun[3])
  );

endmodule
