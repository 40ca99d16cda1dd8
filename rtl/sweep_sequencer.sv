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
  input  logic                   sample_grant,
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
  logic [SET_WIDTH:0]     search_base;
  logic [SET_COUNT-1:0]   search_mask;
  logic [SET_COUNT-1:0]   search_mask_q;
  logic                   found;
  logic [SET_WIDTH-1:0]   found_prefix;
  logic                   next_valid;
  logic [SET_WIDTH-1:0]   next_prefix;
  logic                   last_class;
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

  // next tracked prefix above the current one, found in two register steps
  assign search_base = (sweep_active & (priming == 2'd0)) ? ({1'b0, current_prefix} + 1'b1) : '0;

  always_comb begin
    for (int prefix = 0; prefix < SET_COUNT; prefix++) begin
      search_mask[prefix] = tracked[prefix] & (prefix >= int'(search_base));
    end
  end

  always_ff @(posedge clk) begin
    search_mask_q <= search_mask;
  end

  always_comb begin
    found = 1'b0;
    found_prefix = '0;
    for (int prefix = SET_COUNT - 1; prefix >= 0; prefix--) begin
      if (search_mask_q[prefix]) begin
        found = 1'b1;
        found_prefix = SET_WIDTH'(prefix);
      end
    end
  end

  always_ff @(posedge clk) begin
    next_valid <= found;
    next_prefix <= found_prefix;
  end

  // walk over tracked prefixes, four classes each, one request at a time
  // Priming waits two cycles, so the search runs on tracked bits that no
  // operation changes any more.
  assign last_class = current_class == CLASS_WIDTH'(CLASS_COUNT - 1);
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
      end else if (sample_grant) begin
        walking <= ~last_class | next_valid;
        raise <= ~last_class | next_valid;
      end else if (sweep_active & sweep_done) begin
        sweep_active <= 1'b0;
      end
      if (sample_grant) begin
        sample_request <= 1'b0;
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
    end else if (sample_grant & last_class) begin
      current_prefix <= next_prefix;
      current_class <= '0;
    end else if (sample_grant) begin
      current_class <= current_class + 1'b1;
    end
  end

  assign sample_entry = {current_class, current_prefix};

endmodule
