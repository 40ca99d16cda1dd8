module top_command
  import anomaly_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        key_start,
  input  logic [1:0]  key_op,
  input  logic [8:0]  key_slot,
  input  logic [31:0] key_prefix,
  input  logic [3:0]  key_alarm,
  input  logic        entry_start,
  input  logic [1:0]  entry_op,
  input  logic [9:0]  entry_index,
  input  logic [1:0]  entry_slice,
  input  logic        entry_write_low,
  input  logic        entry_write_high,
  input  logic [31:0] entry_wdata,
  output logic        busy,
  output logic [63:0] entry_data,

  output logic        key_write,
  output logic        key_clear,
  output logic        key_set,
  output logic [8:0]  key_request_slot,
  output logic [31:0] key_request_value,
  input  logic        key_done,

  output logic [3:0]  host_valid,
  output logic [2:0]  host_op,
  output logic [9:0]  host_index,
  output logic [63:0] host_wdata,
  input  logic [3:0]  host_done,
  input  logic [63:0] host_rdata [4]
);

  typedef enum logic [1:0] {
    IDLE,
    KEY_WAIT,
    SLICE_WAIT,
    VALID_WAIT
  } state_t;

  state_t      state;
  logic        key_done_q;
  logic [3:0]  host_done_q;
  logic [1:0]  target;
  logic        validate;
  logic        read_result;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_done_q <= 1'b0;
      host_done_q <= '0;
    end else begin
      key_done_q <= key_done;
      host_done_q <= host_done;
    end
  end

  // the done of a key write or invalidation arrives two cycles after the
  // valid bit changed, so the operation that follows reaches the slice one
  // cycle after the last descriptor that was dispatched under the old key
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      key_write <= 1'b0;
      key_clear <= 1'b0;
      key_set <= 1'b0;
      host_valid <= '0;
    end else begin
      key_write <= 1'b0;
      key_clear <= 1'b0;
      key_set <= 1'b0;
      host_valid <= '0;
      case (state)
        IDLE: begin
          if (key_start) begin
            busy <= 1'b1;
            key_write <= (key_op != 2'd2);
            key_clear <= (key_op == 2'd2);
            state <= KEY_WAIT;
          end else if (entry_start) begin
            busy <= 1'b1;
            host_valid <= 4'b0001 << entry_slice;
            state <= SLICE_WAIT;
          end
        end
        KEY_WAIT: begin
          if (key_done_q) begin
            host_valid <= 4'b0001 << target;
            state <= SLICE_WAIT;
          end
        end
        SLICE_WAIT: begin
          if (host_done_q[target] && validate) begin
            key_set <= 1'b1;
            state <= VALID_WAIT;
          end else if (host_done_q[target]) begin
            busy <= 1'b0;
            state <= IDLE;
          end
        end
        VALID_WAIT: begin
          if (key_done_q) begin
            busy <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operation of the command, held until the next one
  always_ff @(posedge clk) begin
    if (state == IDLE && key_start) begin
      target <= key_slot[8:7];
      validate <= (key_op != 2'd2);
      read_result <= 1'b0;
      key_request_slot <= key_slot;
      key_request_value <= key_prefix;
      host_index <= {3'b000, key_slot[6:0]};
      host_wdata <= {60'b0, key_alarm};
      case (key_op)
        2'd0: host_op <= HOST_INIT_CLEAR;
        2'd1: host_op <= HOST_INIT_KEEP;
        default: host_op <= HOST_UNTRACK;
      endcase
    end else if (state == IDLE && entry_start) begin
      target <= entry_slice;
      validate <= 1'b0;
      read_result <= (entry_op != 2'd1);
      host_index <= (entry_op == 2'd2) ? {3'b000, entry_index[7:1]} : entry_index;
      host_wdata <= entry_data;
      case (entry_op)
        2'd0: host_op <= HOST_READ_WORD;
        2'd1: host_op <= HOST_WRITE_WORD;
        default: host_op <= HOST_READ_STATE;
      endcase
    end
  end

  // a read result lands in the cycle in which busy falls, and the host can
  // write the entry data only while busy is low
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_data <= '0;
    end else if (state == SLICE_WAIT && host_done_q[target] && read_result) begin
      entry_data <= host_rdata[target];
    end else begin
      if (entry_write_low) begin
        entry_data[31:0] <= entry_wdata;
      end
      if (entry_write_high) begin
        entry_data[63:32] <= entry_wdata;
      end
    end
  end

endmodule
