module counter_store
  import anomaly_pkg::*;
#(
  parameter int COALESCE_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     desc_valid,
  input  logic [SET_WIDTH-1:0]     desc_prefix,
  input  logic [CLASS_WIDTH-1:0]   desc_class,
  input  logic [LENGTH_WIDTH-1:0]  desc_length,

  input  logic                     sample_request,
  input  logic [ENTRY_WIDTH-1:0]   sample_entry,
  output logic                     sample_issue,
  output logic [ENTRY_WIDTH-1:0]   issue_entry,
  output logic                     sample_valid,
  output logic [PACKETS_WIDTH-1:0] sample_packets,
  output logic [BYTES_WIDTH-1:0]   sample_bytes,

  input  logic                     init_request,
  input  logic [SET_WIDTH-1:0]     init_prefix,
  output logic                     init_grant
);

  localparam logic [1:0] OP_SAMPLE = 2'd1;
  localparam logic [1:0] OP_INIT = 2'd3;

  logic                     update_valid;
  logic [ENTRY_WIDTH-1:0]   update_entry;
  logic [LENGTH_WIDTH-1:0]  update_length;
  logic                     op_valid;
  logic [1:0]               op_kind;
  logic [ENTRY_WIDTH-1:0]   op_entry;
  logic [PACKETS_WIDTH-1:0] op_packets;
  logic [BYTES_WIDTH-1:0]   op_bytes;

  // Port registers of the update, apart from those of the alarm read, so that
  // these can sit by the buffer and the alarm read's stay at the south edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_entry <= {desc_class, desc_prefix};
    update_length <= desc_length;
  end

  counter_buffer #(
    .DEPTH (COALESCE_DEPTH)
  ) u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .update_valid   (update_valid),
    .update_entry   (update_entry),
    .update_length  (update_length),
    .sample_request (sample_request),
    .sample_entry   (sample_entry),
    .init_request   (init_request),
    .init_prefix    (init_prefix),
    .init_grant     (init_grant),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_entry       (op_entry),
    .op_packets     (op_packets),
    .op_bytes       (op_bytes)
  );

  // read stage: the op register addresses the macros
  logic [1:0]               op_class;
  logic [SET_WIDTH-1:0]     op_prefix;
  logic                     op_init;
  logic                     execute_valid;
  logic [1:0]               execute_kind;
  logic [1:0]               execute_class;
  logic [SET_WIDTH-1:0]     execute_prefix;
  logic [PACKETS_WIDTH-1:0] execute_packets;
  logic [BYTES_WIDTH-1:0]   execute_bytes;
  logic                     execute_init;
  logic                     forward_write;
  logic                     forward_retired;
  logic [CLASS_COUNT-1:0]   forward_macro;
  logic                     write_valid;
  logic [1:0]               write_class;
  logic [SET_WIDTH-1:0]     write_prefix;
  logic                     write_init;
  logic                     write_clear;
  logic [COUNTER_WIDTH-1:0] write_data;
  logic [COUNTER_WIDTH-1:0] macro_write_data;
  logic [COUNTER_WIDTH-1:0] retired_data;
  logic                     hit_execute;
  logic                     hit_write;
  logic [CLASS_COUNT-1:0]   read_enable;
  logic [CLASS_COUNT-1:0]   write_enable;
  logic [COUNTER_WIDTH-1:0] read_data [CLASS_COUNT];

  assign op_class = op_entry[ENTRY_WIDTH-1:SET_WIDTH];
  assign op_prefix = op_entry[SET_WIDTH-1:0];
  assign op_init = op_kind == OP_INIT;
  assign sample_issue = op_valid & (op_kind == OP_SAMPLE);
  assign issue_entry = op_entry;

  // An op whose entry is still between read and write takes its value from the
  // pipeline and leaves ren_in low, so no macro address is read and written at
  // one edge. An init covers all four classes of its prefix.
  assign hit_execute = execute_valid & (execute_prefix == op_prefix) & (execute_init | (execute_class == op_class));
  assign hit_write = write_valid & (write_prefix == op_prefix) & (write_init | (write_class == op_class));

  always_comb begin
    for (int class_index = 0; class_index < CLASS_COUNT; class_index++) begin
      read_enable[class_index] = op_valid & ~op_init & (op_class == 2'(class_index)) & ~hit_execute & ~hit_write;
      write_enable[class_index] = write_valid & (write_init | (write_class == 2'(class_index)));
    end
  end

  // execute stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= op_valid;
    end
  end

  // The write and retired registers keep the sum of a sample or an init and
  // only the macro write data is cleared, so the sample needs no register of
  // its own. Forwarding from a cleared op selects nothing, which gives zero.
  logic clears_counter;

  assign clears_counter = (execute_kind == OP_SAMPLE) | execute_init;

  always_ff @(posedge clk) begin
    execute_kind <= op_kind;
    execute_class <= op_class;
    execute_prefix <= op_prefix;
    execute_init <= op_init;
    execute_packets <= op_packets;
    execute_bytes <= op_bytes;
    forward_write <= hit_execute & ~clears_counter;
    forward_retired <= hit_write & ~hit_execute & ~write_clear;
    forward_macro <= read_enable;
  end

  // forwarding select, one-hot, and saturating add
  logic [COUNTER_WIDTH-1:0] base_word;
  logic [PACKETS_WIDTH:0]   packets_sum;
  logic [BYTES_WIDTH:0]     bytes_sum;
  logic [PACKETS_WIDTH-1:0] result_packets;
  logic [BYTES_WIDTH-1:0]   result_bytes;

  always_comb begin
    base_word = ({COUNTER_WIDTH{forward_write}} & write_data) | ({COUNTER_WIDTH{forward_retired}} & retired_data);
    for (int class_index = 0; class_index < CLASS_COUNT; class_index++) begin
      base_word = base_word | ({COUNTER_WIDTH{forward_macro[class_index]}} & read_data[class_index]);
    end
  end

  assign packets_sum = {1'b0, base_word[COUNTER_WIDTH-1:BYTES_WIDTH]} + {1'b0, execute_packets};
  assign bytes_sum = {1'b0, base_word[BYTES_WIDTH-1:0]} + {1'b0, execute_bytes};
  assign result_packets = packets_sum[PACKETS_WIDTH] ? '1 : packets_sum[PACKETS_WIDTH-1:0];
  assign result_bytes = bytes_sum[BYTES_WIDTH] ? '1 : bytes_sum[BYTES_WIDTH-1:0];

  // write stage registers and the retired copy kept for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      write_valid <= execute_valid;
      sample_valid <= execute_valid & (execute_kind == OP_SAMPLE);
    end
  end

  always_ff @(posedge clk) begin
    write_class <= execute_class;
    write_prefix <= execute_prefix;
    write_init <= execute_init;
    write_clear <= clears_counter;
    write_data <= {result_packets, result_bytes};
    retired_data <= write_data;
  end

  assign sample_packets = write_data[COUNTER_WIDTH-1:BYTES_WIDTH];
  assign sample_bytes = write_data[BYTES_WIDTH-1:0];
  assign macro_write_data = write_clear ? '0 : write_data;

  // counter macros
  for (genvar class_index = 0; class_index < CLASS_COUNT; class_index++) begin : g_macro
    sram_regfile_128x64 u_macro (
      .clk           (clk),
      .read_enable   (read_enable[class_index]),
      .read_address  (op_prefix),
      .read_data     (read_data[class_index]),
      .write_enable  (write_enable[class_index]),
      .write_address (write_prefix),
      .write_data    (macro_write_data),
      .write_mask    ({COUNTER_WIDTH{1'b1}})
    );
  end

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

  // never a read and a write of one macro address at one edge
  always_ff @(posedge clk) begin
    if (rst_n & checking) begin
      for (int class_index = 0; class_index < CLASS_COUNT; class_index++) begin
        assert (!(read_enable[class_index] & write_enable[class_index] & (op_prefix == write_prefix)));
      end
    end
  end

endmodule
