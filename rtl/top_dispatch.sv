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
  logic [6:0]  first_prefix [4];
  logic [1:0]  first_class [4];
  logic [15:0] first_length [4];

  logic        line_valid [LINE_DEPTH];
  logic        line_tracked [LINE_DEPTH];
  logic [1:0]  line_way [LINE_DEPTH];
  logic [63:0] line_desc [LINE_DEPTH];

  logic [3:0]  mark_first;
  logic [3:0]  mark_second;

  // dispatch registers, two per slice; keep holds one copy per slice so that
  // each copy can sit beside its slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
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
      first_prefix[slice] <= slot_set;
      first_class[slice] <= slot_class;
      first_length[slice] <= slot_desc[15:0];
    end

    (* keep *) always_ff @(posedge clk) begin
      desc_prefix[slice] <= first_prefix[slice];
      desc_class[slice] <= first_class[slice];
      desc_length[slice] <= first_length[slice];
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

  always_ff @(posedge clk) begin
    line_way[0] <= slot_way;
    line_desc[0] <= slot_desc;
    for (int stage = 1; stage < LINE_DEPTH; stage++) begin
      line_way[stage] <= line_way[stage - 1];
      line_desc[stage] <= line_desc[stage - 1];
    end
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
