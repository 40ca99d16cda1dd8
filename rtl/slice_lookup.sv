module slice_lookup
  import anomaly_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    desc_valid,
  input  logic [SET_WIDTH-1:0]    desc_prefix,
  input  logic [CLASS_WIDTH-1:0]  desc_class,
  output logic                    mark_alarm,

  input  logic                    sweep_write,
  input  logic [SET_WIDTH-1:0]    sweep_prefix,
  input  logic [CLASS_WIDTH-1:0]  sweep_class,
  input  logic                    sweep_alarm,

  input  logic                    group_write,
  input  logic [SET_WIDTH-1:0]    group_prefix,
  input  logic [CLASS_COUNT-1:0]  group_alarm,

  input  logic [SET_WIDTH-1:0]    read_prefix,
  output logic [CLASS_COUNT-1:0]  read_alarm,
  output logic [CLASS_COUNT-1:0]  read_alarm_q
);

  logic                   desc_valid_q;
  logic [SET_WIDTH-1:0]   desc_prefix_q;
  logic [CLASS_WIDTH-1:0] desc_class_q;
  logic [ENTRY_COUNT-1:0] alarm;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_prefix_q <= desc_prefix;
    desc_class_q <= desc_class;
  end

  // alarm read for the mark, before any write of this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_alarm <= 1'b0;
    end else begin
      mark_alarm <= desc_valid_q & alarm[{desc_prefix_q, desc_class_q}];
    end
  end

  // alarm bits, indexed {prefix, class}
  // Host operations wait for the sweep and the sweep for them, so the group
  // write of an operation and the sweep's writes share one write port.
  logic [SET_WIDTH-1:0]   write_prefix;
  logic [CLASS_COUNT-1:0] write_mask;
  logic [CLASS_COUNT-1:0] write_value;

  always_comb begin
    write_prefix = group_write ? group_prefix : sweep_prefix;
    for (int class_index = 0; class_index < CLASS_COUNT; class_index++) begin
      write_mask[class_index] = group_write | (sweep_write & (sweep_class == CLASS_WIDTH'(class_index)));
      write_value[class_index] = group_write ? group_alarm[class_index] : sweep_alarm;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm <= '0;
    end else begin
      for (int prefix = 0; prefix < SET_COUNT; prefix++) begin
        for (int class_index = 0; class_index < CLASS_COUNT; class_index++) begin
          if ((write_prefix == SET_WIDTH'(prefix)) & write_mask[class_index]) begin
            alarm[prefix*CLASS_COUNT+class_index] <= write_value[class_index];
          end
        end
      end
    end
  end

  assign read_alarm = alarm[read_prefix*CLASS_COUNT+:CLASS_COUNT];

  // the sweeper's copy is registered here, so its read does not cross the
  // slice twice in one cycle
  always_ff @(posedge clk) begin
    read_alarm_q <= read_alarm;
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

  always_ff @(posedge clk) begin
    if (rst_n & checking) begin
      assert (!(group_write & sweep_write));
    end
  end

endmodule
