module counter_buffer
  import anomaly_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     update_valid,
  input  logic [ENTRY_WIDTH-1:0]   update_entry,
  input  logic [LENGTH_WIDTH-1:0]  update_length,

  input  logic                     sample_request,
  input  logic [ENTRY_WIDTH-1:0]   sample_entry,

  input  logic                     init_request,
  input  logic [SET_WIDTH-1:0]     init_prefix,
  output logic                     init_grant,

  output logic                     op_valid,
  output logic [1:0]               op_kind,
  output logic [ENTRY_WIDTH-1:0]   op_entry,
  output logic [PACKETS_WIDTH-1:0] op_packets,
  output logic [BYTES_WIDTH-1:0]   op_bytes
);

  localparam int PAIR_COUNT = DEPTH * (DEPTH - 1) / 2;
  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_SAMPLE = 2'd1;
  localparam logic [1:0] OP_DRAIN = 2'd2;
  localparam logic [1:0] OP_INIT = 2'd3;

  // bit of the age triangle that says entry first is older than entry second
  function automatic int pair_index(int first, int second);
    return first * DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [DEPTH-1:0]         entry_valid;
  logic [ENTRY_WIDTH-1:0]   entry_tag [DEPTH];
  logic [PACKETS_WIDTH-1:0] entry_packets [DEPTH];
  logic [BYTES_WIDTH-1:0]   entry_bytes [DEPTH];
  logic [PAIR_COUNT-1:0]    older;

  logic [DEPTH-1:0]         update_match;
  logic [DEPTH-1:0]         sample_match;
  logic [DEPTH-1:0]         init_match;
  logic [DEPTH-1:0]         oldest;
  logic [DEPTH-1:0]         first_free;
  logic                     update_hit;
  logic                     update_miss;
  logic                     buffer_full;
  logic                     buffer_empty;
  logic                     sample_wanted;
  logic                     claim;
  logic                     conflict;
  logic                     issue_sample;
  logic                     issue_init;
  logic                     issue_update;
  logic                     issue_drain;
  logic [DEPTH-1:0]         take;
  logic [DEPTH-1:0]         remove;
  logic [DEPTH-1:0]         join_entry;
  logic [DEPTH-1:0]         insert_at;
  logic [DEPTH-1:0]         entry_load;
  logic                     insert;
  logic [PACKETS_WIDTH-1:0] taken_packets;
  logic [BYTES_WIDTH-1:0]   taken_bytes;
  logic [ENTRY_WIDTH-1:0]   taken_tag;
  logic [PACKETS_WIDTH-1:0] op_taken_packets;
  logic [BYTES_WIDTH-1:0]   op_taken_bytes;
  logic                     op_join;
  logic [LENGTH_WIDTH-1:0]  op_length;

  // entry matches
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      update_match[index] = update_valid & entry_valid[index] & (entry_tag[index] == update_entry);
      sample_match[index] = entry_valid[index] & (entry_tag[index] == sample_entry);
      init_match[index] = entry_valid[index] & (entry_tag[index][SET_WIDTH-1:0] == init_prefix);
    end
  end

  // oldest valid entry
  always_comb begin
    logic older_bit;
    logic oldest_so_far;
    for (int index = 0; index < DEPTH; index++) begin
      oldest_so_far = entry_valid[index];
      for (int other = 0; other < DEPTH; other++) begin
        if (other < index) begin
          older_bit = ~older[pair_index(other, index)];
        end else if (other > index) begin
          older_bit = older[pair_index(index, other)];
        end else begin
          older_bit = 1'b1;
        end
        oldest_so_far = oldest_so_far & (older_bit | ~entry_valid[other]);
      end
      oldest[index] = oldest_so_far;
    end
  end

  // lowest free entry
  always_comb begin
    logic free_seen;
    free_seen = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      first_free[index] = ~entry_valid[index] & ~free_seen;
      free_seen = free_seen | ~entry_valid[index];
    end
  end

  // op choice
  // A sample or an init owns the slot, unless a displaced update would find the
  // buffer full: then the oldest entry drains in the slot and the update takes
  // its place, and the sample or init waits a cycle.
  assign update_hit = |update_match;
  assign update_miss = update_valid & ~(|update_match);
  assign buffer_full = &entry_valid;
  assign buffer_empty = ~(|entry_valid);
  // The sweeper sees a grant only when the op register holds it, so its
  // request is still up in that cycle and is ignored.
  assign sample_wanted = sample_request & ~(op_valid & (op_kind == OP_SAMPLE));
  assign claim = sample_wanted | init_request;
  assign conflict = claim & update_miss & buffer_full;
  assign issue_sample = sample_wanted & ~conflict;
  assign issue_init = init_request & ~sample_wanted & ~conflict;
  assign issue_update = update_miss & ~claim;
  assign issue_drain = conflict | (~claim & ~update_miss & ~buffer_empty);
  assign insert = update_miss & claim;
  assign init_grant = issue_init;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (issue_sample) begin
        take[index] = sample_match[index];
      end else if (issue_drain) begin
        take[index] = oldest[index];
      end else begin
        take[index] = 1'b0;
      end
      remove[index] = take[index] | (issue_init & init_match[index]);
      join_entry[index] = update_hit & update_match[index] & ~remove[index];
      if (conflict) begin
        insert_at[index] = oldest[index];
      end else begin
        insert_at[index] = insert & first_free[index];
      end
      entry_load[index] = join_entry[index] | insert_at[index];
    end
  end

  // join add: the matching entry is selected and one adder serves all
  logic [PACKETS_WIDTH-1:0] matched_packets;
  logic [BYTES_WIDTH-1:0]   matched_bytes;
  logic [PACKETS_WIDTH:0]   join_packets_sum;
  logic [BYTES_WIDTH:0]     join_bytes_sum;
  logic [PACKETS_WIDTH-1:0] join_packets;
  logic [BYTES_WIDTH-1:0]   join_bytes;

  always_comb begin
    matched_packets = '0;
    matched_bytes = '0;
    for (int index = 0; index < DEPTH; index++) begin
      matched_packets = matched_packets | ({PACKETS_WIDTH{update_match[index]}} & entry_packets[index]);
      matched_bytes = matched_bytes | ({BYTES_WIDTH{update_match[index]}} & entry_bytes[index]);
    end
  end

  assign join_packets_sum = {1'b0, matched_packets} + 1'b1;
  assign join_bytes_sum = {1'b0, matched_bytes} + {{(BYTES_WIDTH - LENGTH_WIDTH + 1){1'b0}}, update_length};
  assign join_packets = join_packets_sum[PACKETS_WIDTH] ? '1 : join_packets_sum[PACKETS_WIDTH-1:0];
  assign join_bytes = join_bytes_sum[BYTES_WIDTH] ? '1 : join_bytes_sum[BYTES_WIDTH-1:0];

  // amount of the taken entry; an update that joins it is added a cycle later
  logic join_taken;

  always_comb begin
    taken_packets = '0;
    taken_bytes = '0;
    taken_tag = '0;
    for (int index = 0; index < DEPTH; index++) begin
      taken_packets = taken_packets | ({PACKETS_WIDTH{take[index]}} & entry_packets[index]);
      taken_bytes = taken_bytes | ({BYTES_WIDTH{take[index]}} & entry_bytes[index]);
      taken_tag = taken_tag | ({ENTRY_WIDTH{take[index]}} & entry_tag[index]);
    end
  end

  assign join_taken = |(take & update_match);

  // entry storage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~remove) | insert_at;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                     entry_clk;
    logic [ENTRY_WIDTH-1:0]   tag;
    logic [PACKETS_WIDTH-1:0] packets;
    logic [BYTES_WIDTH-1:0]   bytes;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (insert_at[index]) begin
        tag <= update_entry;
        packets <= PACKETS_WIDTH'(1);
        bytes <= BYTES_WIDTH'(update_length);
      end else begin
        packets <= join_packets;
        bytes <= join_bytes;
      end
    end

    assign entry_tag[index] = tag;
    assign entry_packets[index] = packets;
    assign entry_bytes[index] = bytes;
  end

  // age triangle, the inserted entry becomes the youngest
  logic age_clk;

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (|insert_at),
    .test_enable (test_enable),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int first = 0; first < DEPTH; first++) begin
      for (int second = 0; second < DEPTH; second++) begin
        if (second > first && insert_at[first]) begin
          older[pair_index(first, second)] <= 1'b0;
        end else if (second > first && insert_at[second]) begin
          older[pair_index(first, second)] <= 1'b1;
        end
      end
    end
  end

  // op register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue_sample | issue_init | issue_update | issue_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_sample) begin
      op_kind <= OP_SAMPLE;
      op_entry <= sample_entry;
    end else if (issue_init) begin
      op_kind <= OP_INIT;
      op_entry <= {2'b00, init_prefix};
    end else if (issue_update) begin
      op_kind <= OP_UPDATE;
      op_entry <= update_entry;
    end else begin
      op_kind <= OP_DRAIN;
      op_entry <= taken_tag;
    end
    op_taken_packets <= taken_packets;
    op_taken_bytes <= taken_bytes;
    op_join <= issue_update | join_taken;
    op_length <= update_length;
  end

  // amount of the op: the taken entry, the update, or both
  logic [PACKETS_WIDTH:0] op_packets_sum;
  logic [BYTES_WIDTH:0]   op_bytes_sum;

  assign op_packets_sum = {1'b0, op_taken_packets} + (PACKETS_WIDTH + 1)'(op_join);
  assign op_bytes_sum = {1'b0, op_taken_bytes} + {{(BYTES_WIDTH - LENGTH_WIDTH + 1){1'b0}}, {LENGTH_WIDTH{op_join}} & op_length};
  assign op_packets = op_packets_sum[PACKETS_WIDTH] ? '1 : op_packets_sum[PACKETS_WIDTH-1:0];
  assign op_bytes = op_bytes_sum[BYTES_WIDTH] ? '1 : op_bytes_sum[BYTES_WIDTH-1:0];

endmodule
