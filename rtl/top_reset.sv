module top_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       fabric_clk,
  input  logic       fabric_rst_n,
  output logic       core_reset_ingress,
  output logic       core_reset_dispatch,
  output logic       core_reset_log,
  output logic       core_reset_host,
  output logic       core_reset_window,
  output logic [3:0] slice_rst_n,
  output logic       fabric_reset
);

  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  // core domain
  sync_bit u_core_sync (
    .clk      (core_clk),
    .reset_n  (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_rst_sync_n)
  );

  // one register per unit and per slice, placed beside its loads, and kept so
  // that synthesis does not merge the copies back into one flop
  (* keep *) always_ff @(posedge core_clk) begin
    core_reset_ingress <= !core_rst_sync_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    core_reset_dispatch <= !core_rst_sync_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    core_reset_log <= !core_rst_sync_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    core_reset_host <= !core_rst_sync_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    core_reset_window <= !core_rst_sync_n;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    (* keep *) always_ff @(posedge core_clk) begin
      slice_rst_n[slice] <= core_rst_sync_n;
    end
  end

  // fabric domain
  sync_bit u_fabric_sync (
    .clk      (fabric_clk),
    .reset_n  (1'b1),
    .data_in  (fabric_rst_n),
    .data_out (fabric_rst_sync_n)
  );

  always_ff @(posedge fabric_clk) begin
    fabric_reset <= !fabric_rst_sync_n;
  end

endmodule
