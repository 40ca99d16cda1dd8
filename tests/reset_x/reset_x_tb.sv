`timescale 1ns / 1ps

module reset_x_tb;

  localparam int LATENCY = 10;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 60;
  localparam int SWEEP_CYCLES = 200;
  localparam int OUTPUTS = 26;

  logic        core_clk;
  logic        core_rst_n;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  logic        in_valid;
  logic [63:0] in_desc;
  logic        out_valid;
  logic [63:0] out_desc;
  logic        out_alarm;
  logic        out_tracked;
  logic        window_tick;

  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        ahb_irq;

  anomaly_detector dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_desc      (in_desc),
    .out_valid    (out_valid),
    .out_desc     (out_desc),
    .out_alarm    (out_alarm),
    .out_tracked  (out_tracked),
    .window_tick  (window_tick),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .ahb_irq      (ahb_irq)
  );

  // clocks, the fabric clock offset so that no edges meet
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // control outputs, sampled in the middle of their own clock's cycle
  logic [OUTPUTS-1:0] sampled;
  logic [OUTPUTS-1:0] is_core;
  string              names [OUTPUTS];
  int                 samples [OUTPUTS];
  int                 unknown [OUTPUTS];
  int                 first_unknown [OUTPUTS];

  assign sampled[0] = out_valid;
  assign sampled[1] = out_alarm;
  assign sampled[2] = out_tracked;
  assign sampled[3] = ahb_readyout;
  assign sampled[4] = ahb_resp;
  assign sampled[5] = ahb_irq;

  assign sampled[6] = dut.u_slice0.mark_alarm;
  assign sampled[7] = dut.u_slice0.record_valid;
  assign sampled[8] = dut.u_slice0.host_done;
  assign sampled[9] = dut.u_slice0.status_busy;
  assign sampled[10] = dut.u_slice0.status_overrun;
  assign sampled[11] = dut.u_slice1.mark_alarm;
  assign sampled[12] = dut.u_slice1.record_valid;
  assign sampled[13] = dut.u_slice1.host_done;
  assign sampled[14] = dut.u_slice1.status_busy;
  assign sampled[15] = dut.u_slice1.status_overrun;
  assign sampled[16] = dut.u_slice2.mark_alarm;
  assign sampled[17] = dut.u_slice2.record_valid;
  assign sampled[18] = dut.u_slice2.host_done;
  assign sampled[19] = dut.u_slice2.status_busy;
  assign sampled[20] = dut.u_slice2.status_overrun;
  assign sampled[21] = dut.u_slice3.mark_alarm;
  assign sampled[22] = dut.u_slice3.record_valid;
  assign sampled[23] = dut.u_slice3.host_done;
  assign sampled[24] = dut.u_slice3.status_busy;
  assign sampled[25] = dut.u_slice3.status_overrun;

  initial begin
    names[0] = "out_valid";
    names[1] = "out_alarm";
    names[2] = "out_tracked";
    names[3] = "ahb_readyout";
    names[4] = "ahb_resp";
    names[5] = "ahb_irq";
    for (int slice = 0; slice < 4; slice++) begin
      names[6 + 5 * slice] = $sformatf("u_slice%0d.mark_alarm", slice);
      names[7 + 5 * slice] = $sformatf("u_slice%0d.record_valid", slice);
      names[8 + 5 * slice] = $sformatf("u_slice%0d.host_done", slice);
      names[9 + 5 * slice] = $sformatf("u_slice%0d.status_busy", slice);
      names[10 + 5 * slice] = $sformatf("u_slice%0d.status_overrun", slice);
    end
    is_core = '1;
    is_core[5:3] = '0;
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
  end

  logic checking;
  int   core_cycle;

  task automatic sample(input logic core_side);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (is_core[index] == core_side) begin
        samples[index]++;
        if (sampled[index] !== 1'b0 && sampled[index] !== 1'b1) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = core_cycle;
          end
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      sample(1'b1);
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      sample(1'b0);
    end
  end

  // descriptors leave exactly LATENCY cycles after they enter, and miss
  logic        sent_valid [1024];
  logic [63:0] sent_desc [1024];
  int          first_cycle;
  int          departures;
  int          mismatches;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (checking) begin
      if (first_cycle < 0) begin
        first_cycle = core_cycle;
      end
      sent_valid[core_cycle] = in_valid;
      sent_desc[core_cycle] = in_desc;
      if (core_cycle - LATENCY >= first_cycle) begin
        if (out_valid !== sent_valid[core_cycle - LATENCY]) begin
          mismatches++;
          $display("error: cycle %0d out_valid %b, expected %b", core_cycle, out_valid, sent_valid[core_cycle - LATENCY]);
        end else if (out_valid === 1'b1) begin
          departures++;
          if (out_tracked !== 1'b0 || out_alarm !== 1'b0 || out_desc !== sent_desc[core_cycle - LATENCY]) begin
            mismatches++;
            $display("error: cycle %0d out_tracked %b out_alarm %b out_desc %h, expected 0 0 %h",
                     core_cycle, out_tracked, out_alarm, out_desc, sent_desc[core_cycle - LATENCY]);
          end
        end
      end
    end
  end

  // sweeps after the tick
  int busy_cycles [4];

  always @(posedge core_clk) begin
    if (checking) begin
      busy_cycles[0] += int'(dut.u_slice0.status_busy === 1'b1);
      busy_cycles[1] += int'(dut.u_slice1.status_busy === 1'b1);
      busy_cycles[2] += int'(dut.u_slice2.status_busy === 1'b1);
      busy_cycles[3] += int'(dut.u_slice3.status_busy === 1'b1);
    end
  end

  // descriptors with known fields
  logic [63:0] pattern [8];

  initial begin
    pattern[0] = {32'h0a01_0200, 8'd6, 8'h02, 16'd64};
    pattern[1] = {32'hc0a8_0100, 8'd6, 8'h10, 16'd1500};
    pattern[2] = {32'h0a01_0200, 8'd17, 8'h00, 16'd512};
    pattern[3] = {32'hac10_0000, 8'd1, 8'h00, 16'd84};
    pattern[4] = {32'hffff_ff00, 8'd6, 8'h12, 16'd60};
    pattern[5] = {32'h0000_0000, 8'd47, 8'h00, 16'd9000};
    pattern[6] = {32'h0a01_0200, 8'd6, 8'h02, 16'd64};
    pattern[7] = {32'h1234_5600, 8'd17, 8'h00, 16'd128};
  end

  // stimulus
  // Every data input stays unknown. in_valid and window_tick are held low
  // instead, because an unknown valid or tick is traffic and not a reset fault.
  initial begin
    checking = 1'b0;
    core_cycle = 0;
    first_cycle = -1;
    for (int slice = 0; slice < 4; slice++) begin
      busy_cycles[slice] = 0;
    end
    departures = 0;
    mismatches = 0;
    core_rst_n = 1'bx;
    fabric_rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    in_valid = 1'b0;
    in_desc = 'x;
    window_tick = 1'b0;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_ready = 1'b1;
    ahb_addr = 'x;
    ahb_write = 1'bx;
    ahb_size = 'x;
    ahb_burst = 'x;
    ahb_prot = 'x;
    ahb_wdata = 'x;

    // both resets at the minimum length, released together
    #4.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #20.0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge core_clk);

    for (int index = 0; index < 8; index++) begin
      @(negedge core_clk);
      in_valid = 1'b1;
      in_desc = pattern[index];
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_desc = 'x;
    repeat (3) @(negedge core_clk);
    in_valid = 1'b1;
    in_desc = pattern[3];
    @(negedge core_clk);
    in_valid = 1'b0;
    in_desc = 'x;

    repeat (TAIL_CYCLES) @(negedge core_clk);

    // one tick, so every slice runs a sweep over its untracked entries
    window_tick = 1'b1;
    @(negedge core_clk);
    window_tick = 1'b0;
    repeat (SWEEP_CYCLES) @(negedge core_clk);
    checking = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0 || unknown[index] != 0) begin
        failed++;
      end
      if (unknown[index] != 0) begin
        $display("output %-26s %s  unknown in %0d of %0d samples, first in core cycle %0d", names[index],
                 is_core[index] ? "core_clk  " : "fabric_clk", unknown[index], samples[index], first_unknown[index]);
      end else begin
        $display("output %-26s %s  known in %0d of %0d samples", names[index],
                 is_core[index] ? "core_clk  " : "fabric_clk", samples[index], samples[index]);
      end
    end
    if (departures != 9 || mismatches != 0) begin
      failed++;
    end
    $display("descriptors 9 sent, %0d left as misses after %0d cycles, %0d mismatches", departures, LATENCY, mismatches);
    for (int slice = 0; slice < 4; slice++) begin
      if (busy_cycles[slice] == 0) begin
        failed++;
      end
    end
    $display("sweeps after 1 tick, busy cycles %0d %0d %0d %0d", busy_cycles[0], busy_cycles[1], busy_cycles[2],
             busy_cycles[3]);
    $display("bench %s", failed == 0 ? "PASS" : "FAIL");
  endtask

endmodule
