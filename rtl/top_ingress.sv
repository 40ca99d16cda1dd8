module top_ingress
  import anomaly_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_desc,

  input  logic        disp_write,
  input  logic [7:0]  disp_group,
  input  logic [6:0]  disp_value,

  output logic        lookup_read,
  output logic [6:0]  lookup_set,

  output logic        hash_valid,
  output logic [63:0] hash_desc,
  output logic [6:0]  hash_set,
  output logic [1:0]  hash_class
);

  logic        port_valid;
  logic [63:0] port_desc;

  logic        disp_write_q;
  logic [7:0]  disp_group_q;
  logic [6:0]  disp_value_q;
  logic [6:0]  displacement [256];

  logic [31:0] prefix;
  logic [7:0]  protocol;
  logic [7:0]  flags;
  logic [7:0]  group;
  logic [6:0]  set_hash;
  logic [1:0]  class_code;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_desc <= in_desc;
  end

  // the displacement value clears first in a reset, and every group then
  // takes that zero through a gate that the reset holds open
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_write_q <= 1'b0;
      disp_value_q <= '0;
    end else begin
      disp_write_q <= disp_write;
      disp_value_q <= disp_value;
    end
  end

  always_ff @(posedge clk) begin
    disp_group_q <= disp_group;
  end

  // one gate per group, so that the flops need no hold path
  for (genvar index = 0; index < 256; index++) begin : g_disp
    logic       group_clk;
    logic [6:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (disp_write_q & (disp_group_q == 8'(index)))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      value <= disp_value_q;
    end

    assign displacement[index] = value;
  end

  // hash and displace
  assign prefix = port_desc[DESC_PREFIX_LSB +: PREFIX_WIDTH];
  assign protocol = port_desc[DESC_PROTOCOL_LSB +: PROTOCOL_WIDTH];
  assign flags = port_desc[DESC_FLAGS_LSB +: FLAGS_WIDTH];

  assign group = prefix[7:0] ^ prefix[15:8] ^ prefix[23:16] ^ prefix[31:24];
  assign set_hash = prefix[6:0] ^ prefix[13:7] ^ prefix[20:14] ^ prefix[27:21] ^ {3'b000, prefix[31:28]};

  assign lookup_read = port_valid;
  assign lookup_set = set_hash ^ displacement[group];

  // class decode
  always_comb begin
    if (protocol == PROTOCOL_TCP && flags[TCP_FLAG_SYN] && !flags[TCP_FLAG_ACK]) begin
      class_code = CLASS_SYN;
    end else if (protocol == PROTOCOL_TCP) begin
      class_code = CLASS_TCP;
    end else if (protocol == PROTOCOL_UDP) begin
      class_code = CLASS_UDP;
    end else begin
      class_code = CLASS_OTHER;
    end
  end

  // hash stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    hash_desc <= port_desc;
    hash_set <= lookup_set;
    hash_class <= class_code;
  end

endmodule
