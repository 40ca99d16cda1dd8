module sweep_record
  import anomaly_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    sample_issue,
  input  logic                    decision,
  input  logic                    push,
  input  logic [RECORD_WIDTH-1:0] push_entry,
  output logic                    credit_available,
  output logic                    record_active,

  output logic                    record_valid,
  input  logic                    record_ready,
  output logic [RECORD_WIDTH-1:0] record_data
);

  // The output register and five queued records give every entry in the fold
  // pipeline a place reserved when its sample is granted, so no record is lost
  // while the log is busy and the sweep stalls only when the places run out.
  localparam int QUEUE_DEPTH = 5;
  localparam int PLACES = QUEUE_DEPTH + 1;
  localparam int POINTER_WIDTH = 3;
  localparam int COUNT_WIDTH = 3;

  logic                     ready_q;
  logic                     offered_q;
  logic                     taken;
  logic                     output_free;
  logic                     load_queued;
  logic                     load_pushed;
  logic                     queue_write;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   queued;
  logic [COUNT_WIDTH-1:0]   reserved;
  logic [COUNT_WIDTH-1:0]   occupied;
  logic [RECORD_WIDTH-1:0]  queue_data [QUEUE_DEPTH];

  // record_ready is seen one cycle late, so the cycle after a take still shows
  // the record just taken and is not an offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      ready_q <= record_ready;
      offered_q <= record_valid & ~taken;
    end
  end

  assign taken = ready_q & offered_q;
  assign output_free = ~record_valid | taken;
  assign load_queued = output_free & (queued != '0);
  assign load_pushed = output_free & (queued == '0) & push;
  assign queue_write = push & ~load_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_data <= '0;
    end else if (load_queued) begin
      record_valid <= 1'b1;
      record_data <= queue_data[read_pointer];
    end else if (load_pushed) begin
      record_valid <= 1'b1;
      record_data <= push_entry;
    end else if (taken) begin
      record_valid <= 1'b0;
    end
  end

  // queue behind the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queued <= '0;
    end else begin
      if (load_queued) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (queue_write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      queued <= queued + COUNT_WIDTH'(queue_write) - COUNT_WIDTH'(load_queued);
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic                    entry_clk;
    logic [RECORD_WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write & (write_pointer == POINTER_WIDTH'(index))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign queue_data[index] = entry_q;
  end

  // places reserved for entries in the fold pipeline, counted from the op
  // register of the counter store, which holds a sample in the cycle after its
  // grant; the sample held there counts already
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_WIDTH'(sample_issue) - COUNT_WIDTH'(decision);
    end
  end

  assign occupied = queued + COUNT_WIDTH'(record_valid);
  assign credit_available = (reserved + occupied + COUNT_WIDTH'(sample_issue)) < COUNT_WIDTH'(PLACES);
  assign record_active = (reserved != '0) | (occupied != '0);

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

  always_ff @(posedge clk) begin
    if (rst_n & checking) begin
      assert (!(queue_write & (queued == COUNT_WIDTH'(QUEUE_DEPTH))));
    end
  end

endmodule
