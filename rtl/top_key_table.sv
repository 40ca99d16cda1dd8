module top_key_table
  import anomaly_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        lookup_read,
  input  logic [6:0]  lookup_set,
  input  logic        hash_valid,
  input  logic [63:0] hash_desc,
  input  logic [6:0]  hash_set,
  input  logic [1:0]  hash_class,

  input  logic        key_write,
  input  logic        key_clear,
  input  logic        key_set,
  input  logic [8:0]  key_slot,
  input  logic [31:0] key_value,
  output logic        key_done,

  output logic        slot_valid,
  output logic        slot_tracked,
  output logic [1:0]  slot_way,
  output logic [6:0]  slot_set,
  output logic [1:0]  slot_class,
  output logic [63:0] slot_desc
);

  logic        write_q;
  logic        clear_q;
  logic        set_q;
  logic [8:0]  request_slot;
  logic [31:0] request_key;

  logic        pending;
  logic        collide;
  logic        hold_match;
  logic        write_go;
  logic        write_go_q;
  logic [1:0]  write_way;
  logic [6:0]  write_set;
  logic        write_macro;

  logic        read_q;
  logic [6:0]  previous_set;
  logic [1:0]  previous_ok;
  logic [63:0] macro_data [2];
  logic [63:0] hold [2];
  logic [1:0]  bypass;
  logic [3:0]  bypass_way;

  logic        valid_update;
  logic [8:0]  valid_slot;
  logic        valid_value;
  logic [3:0]  valid_clk;
  logic [127:0] valid_bits [4];

  logic [31:0] prefix;
  logic [63:0] word [2];
  logic [3:0]  hit;
  logic [1:0]  hit_way;

  // requests from the command sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
      clear_q <= 1'b0;
      set_q <= 1'b0;
    end else begin
      write_q <= key_write;
      clear_q <= key_clear;
      set_q <= key_set;
    end
  end

  always_ff @(posedge clk) begin
    request_slot <= key_slot;
    request_key <= key_value;
  end

  // the slot and key of a pending write stay until the next request, which the
  // sequencer sends only after the done of this one
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (write_q) begin
      pending <= 1'b1;
    end else if (write_go) begin
      pending <= 1'b0;
    end
  end

  assign write_way = request_slot[8:7];
  assign write_set = request_slot[6:0];
  assign write_macro = write_way[1];

  // a write meeting a lookup of its set goes only when the read before was of
  // that set with no write since, and the lookup then takes that word
  assign collide = lookup_read & (lookup_set == write_set);
  assign hold_match = previous_ok[write_macro] & (previous_set == write_set);
  assign write_go = pending & (!collide | hold_match);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_go_q <= 1'b0;
      bypass <= '0;
      bypass_way <= '0;
    end else begin
      write_go_q <= write_go;
      bypass[0] <= write_go & collide & !write_macro;
      bypass[1] <= write_go & collide & write_macro;
      bypass_way <= {4{write_go & collide}} & (4'b0001 << write_way);
    end
  end

  // key macros, way w in macro w[1] at half w[0]
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    sram_regfile_128x64 u_key (
      .clk           (clk),
      .read_enable   (lookup_read),
      .read_address  (lookup_set),
      .read_data     (macro_data[macro]),
      .write_enable  (write_go & (write_macro == 1'(macro))),
      .write_address (write_set),
      .write_data    ({request_key, request_key}),
      .write_mask    (write_way[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}})
    );

    always_ff @(posedge clk) begin
      if (read_q) begin
        hold[macro] <= macro_data[macro];
      end
    end
  end

  // holding register state
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      previous_ok <= '0;
    end else begin
      read_q <= lookup_read;
      for (int macro = 0; macro < 2; macro++) begin
        if (write_go && write_macro == 1'(macro)) begin
          previous_ok[macro] <= 1'b0;
        end else if (lookup_read) begin
          previous_ok[macro] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      previous_set <= lookup_set;
    end
  end

  // a write clears the valid bit of its slot one cycle after the macro write,
  // and the lookup of the write's cycle masks the written way instead
  assign valid_update = write_go_q | clear_q | set_q;
  assign valid_slot = request_slot;
  assign valid_value = set_q;

  for (genvar way = 0; way < 4; way++) begin : g_valid
    clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (reset | (valid_update & (valid_slot[8:7] == 2'(way)))),
      .test_enable (scan_en),
      .gated_clk   (valid_clk[way])
    );

    logic [127:0] row;

    for (genvar set = 0; set < 128; set++) begin : g_bit
      always_ff @(posedge valid_clk[way]) begin
        if (reset) begin
          row[set] <= 1'b0;
        end else if (valid_slot[6:0] == 7'(set)) begin
          row[set] <= valid_value;
        end
      end
    end

    assign valid_bits[way] = row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      key_done <= 1'b0;
    end else begin
      key_done <= valid_update;
    end
  end

  // compare and way select
  assign prefix = hash_desc[DESC_PREFIX_LSB +: PREFIX_WIDTH];
  assign word[0] = bypass[0] ? hold[0] : macro_data[0];
  assign word[1] = bypass[1] ? hold[1] : macro_data[1];

  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign hit[way] = hash_valid & valid_bits[way][hash_set] & !bypass_way[way] & (word[way / 2][(way % 2) * 32 +: 32] == prefix);
  end

  always_comb begin
    if (hit[0]) begin
      hit_way = 2'd0;
    end else if (hit[1]) begin
      hit_way = 2'd1;
    end else if (hit[2]) begin
      hit_way = 2'd2;
    end else begin
      hit_way = 2'd3;
    end
  end

  // slot register
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_tracked <= 1'b0;
    end else begin
      slot_valid <= hash_valid;
      slot_tracked <= |hit;
    end
  end

  always_ff @(posedge clk) begin
    slot_way <= hit_way;
    slot_set <= hash_set;
    slot_class <= hash_class;
    slot_desc <= hash_desc;
  end

endmodule
