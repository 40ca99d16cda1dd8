module log_order_tb;
  import anomaly_tb_pkg::*;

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
  logic        ahb_write;
  logic        ahb_ready;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic [2:0]  ahb_size;
  logic [2:0]  ahb_burst;
  logic [3:0]  ahb_prot;
  logic [31:0] ahb_wdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        ahb_irq;
  logic [31:0] ahb_rdata;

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
    .ahb_write    (ahb_write),
    .ahb_ready    (ahb_ready),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_irq      (ahb_irq),
    .ahb_rdata    (ahb_rdata)
  );

  // the design is the only slave on the bus
  assign ahb_ready = ahb_readyout;

  localparam int PREFIXES = 16;
  localparam int SLICE_RECORDS = PREFIXES * 4;

  real     period_ns;
  realtime core_half;
  longint  watchdog_ns;
  int      pop_during_sweep;
  int      errors;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_half = period_ns / 2.0 * 1ns;
    core_clk = 1'b0;
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3ns;
    forever begin
      fabric_clk = 1'b1;
      #1.25ns;
      fabric_clk = 1'b0;
      #1.25ns;
    end
  end

  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_desc = '0;
    window_tick = 1'b0;
    ahb_sel = 1'b0;
    ahb_write = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_size = 3'd2;
    ahb_burst = 3'd0;
    ahb_prot = 4'd0;
    ahb_wdata = '0;
  end

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // single transfers, driven and sampled at the falling edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waits;
    rdata = '0;
    @(negedge fabric_clk);
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr <= address;
    ahb_write <= write;
    @(negedge fabric_clk);
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_wdata <= wdata;
    waits = 0;
    while (ahb_readyout !== 1'b1) begin
      waits++;
      if (waits > 200) begin
        fail($sformatf("transfer to %h did not complete", address));
        return;
      end
      @(negedge fabric_clk);
    end
    rdata = ahb_rdata;
    if (ahb_resp !== 1'b0)
      fail($sformatf("%s of %h ended with ERROR", write ? "write" : "read", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, '0, data);
  endtask

  task automatic wait_command();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      reg_read(STATUS, status);
      if (!status[0])
        return;
    end
    fail("key command still busy");
  endtask

  // keys and descriptors
  function automatic int prefix_index(int number);
    return number * 5;
  endfunction

  function automatic logic [31:0] key_of(int way, int number);
    logic [31:0] prefix;
    prefix = {8'hA0 + 8'(way), 8'(number), 16'h5C00};
    prefix[6:0] = base_set(prefix) ^ 7'(prefix_index(number));
    return prefix;
  endfunction

  function automatic logic [15:0] length_of(int way, int number, int klass);
    return 16'(64 + way * 256 + number * 4 + klass);
  endfunction

  function automatic logic [63:0] desc_of(int way, int number, int klass);
    logic [7:0] protocol;
    logic [7:0] flags;
    protocol = klass < 2 ? 8'd6 : (klass == 2 ? 8'd17 : 8'd1);
    flags = klass == 0 ? 8'h02 : (klass == 1 ? 8'h10 : 8'h00);
    return make_desc(key_of(way, number), protocol, flags, length_of(way, number, klass));
  endfunction

  // log records
  int      logged [4];
  int      total;
  int      last_slice;
  fold_t   folded;
  bit      order_failed;
  string   order_text;

  task automatic pop_record(output bit present);
    logic [31:0] words [4];
    int slice_index;
    int klass;
    int prefix;
    int position;
    bit all_slices_left;
    reg_read(LOG_DATA0, words[0]);
    present = words[0][31];
    if (!present)
      return;
    for (int w = 1; w < 4; w++)
      reg_read(LOG_DATA0 + 12'(4 * w), words[w]);
    slice_index = int'(words[0][29:28]);
    klass = int'(words[0][27:26]);
    prefix = int'(words[0][25:19]);

    // round robin starts after the last grant. a slice can offer its next record from the second cycle after
    // its grant and its turn comes again in the fourth at the earliest, while its sweep makes a record every
    // second cycle. so until a slice runs out the grants take the slices in turn, and a host read only delays them.
    if (total < 12)
      order_text = {order_text, $sformatf(" %0d", slice_index)};
    all_slices_left = 1'b1;
    foreach (logged[s])
      all_slices_left &= logged[s] < SLICE_RECORDS;
    if (total > 0 && all_slices_left && slice_index != (last_slice + 1) % 4 && !order_failed) begin
      order_failed = 1'b1;
      fail($sformatf("log record %0d is from slice %0d, expected slice %0d after slice %0d in round robin (%s)",
                     total, slice_index, (last_slice + 1) % 4, last_slice, order_text));
    end

    position = logged[slice_index];
    if (position >= SLICE_RECORDS) begin
      fail($sformatf("log record %0d is slice %0d's record %0d, but it has only %0d", total, slice_index, position + 1,
                     SLICE_RECORDS));
    end else begin
      if (prefix != prefix_index(position / 4) || klass != position % 4)
        fail($sformatf("log record %0d of slice %0d is prefix %0d class %0d, expected prefix %0d class %0d", total,
                       slice_index, prefix, klass, prefix_index(position / 4), position % 4));
      else if (words[0][30] !== 1'b1 || words[0][18:16] !== 3'd0 || words[0][15:0] !== 16'd1 ||
               words[1][23:0] !== 24'd1 || words[3] !== {8'd0, folded.mean[47:24]} ||
               {words[1][31:24], words[2]} !== 40'(length_of(slice_index, position / 4, klass)))
        fail($sformatf("log record %0d of slice %0d prefix %0d class %0d reads %h %h %h %h", total, slice_index,
                       prefix, klass, words[0], words[1], words[2], words[3]));
    end
    logged[slice_index]++;
    last_slice = slice_index;
    total++;
  endtask

  initial begin
    logic [31:0] data;
    bit present;
    int popped;

    errors = 0;
    total = 0;
    last_slice = 0;
    order_failed = 1'b0;
    order_text = "log order";
    foreach (logged[s])
      logged[s] = 0;
    if (!$value$plusargs("pop_during_sweep=%d", pop_during_sweep))
      pop_during_sweep = 0;

    // reset
    #30ns;
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n <= 1'b1;
    data = '0;
    for (int i = 0; i < 100 && !data[0]; i++)
      reg_read(HOST_STATUS, data);
    if (!data[0])
      fail("HOST_STATUS.core_up never rose");

    // k2 0, shift 4, floor 1, learn 0
    reg_write(CONTROL, 32'h0000_0400);
    reg_write(FLOOR, 32'd1);
    reg_write(LEARN, 32'd0);
    folded = fold(24'd1, 48'd0, 64'd0, 12'd0, 8'd0, 4'd4, 32'd1);
    if (!folded.flag)
      fail("the fold does not flag one packet over an empty baseline");

    // the same prefix indices in every slice
    for (int i = 0; i < PREFIXES; i++)
      for (int way = 0; way < 4; way++) begin
        reg_write(KEY_PREFIX, key_of(way, i));
        reg_write(KEY_CMD, {18'd0, 2'(KEY_WRITE_CLEAR), 3'd0, 2'(way), 7'(prefix_index(i))});
        wait_command();
      end

    // one descriptor per entry
    for (int i = 0; i < PREFIXES; i++)
      for (int klass = 0; klass < 4; klass++)
        for (int way = 0; way < 4; way++) begin
          @(negedge core_clk);
          in_valid <= 1'b1;
          in_desc <= desc_of(way, i, klass);
        end
    @(negedge core_clk);
    in_valid <= 1'b0;
    in_desc <= '0;
    repeat (40)
      @(negedge core_clk);

    // tick
    window_tick <= 1'b1;
    @(negedge core_clk);
    window_tick <= 1'b0;
    repeat (10)
      @(negedge core_clk);
    reg_read(STATUS, data);
    if (data[4:1] !== 4'hF)
      fail($sformatf("STATUS %h after the tick, expected every slice sweeping", data));

    // sweep
    popped = 0;
    for (int i = 0; i < 2000 && data[4:1] != 0; i++) begin
      if (pop_during_sweep != 0) begin
        pop_record(present);
        if (present)
          popped++;
      end
      reg_read(STATUS, data);
    end
    if (data[4:1] != 0)
      fail($sformatf("sweeps did not end, STATUS %h", data));
    $display("%0d records popped during the sweep", popped);

    reg_read(LOG_STATUS, data);
    if (data !== 32'(4 * SLICE_RECORDS - popped))
      fail($sformatf("LOG_STATUS %h after the sweep, expected %0d records held and none dropped", data,
                     4 * SLICE_RECORDS - popped));

    // rest of the log
    for (int i = 0; i < 4 * SLICE_RECORDS + 1; i++) begin
      pop_record(present);
      if (!present)
        break;
    end
    for (int s = 0; s < 4; s++)
      if (logged[s] != SLICE_RECORDS)
        fail($sformatf("slice %0d logged %0d records, expected %0d", s, logged[s], SLICE_RECORDS));
    reg_read(LOG_STATUS, data);
    if (data !== 32'd0)
      fail($sformatf("LOG_STATUS %h after every record was popped", data));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = 100000;
    #(watchdog_ns * 1ns);
    $display("BENCH FAIL watchdog after %0d ns", watchdog_ns);
    $finish;
  end

endmodule
