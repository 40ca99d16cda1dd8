module sweep_baseline
  import anomaly_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      mean_read_valid,
  input  logic [ENTRY_WIDTH-1:0]    mean_read_entry,

  input  logic                      variance_read_valid,
  input  logic [CLASS_WIDTH-1:0]    variance_read_class,
  input  logic [SET_WIDTH-1:0]      variance_read_prefix,

  input  logic                      mean_write_valid,
  input  logic [CLASS_WIDTH-1:0]    mean_write_class,
  input  logic [SET_WIDTH-1:0]      mean_write_prefix,
  input  logic [COUNTER_WIDTH-1:0]  mean_write_data,

  input  logic                      variance_write_valid,
  input  logic [CLASS_WIDTH-1:0]    variance_write_class,
  input  logic [SET_WIDTH-1:0]      variance_write_prefix,
  input  logic [VARIANCE_WIDTH-1:0] variance_write_data,

  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic [CLASS_COUNT-1:0]    access_classes,
  input  logic [7:0]                access_address,
  input  logic [COUNTER_WIDTH-1:0]  access_data,

  output logic [COUNTER_WIDTH-1:0]  read_data [CLASS_COUNT],
  output logic                      variance_pending
);

  logic [CLASS_COUNT-1:0] pending_valid;

  assign variance_pending = |pending_valid;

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

  for (genvar class_index = 0; class_index < CLASS_COUNT; class_index++) begin : g_macro
    logic                      read_mean;
    logic                      read_variance;
    logic                      write_mean;
    logic                      write_pending;
    logic                      host_access;
    logic                      enable_q;
    logic                      write_q;
    logic [7:0]                address_q;
    logic [COUNTER_WIDTH-1:0]  data_q;
    logic [SET_WIDTH-1:0]      pending_prefix;
    logic [VARIANCE_WIDTH-1:0] pending_data;

    // port register of the macro; the sweep's reads have fixed cycles and come
    // first, and a new variance word waits in its own register for a free cycle
    assign read_mean = mean_read_valid & (mean_read_entry[ENTRY_WIDTH-1:SET_WIDTH] == CLASS_WIDTH'(class_index));
    assign read_variance = variance_read_valid & (variance_read_class == CLASS_WIDTH'(class_index));
    assign write_mean = mean_write_valid & (mean_write_class == CLASS_WIDTH'(class_index));
    assign write_pending = pending_valid[class_index] & ~read_mean & ~read_variance & ~write_mean;
    assign host_access = access_valid & access_classes[class_index];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
      end else begin
        enable_q <= read_mean | read_variance | write_mean | write_pending | host_access;
        write_q <= ~read_mean & ~read_variance & (write_mean | write_pending | (host_access & access_write));
      end
    end

    // Address and data need not hold while the macro is idle, and the data
    // only matters for a write. Host accesses never meet a sweep.
    always_ff @(posedge clk) begin
      if (read_mean) begin
        address_q <= {mean_read_entry[SET_WIDTH-1:0], 1'b0};
      end else if (read_variance) begin
        address_q <= {variance_read_prefix, 1'b1};
      end else if (write_mean) begin
        address_q <= {mean_write_prefix, 1'b0};
      end else if (pending_valid[class_index]) begin
        address_q <= {pending_prefix, 1'b1};
      end else begin
        address_q <= access_address;
      end
      if (write_mean) begin
        data_q <= mean_write_data;
      end else if (pending_valid[class_index]) begin
        data_q <= pending_data;
      end else begin
        data_q <= access_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid[class_index] <= 1'b0;
      end else begin
        pending_valid[class_index] <= (variance_write_valid & (variance_write_class == CLASS_WIDTH'(class_index))) | (pending_valid[class_index] & ~write_pending);
      end
    end

    always_ff @(posedge clk) begin
      if (variance_write_valid & (variance_write_class == CLASS_WIDTH'(class_index))) begin
        pending_prefix <= variance_write_prefix;
        pending_data <= variance_write_data;
      end
    end

    sram_256x64 u_macro (
      .clk          (clk),
      .enable       (enable_q),
      .write_enable (write_q),
      .address      (address_q),
      .write_data   (data_q),
      .read_data    (read_data[class_index])
    );

    // a new variance word never finds the previous one still waiting, and a
    // host access never meets an access of the sweep
    always_ff @(posedge clk) begin
      if (rst_n & checking) begin
        assert (!(variance_write_valid & (variance_write_class == CLASS_WIDTH'(class_index)) & pending_valid[class_index] & ~write_pending));
        assert (!(host_access & (read_mean | read_variance | write_mean | pending_valid[class_index])));
      end
    end
  end

endmodule
