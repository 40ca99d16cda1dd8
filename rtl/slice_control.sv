module slice_control
  import anomaly_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        host_valid,
  input  logic [HOST_OP_WIDTH-1:0]    host_op,
  input  logic [HOST_INDEX_WIDTH-1:0] host_index,
  input  logic [COUNTER_WIDTH-1:0]    host_wdata,
  input  logic [K2_WIDTH-1:0]         host_k2,
  input  logic [SHIFT_WIDTH-1:0]      host_shift,
  input  logic [FLOOR_WIDTH-1:0]      host_floor,
  input  logic [LEARN_WIDTH-1:0]      host_learn,
  output logic                        host_done,
  output logic [COUNTER_WIDTH-1:0]    host_rdata,

  output logic [K2_WIDTH-1:0]         k2,
  output logic [SHIFT_WIDTH-1:0]      shift,
  output logic [FLOOR_WIDTH-1:0]      floor,

  input  logic                        sweep_active,
  input  logic                        tick_waiting,
  output logic                        operation_active,
  output logic [SET_COUNT-1:0]        tracked,

  output logic                        init_request,
  output logic [SET_WIDTH-1:0]        init_prefix,
  input  logic                        init_grant,

  output logic                        group_write,
  output logic [SET_WIDTH-1:0]        group_prefix,
  output logic [CLASS_COUNT-1:0]      group_alarm,
  input  logic [CLASS_COUNT-1:0]      read_alarm,

  output logic                        access_valid,
  output logic                        access_write,
  output logic [CLASS_COUNT-1:0]      access_classes,
  output logic [7:0]                  access_address,
  output logic [COUNTER_WIDTH-1:0]    access_data,
  input  logic [COUNTER_WIDTH-1:0]    baseline_data [CLASS_COUNT]
);

  logic                        host_valid_q;
  logic [HOST_OP_WIDTH-1:0]    op_code;
  logic [HOST_INDEX_WIDTH-1:0] op_index;
  logic [COUNTER_WIDTH-1:0]    op_data;
  logic [LEARN_WIDTH-1:0]      learn;
  logic                        operation_pending;
  logic [1:0]                  step;
  logic                        hold_operation;
  logic                        start;
  logic                        finish;
  logic                        init_done;
  logic                        is_init;
  logic [SET_WIDTH-1:0]        prefix;
  logic [CLASS_WIDTH-1:0]      word_class;

  // port registers; the operation fields hold from host_valid until host_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_valid_q <= 1'b0;
    end else begin
      host_valid_q <= host_valid;
    end
  end

  assign hold_operation = host_valid_q | operation_pending | operation_active;

  logic operation_clk;

  clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (~hold_operation),
    .test_enable (test_enable),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    op_code <= host_op;
    op_index <= host_index;
    op_data <= host_wdata;
  end

  // configuration, frozen while a sweep runs
  logic configuration_clk;

  clock_gate u_configuration_gate (
    .clk         (clk),
    .enable      (~rst_n | ~sweep_active),
    .test_enable (test_enable),
    .gated_clk   (configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (!rst_n) begin
      k2 <= K2_RESET;
      shift <= SHIFT_RESET;
      floor <= FLOOR_RESET;
      learn <= LEARN_RESET;
    end else begin
      k2 <= host_k2;
      shift <= host_shift;
      floor <= host_floor;
      learn <= host_learn;
    end
  end

  // operation sequencing
  // A waiting sweep goes first: an operation starts only when no sweep runs and
  // no tick waits for one.
  assign is_init = (op_code == HOST_INIT_CLEAR) | (op_code == HOST_INIT_KEEP);
  assign start = (host_valid_q | operation_pending) & ~operation_active & ~sweep_active & ~tick_waiting;
  // an init finishes the cycle after its grant, which keeps the grant off the
  // tracked and alarm bit enables
  assign init_done = ~init_request;

  always_comb begin
    case (op_code)
      HOST_INIT_CLEAR: finish = operation_active & (step != 2'd0) & init_done;
      HOST_INIT_KEEP: finish = operation_active & init_done;
      HOST_READ_WORD: finish = operation_active & (step == 2'd2);
      default: finish = operation_active;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_pending <= 1'b0;
      operation_active <= 1'b0;
      init_request <= 1'b0;
      step <= 2'd0;
      host_done <= 1'b0;
    end else begin
      operation_pending <= (operation_pending | host_valid_q) & ~start;
      operation_active <= start | (operation_active & ~finish);
      init_request <= (start & is_init) | (init_request & ~init_grant);
      if (start) begin
        step <= 2'd0;
      end else if (step != 2'd3) begin
        step <= step + 2'd1;
      end
      host_done <= finish;
    end
  end

  // word address {prefix, word}; the other operations take the prefix in bits 6:0
  assign prefix = op_index[SET_WIDTH-1:0];
  assign word_class = op_index[HOST_INDEX_WIDTH-1:HOST_INDEX_WIDTH-CLASS_WIDTH];
  assign init_prefix = prefix;

  // baseline macro accesses
  always_comb begin
    access_valid = 1'b0;
    access_write = 1'b0;
    access_classes = '0;
    access_address = {prefix, 1'b0};
    access_data = '0;
    if (operation_active & (op_code == HOST_INIT_CLEAR) & (step == 2'd0)) begin
      access_valid = 1'b1;
      access_write = 1'b1;
      access_classes = '1;
      access_data = {4'b0000, learn, {MEAN_WIDTH{1'b0}}};
    end else if (operation_active & (op_code == HOST_INIT_CLEAR) & (step == 2'd1)) begin
      access_valid = 1'b1;
      access_write = 1'b1;
      access_classes = '1;
      access_address = {prefix, 1'b1};
    end else if (operation_active & (op_code == HOST_READ_WORD) & (step == 2'd0)) begin
      access_valid = 1'b1;
      access_classes[word_class] = 1'b1;
      access_address = op_index[7:0];
    end else if (operation_active & (op_code == HOST_WRITE_WORD) & (step == 2'd0)) begin
      access_valid = 1'b1;
      access_write = 1'b1;
      access_classes[word_class] = 1'b1;
      access_address = op_index[7:0];
      access_data = op_data;
    end
  end

  // alarm bits of the prefix
  assign group_prefix = prefix;
  assign group_write = finish & ((op_code == HOST_INIT_CLEAR) | (op_code == HOST_INIT_KEEP) | (op_code == HOST_UNTRACK));
  assign group_alarm = (op_code == HOST_INIT_KEEP) ? op_data[CLASS_COUNT-1:0] : '0;

  // tracked bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracked <= '0;
    end else if (finish & is_init) begin
      tracked[prefix] <= 1'b1;
    end else if (finish & (op_code == HOST_UNTRACK)) begin
      tracked[prefix] <= 1'b0;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rdata <= '0;
    end else if (finish & (op_code == HOST_READ_WORD)) begin
      host_rdata <= baseline_data[word_class];
    end else if (finish & (op_code == HOST_READ_STATE)) begin
      host_rdata <= {{(COUNTER_WIDTH - CLASS_COUNT - 1){1'b0}}, read_alarm, tracked[prefix]};
    end
  end

endmodule
