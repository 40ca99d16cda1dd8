module top_host_core
  import anomaly_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        request,
  input  logic [4:0]  bundle_index,
  input  logic        bundle_write,
  input  logic [31:0] bundle_wdata,
  input  logic        fabric_reset,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_up,
  output logic        core_irq,

  output logic [7:0]  k2,
  output logic [3:0]  shift,
  output logic [31:0] floor,
  output logic [11:0] learn,

  output logic        key_start,
  output logic [1:0]  key_op,
  output logic [8:0]  key_slot,
  output logic [31:0] key_prefix,
  output logic [3:0]  key_alarm,
  output logic        entry_start,
  output logic [1:0]  entry_op,
  output logic [9:0]  entry_index,
  output logic [1:0]  entry_slice,
  output logic        entry_write_low,
  output logic        entry_write_high,
  output logic [31:0] entry_wdata,
  input  logic        command_busy,
  input  logic [63:0] entry_data,

  output logic        disp_write,
  output logic [7:0]  disp_group,
  output logic [6:0]  disp_value,

  input  logic [3:0]  status_busy,
  input  logic [3:0]  status_overrun,
  input  logic [31:0] window,
  input  logic [8:0]  log_count,
  input  logic [15:0] log_dropped,
  input  logic        log_drop,
  output logic        log_read,
  output logic [1:0]  log_word,
  output logic        log_pop,
  input  logic [31:0] log_rdata
);

  localparam logic [4:0] INDEX_CONTROL = 5'd1;
  localparam logic [4:0] INDEX_FLOOR = 5'd2;
  localparam logic [4:0] INDEX_LEARN = 5'd3;
  localparam logic [4:0] INDEX_STATUS = 5'd4;
  localparam logic [4:0] INDEX_WINDOW = 5'd5;
  localparam logic [4:0] INDEX_OVERRUN = 5'd6;
  localparam logic [4:0] INDEX_LOG_STATUS = 5'd7;
  localparam logic [4:0] INDEX_KEY_PREFIX = 5'd8;
  localparam logic [4:0] INDEX_KEY_CMD = 5'd9;
  localparam logic [4:0] INDEX_DISP = 5'd10;
  localparam logic [4:0] INDEX_ENTRY_CMD = 5'd12;
  localparam logic [4:0] INDEX_ENTRY_DATA_LO = 5'd13;
  localparam logic [4:0] INDEX_ENTRY_DATA_HI = 5'd14;
  localparam logic [4:0] INDEX_LOG_DATA0 = 5'd16;
  localparam logic [4:0] INDEX_LOG_DATA3 = 5'd19;
  localparam logic [4:0] INDEX_IRQ_STATUS = 5'd20;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    LOG_ISSUE,
    LOG_DATA,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        fabric_reset_seen;
  logic        armed;

  logic [4:0]  index;
  logic        write;
  logic [31:0] wdata;

  logic        execute_write;
  logic        execute_read;
  logic        command_register;
  logic        refused;
  logic        log_register;
  logic        write_control;
  logic        write_floor;
  logic        write_learn;
  logic        write_key_prefix;
  logic        config_clk;
  logic [3:0]  shift_written;
  logic        irq_enable;
  logic [31:0] key_prefix_register;

  logic [3:0]  sweep;
  logic [3:0]  overrun_pulse;
  logic [7:0]  overrun_count [4];
  logic        dropped_sticky;
  logic        overrun_sticky;
  logic [2:0]  irq_status;
  logic [31:0] read_value;

  // crossings from the fabric domain
  sync_bit u_request_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  sync_bit u_fabric_reset_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (fabric_reset),
    .data_out (fabric_reset_seen)
  );

  // a request counts only after it has been seen low since the core reset,
  // so a request left high across the reset is never served
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      core_up <= 1'b0;
    end else begin
      armed <= armed | !request_seen;
      core_up <= armed;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      log_read <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (armed && request_seen && !fabric_reset_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (execute_read && log_register) begin
            log_read <= 1'b1;
            state <= LOG_ISSUE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        LOG_ISSUE: begin
          log_read <= 1'b0;
          state <= LOG_DATA;
        end
        LOG_DATA: begin
          acknowledge <= 1'b1;
          state <= ACKNOWLEDGE;
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the bundle is stable while the request is high, so it is taken only
  // under the synchronized request
  always_ff @(posedge clk) begin
    if (state == IDLE && armed && request_seen && !fabric_reset_seen) begin
      index <= bundle_index;
      write <= bundle_write;
      wdata <= bundle_wdata;
    end
  end

  // response bundle, stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_rdata <= execute_read ? read_value : '0;
      response_error <= refused;
    end else if (state == LOG_DATA) begin
      response_rdata <= log_rdata;
      response_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      log_word <= index[1:0];
      log_pop <= (index == INDEX_LOG_DATA3);
    end
  end

  // decode
  assign execute_write = (state == EXECUTE) & write;
  assign execute_read = (state == EXECUTE) & !write;
  assign log_register = (index >= INDEX_LOG_DATA0) & (index <= INDEX_LOG_DATA3);
  assign command_register = (index == INDEX_KEY_CMD) | (index == INDEX_ENTRY_CMD) | (index == INDEX_ENTRY_DATA_LO) | (index == INDEX_ENTRY_DATA_HI);
  assign refused = write & command_register & command_busy;

  assign write_control = execute_write & (index == INDEX_CONTROL);
  assign write_floor = execute_write & (index == INDEX_FLOOR);
  assign write_learn = execute_write & (index == INDEX_LEARN);
  assign write_key_prefix = execute_write & (index == INDEX_KEY_PREFIX);

  // op 3 of either command register does nothing
  assign key_start = execute_write & (index == INDEX_KEY_CMD) & !command_busy & (wdata[13:12] != 2'd3);
  assign key_op = wdata[13:12];
  assign key_slot = wdata[8:0];
  assign key_alarm = wdata[19:16];
  assign key_prefix = key_prefix_register;

  assign entry_start = execute_write & (index == INDEX_ENTRY_CMD) & !command_busy & (wdata[13:12] != 2'd3);
  assign entry_op = wdata[13:12];
  assign entry_index = wdata[9:0];
  assign entry_slice = wdata[11:10];
  assign entry_write_low = execute_write & (index == INDEX_ENTRY_DATA_LO) & !command_busy;
  assign entry_write_high = execute_write & (index == INDEX_ENTRY_DATA_HI) & !command_busy;
  assign entry_wdata = wdata;

  // configuration registers
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reset | write_control | write_floor | write_learn | write_key_prefix),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_comb begin
    if (wdata[11:8] < SHIFT_MIN) begin
      shift_written = SHIFT_MIN;
    end else if (wdata[11:8] > SHIFT_MAX) begin
      shift_written = SHIFT_MAX;
    end else begin
      shift_written = wdata[11:8];
    end
  end

  always_ff @(posedge config_clk) begin
    if (reset) begin
      k2 <= K2_RESET;
      shift <= SHIFT_RESET;
      irq_enable <= 1'b0;
    end else if (write_control) begin
      k2 <= wdata[7:0];
      shift <= shift_written;
      irq_enable <= wdata[12];
    end
  end

  always_ff @(posedge config_clk) begin
    if (reset) begin
      floor <= FLOOR_RESET;
    end else if (write_floor) begin
      floor <= wdata;
    end
  end

  always_ff @(posedge config_clk) begin
    if (reset) begin
      learn <= LEARN_RESET;
    end else if (write_learn) begin
      learn <= wdata[11:0];
    end
  end

  always_ff @(posedge config_clk) begin
    if (reset) begin
      key_prefix_register <= '0;
    end else if (write_key_prefix) begin
      key_prefix_register <= wdata;
    end
  end

  // displacement write toward the lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_write <= 1'b0;
    end else begin
      disp_write <= execute_write & (index == INDEX_DISP);
    end
  end

  always_ff @(posedge clk) begin
    disp_group <= wdata[7:0];
    disp_value <= wdata[14:8];
  end

  // slice status and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep <= '0;
      overrun_pulse <= '0;
    end else begin
      sweep <= status_busy;
      overrun_pulse <= status_overrun;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_overrun
    always_ff @(posedge clk) begin
      if (reset) begin
        overrun_count[slice] <= '0;
      end else if (overrun_pulse[slice] && overrun_count[slice] != '1) begin
        overrun_count[slice] <= overrun_count[slice] + 8'd1;
      end
    end
  end

  // a cause in the cycle of the clearing write sets its bit again
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_sticky <= 1'b0;
      overrun_sticky <= 1'b0;
      core_irq <= 1'b0;
    end else begin
      if (log_drop) begin
        dropped_sticky <= 1'b1;
      end else if (execute_write && index == INDEX_IRQ_STATUS && wdata[1]) begin
        dropped_sticky <= 1'b0;
      end
      if (|overrun_pulse) begin
        overrun_sticky <= 1'b1;
      end else if (execute_write && index == INDEX_IRQ_STATUS && wdata[2]) begin
        overrun_sticky <= 1'b0;
      end
      core_irq <= irq_enable & (|irq_status);
    end
  end

  assign irq_status = {overrun_sticky, dropped_sticky, log_count != '0};

  // register read
  always_comb begin
    case (index)
      INDEX_CONTROL: read_value = {19'b0, irq_enable, shift, k2};
      INDEX_FLOOR: read_value = floor;
      INDEX_LEARN: read_value = {20'b0, learn};
      INDEX_STATUS: read_value = {27'b0, sweep, command_busy};
      INDEX_WINDOW: read_value = window;
      INDEX_OVERRUN: read_value = {overrun_count[3], overrun_count[2], overrun_count[1], overrun_count[0]};
      INDEX_LOG_STATUS: read_value = {log_dropped, 7'b0, log_count};
      INDEX_KEY_PREFIX: read_value = key_prefix_register;
      INDEX_ENTRY_DATA_LO: read_value = entry_data[31:0];
      INDEX_ENTRY_DATA_HI: read_value = entry_data[63:32];
      INDEX_IRQ_STATUS: read_value = {29'b0, irq_status};
      default: read_value = '0;
    endcase
  end

endmodule
