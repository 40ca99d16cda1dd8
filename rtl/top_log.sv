module top_log
  import anomaly_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [3:0]  record_valid,
  input  logic [97:0] record_data [4],
  output logic [3:0]  record_ready,

  input  logic [15:0] window_low,

  input  logic        host_read,
  input  logic [1:0]  host_word,
  input  logic        host_pop,
  output logic [31:0] host_rdata,

  output logic [8:0]  count,
  output logic [15:0] dropped,
  output logic        drop
);

  logic [3:0]  recent;
  logic [3:0]  eligible;
  logic [3:0]  grant;
  logic [1:0]  grant_slice;
  logic [1:0]  priority_slice;
  logic        accept;

  logic        staging_valid;
  logic        staging_clk;
  logic [1:0]  staging_slice;
  logic [97:0] staging_record;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        full;
  logic        write;
  logic        pop;

  logic [31:0] word [4];
  logic [63:0] read_data [2];
  logic [1:0]  read_word;
  logic        read_empty;

  // a slice shows a taken record for two more cycles, because it sees
  // record_ready through its port register
  assign eligible = record_valid & ~recent;

  // the staging register is free or empties in this cycle
  assign accept = !staging_valid | !host_read;

  // round robin from the slice after the last grant
  always_comb begin
    grant = '0;
    grant_slice = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[2'(priority_slice + 2'(offset))]) begin
        grant = 4'b0001 << (priority_slice + 2'(offset));
        grant_slice = priority_slice + 2'(offset);
      end
    end
    if (!accept) begin
      grant = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_ready <= '0;
      recent <= '0;
      priority_slice <= '0;
    end else begin
      record_ready <= grant;
      recent <= grant | record_ready;
      if (|grant) begin
        priority_slice <= grant_slice + 2'd1;
      end
    end
  end

  // staging register
  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_slice <= grant_slice;
    staging_record <= record_data[grant_slice];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_valid <= 1'b0;
    end else if (|grant) begin
      staging_valid <= 1'b1;
    end else if (!host_read) begin
      staging_valid <= 1'b0;
    end
  end

  // record words as the host reads them
  assign word[0] = {1'b1, staging_record[RECORD_ALARM], staging_slice, staging_record[RECORD_CLASS_LSB +: 2], staging_record[RECORD_PREFIX_LSB +: 7], 3'b000, window_low};
  assign word[1] = {staging_record[RECORD_BYTES_LSB + 32 +: 8], staging_record[RECORD_PACKETS_LSB +: PACKETS_WIDTH]};
  assign word[2] = staging_record[RECORD_BYTES_LSB +: 32];
  assign word[3] = {8'b0, staging_record[RECORD_MEAN_LSB +: RECORD_MEAN_WIDTH]};

  // the host read takes the port first
  assign full = count[8];
  assign write = staging_valid & !host_read & !full;
  assign pop = host_read & host_pop & (count != '0);

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    sram_256x64 u_log (
      .clk          (clk),
      .enable       (host_read | write),
      .write_enable (!host_read),
      .address      (host_read ? read_pointer : write_pointer),
      .write_data   ({word[2 * macro + 1], word[2 * macro]}),
      .read_data    (read_data[macro])
    );
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      dropped <= '0;
      drop <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 8'd1;
      end
      count <= count + 9'(write) - 9'(pop);
      drop <= staging_valid & !host_read & full;
      if (staging_valid && !host_read && full && dropped != '1) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // host read data, zero when the log was empty at the read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_empty <= 1'b1;
    end else if (host_read) begin
      read_empty <= (count == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (host_read) begin
      read_word <= host_word;
    end
  end

  always_comb begin
    case (read_word)
      2'd0: host_rdata = read_data[0][31:0];
      2'd1: host_rdata = read_data[0][63:32];
      2'd2: host_rdata = read_data[1][31:0];
      default: host_rdata = read_data[1][63:32];
    endcase
    if (read_empty) begin
      host_rdata = '0;
    end
  end

endmodule
