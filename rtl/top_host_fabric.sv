module top_host_fabric (
  input  logic        clk,
  input  logic        reset,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,
  output logic        ahb_irq,

  output logic        request,
  output logic [4:0]  bundle_index,
  output logic        bundle_write,
  output logic [31:0] bundle_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_up,
  input  logic        core_irq
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    REQUEST,
    ERROR
  } state_t;

  state_t      state;
  logic        acknowledge_seen;
  logic        core_up_seen;
  logic        irq_seen;

  logic        transfer;
  logic [9:0]  word;
  logic        status_register;
  logic        core_register;
  logic        legal;

  // crossings from the core domain
  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_bit u_core_up_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (core_up),
    .data_out (core_up_seen)
  );

  sync_bit u_irq_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (core_irq),
    .data_out (irq_seen)
  );

  // address phase decode
  assign transfer = ahb_sel & ahb_trans[1] & ahb_ready;
  assign word = ahb_addr[11:2];
  assign status_register = (word == 10'd0);
  assign core_register = (word >= 10'd1 && word <= 10'd10) || (word >= 10'd12 && word <= 10'd14) || (word >= 10'd16 && word <= 10'd20);
  assign legal = (ahb_size == 3'd2) & (ahb_addr[1:0] == 2'b00) & (status_register | core_register);

  // transfer sequence; the request rises only after the acknowledge of the
  // previous transfer is seen low
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b0;
          if (transfer && !legal) begin
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b1;
            state <= ERROR;
          end else if (transfer && core_register) begin
            ahb_readyout <= 1'b0;
            state <= DATA;
          end
        end
        DATA: begin
          state <= WAIT;
        end
        WAIT: begin
          if (!core_up_seen) begin
            ahb_resp <= 1'b1;
            state <= ERROR;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!core_up_seen) begin
            request <= 1'b0;
            ahb_resp <= 1'b1;
            state <= ERROR;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            if (response_error) begin
              ahb_resp <= 1'b1;
              state <= ERROR;
            end else begin
              ahb_readyout <= 1'b1;
              state <= IDLE;
            end
          end
        end
        ERROR: begin
          ahb_readyout <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bundle to the core domain, stable while the request is high
  always_ff @(posedge clk) begin
    if (state == IDLE && transfer) begin
      bundle_index <= word[4:0];
      bundle_write <= ahb_write;
    end
    if (state == DATA) begin
      bundle_wdata <= ahb_wdata;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (state == IDLE && transfer && status_register) begin
      ahb_rdata <= {31'b0, core_up_seen};
    end else if (state == REQUEST && acknowledge_seen) begin
      ahb_rdata <= response_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= irq_seen;
    end
  end

endmodule
