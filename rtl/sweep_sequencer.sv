module sweep_sequencer
  import anomaly_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   window_tick,
  input  logic                   operation_active,
  input  logic [SET_COUNT-1:0]   tracked,

  output logic                   sample_request,
  output logic [ENTRY_WIDTH-1:0] sample_entry,
  input  logic                   sample_issue,
  input  logic                   credit_available,
  input  logic                   fold_active,
  input  logic                   record_active,

  output logic                   sweep_active,
  output logic                   tick_waiting,
  output logic                   status_overrun
);

  logic                   tick_q;
  logic                   tick_pending;
  logic                   start;
  logic [1:0]             priming;
  logic                   walking;
  logic                   raise;
  logic [SET_WIDTH-1:0]   current_prefix;
  logic [CLASS_WIDTH-1:0] current_class;
  logic                   search_above;
  logic [7:0]             group_above;
  logic [7:0]             group_equal;
  logic [15:0]            low_above;
  logic [SET_COUNT-1:0]   candidate;
  logic [63:0]            found_2;
  logic [63:0]            index_2;
  logic [31:0]            found_4;
  logic [31:0][1:0]       index_4;
  logic [15:0]            found_8;
  logic [15:0][2:0]       index_8;
  logic [7:0]             found_16;
  logic [7:0][3:0]        index_16;
  logic [7:0]             group_found;
  logic [7:0][3:0]        group_index;
  logic [3:0]             found_32;
  logic [3:0][4:0]        index_32;
  logic [1:0]             found_64;
  logic [1:0][5:0]        index_64;
  logic                   next_valid;
  logic [SET_WIDTH-1:0]   next_prefix;
  logic                   last_class;
  logic                   more;
  logic                   sweep_done;

  // tick port register, held tick and overrun
  // A tick during a sweep, or one that finds a tick already held, is an overrun.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
    end else begin
      tick_q <= window_tick;
    end
  end

  assign start = (tick_q | tick_pending) & ~sweep_active & ~operation_active;
  assign tick_waiting = tick_q | tick_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_pending <= 1'b0;
      status_overrun <= 1'b0;
    end else begin
      if (start) begin
        tick_pending <= tick_q & tick_pending;
      end else begin
        tick_pending <= tick_pending | tick_q;
      end
      status_overrun <= tick_q & (sweep_active | tick_pending);
    end
  end

  // next tracked prefix above the current one, or the first one before the
  // walk starts; the prefix splits into a group of 16 and a place in it
  assign search_above = sweep_active & (priming == 2'd0);

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_above[group] = 3'(group) > current_prefix[6:4];
      group_equal[group] = 3'(group) == current_prefix[6:4];
    end
    for (int low = 0; low < 16; low++) begin
      low_above[low] = 4'(low) > current_prefix[3:0];
    end
    for (int prefix = 0; prefix < SET_COUNT; prefix++) begin
      candidate[prefix] = tracked[prefix] & (~search_above | group_above[prefix/16] | (group_equal[prefix/16] & low_above[prefix%16]));
    end
  end

  // lowest candidate as a tree of pairs, registered after the groups of 16
  always_comb begin
    for (int node = 0; node < 64; node++) begin
      found_2[node] = candidate[2*node] | candidate[2*node+1];
      index_2[node] = ~candidate[2*node];
    end
    for (int node = 0; node < 32; node++) begin
      found_4[node] = found_2[2*node] | found_2[2*node+1];
      index_4[node] = found_2[2*node] ? {1'b0, index_2[2*node]} : {1'b1, index_2[2*node+1]};
    end
    for (int node = 0; node < 16; node++) begin
      found_8[node] = found_4[2*node] | found_4[2*node+1];
      index_8[node] = found_4[2*node] ? {1'b0, index_4[2*node]} : {1'b1, index_4[2*node+1]};
    end
    for (int node = 0; node < 8; node++) begin
      found_16[node] = found_8[2*node] | found_8[2*node+1];
      index_16[node] = found_8[2*node] ? {1'b0, index_8[2*node]} : {1'b1, index_8[2*node+1]};
    end
  end

  always_ff @(posedge clk) begin
    group_found <= found_16;
    group_index <= index_16;
  end

  always_comb begin
    for (int node = 0; node < 4; node++) begin
      found_32[node] = group_found[2*node] | group_found[2*node+1];
      index_32[node] = group_found[2*node] ? {1'b0, group_index[2*node]} : {1'b1, group_index[2*node+1]};
    end
    for (int node = 0; node < 2; node++) begin
      found_64[node] = found_32[2*node] | found_32[2*node+1];
      index_64[node] = found_32[2*node] ? {1'b0, index_32[2*node]} : {1'b1, index_32[2*node+1]};
    end
  end

  always_ff @(posedge clk) begin
    next_valid <= found_64[0] | found_64[1];
    next_prefix <= found_64[0] ? {1'b0, index_64[0]} : {1'b1, index_64[1]};
  end

  // walk over tracked prefixes, four classes each, one request at a time
  // Priming waits two cycles, so the search runs on tracked bits that no
  // operation changes any more. A grant is seen a cycle late from the op
  // register of the counter store, which ignores the request in that cycle, and
  // the request for the next entry is raised at once, so samples stay two
  // cycles apart.
  assign last_class = current_class == CLASS_WIDTH'(CLASS_COUNT - 1);
  assign more = ~last_class | next_valid;
  assign sweep_done = (priming == 2'd0) & ~walking & ~sample_request & ~raise & ~fold_active & ~record_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      priming <= 2'd0;
      walking <= 1'b0;
      raise <= 1'b0;
      sample_request <= 1'b0;
    end else begin
      if (start) begin
        sweep_active <= 1'b1;
        priming <= 2'd2;
        walking <= 1'b1;
      end else if (priming == 2'd2) begin
        priming <= 2'd1;
      end else if (priming == 2'd1) begin
        priming <= 2'd0;
        walking <= next_valid;
        raise <= next_valid;
      end else if (sample_issue) begin
        walking <= more;
        raise <= more & ~credit_available;
      end else if (sweep_active & sweep_done) begin
        sweep_active <= 1'b0;
      end
      if (sample_issue) begin
        sample_request <= more & credit_available;
      end else if (raise & credit_available) begin
        sample_request <= 1'b1;
        raise <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (priming == 2'd1) begin
      current_prefix <= next_prefix;
      current_class <= '0;
    end else if (sample_issue & last_class) begin
      current_prefix <= next_prefix;
      current_class <= '0;
    end else if (sample_issue) begin
      current_class <= current_class + 1'b1;
    end
  end

  assign sample_entry = {current_class, current_prefix};

endmodule
