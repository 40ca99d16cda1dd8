module top_dispatch (
  input  logic        clk,
  input  logic        reset,

  input  logic        slot_valid,
  input  logic        slot_tracked,
  input  logic [1:0]  slot_way,
  input  logic [6:0]  slot_set,
  input  logic [1:0]  slot_class,
  input  logic [63:0] slot_desc,

  output logic [3:0]  desc_valid,
  output logic [6:0]  desc_prefix [4],
  output logic [1:0]  desc_class [4],
  output logic [15:0] desc_length [4],
  input  logic [3:0]  mark_alarm,

  output logic        out_valid,
  output logic [63:0] out_desc,
  output logic        out_alarm,
  output logic        out_tracked
);

  // delay line entries 0 to 5 are taken at edges 3 to 8
  localparam int LINE_DEPTH = 6;

  logic [3:0]  first_valid;

  logic        line_valid [LINE_DEPTH];
  logic        line_tracked [LINE_DEPTH];
  logic [1:0]  line_way [LINE_DEPTH];
  logic [63:0] line_desc [LINE_DEPTH];

  logic [3:0]  mark_first;
  logic [3:0]  mark_second;

  // two dispatch registers per slice, kept apart so that each copy can sit
  // beside its slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [6:0]  first_prefix;
    logic [1:0]  first_class;
    logic [15:0] first_length;

    always_ff @(posedge clk) begin
      if (reset) begin
        first_valid[slice] <= 1'b0;
        desc_valid[slice] <= 1'b0;
      end else begin
        first_valid[slice] <= slot_valid & slot_tracked & (slot_way == 2'(slice));
        desc_valid[slice] <= first_valid[slice];
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      first_prefix <= slot_set;
      first_class <= slot_class;
      first_length <= slot_desc[15:0];
    end

    (* keep *) always_ff @(posedge clk) begin
      desc_prefix[slice] <= first_prefix;
      desc_class[slice] <= first_class;
      desc_length[slice] <= first_length;
    end
  end

  // descriptor delay line
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < LINE_DEPTH; stage++) begin
        line_valid[stage] <= 1'b0;
        line_tracked[stage] <= 1'b0;
      end
    end else begin
      line_valid[0] <= slot_valid;
      line_tracked[0] <= slot_tracked;
      for (int stage = 1; stage < LINE_DEPTH; stage++) begin
        line_valid[stage] <= line_valid[stage - 1];
        line_tracked[stage] <= line_tracked[stage - 1];
      end
    end
  end

  // keep, because the first entries match the dispatch copies bit for bit
  for (genvar stage = 0; stage < LINE_DEPTH; stage++) begin : g_line
    logic [1:0]  way_in;
    logic [63:0] desc_in;
    logic [1:0]  way_q;
    logic [63:0] desc_q;

    if (stage == 0) begin : g_first
      assign way_in = slot_way;
      assign desc_in = slot_desc;
    end else begin : g_next
      assign way_in = line_way[stage - 1];
      assign desc_in = line_desc[stage - 1];
    end

    (* keep *) always_ff @(posedge clk) begin
      way_q <= way_in;
      desc_q <= desc_in;
    end

    assign line_way[stage] = way_q;
    assign line_desc[stage] = desc_q;
  end

  // mark registers at edges 7 and 8
  always_ff @(posedge clk) begin
    if (reset) begin
      mark_first <= '0;
      mark_second <= '0;
    end else begin
      mark_first <= mark_alarm;
      mark_second <= mark_first;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_tracked <= 1'b0;
      out_alarm <= 1'b0;
    end else begin
      out_valid <= line_valid[LINE_DEPTH - 1];
      out_tracked <= line_valid[LINE_DEPTH - 1] & line_tracked[LINE_DEPTH - 1];
      out_alarm <= line_valid[LINE_DEPTH - 1] & line_tracked[LINE_DEPTH - 1] & mark_second[line_way[LINE_DEPTH - 1]];
    end
  end

  always_ff @(posedge clk) begin
    out_desc <= line_desc[LINE_DEPTH - 1];
  end

endmodule
