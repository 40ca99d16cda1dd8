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
  output logic [CLASS_COUNT-1:0]  read_alarm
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm <= '0;
    end else begin
      for (int prefix = 0; prefix < SET_COUNT; prefix++) begin
        for (int class_index = 0; class_index < CLASS_COUNT; class_index++) begin
          if (group_write & (group_prefix == SET_WIDTH'(prefix))) begin
            alarm[prefix*CLASS_COUNT+class_index] <= group_alarm[class_index];
          end else if (sweep_write & (sweep_prefix == SET_WIDTH'(prefix)) & (sweep_class == CLASS_WIDTH'(class_index))) begin
            alarm[prefix*CLASS_COUNT+class_index] <= sweep_alarm;
          end
        end
      end
    end
  end

  assign read_alarm = alarm[read_prefix*CLASS_COUNT+:CLASS_COUNT];

endmodule
