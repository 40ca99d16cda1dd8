// each level uses only part of the package
/* verilator lint_off UNUSEDPARAM */
package anomaly_pkg;

  // descriptor fields
  localparam int DESC_WIDTH = 64;
  localparam int DESC_PREFIX_LSB = 32;
  localparam int DESC_PROTOCOL_LSB = 24;
  localparam int DESC_FLAGS_LSB = 16;
  localparam int DESC_LENGTH_LSB = 0;
  localparam int PREFIX_WIDTH = 32;
  localparam int PROTOCOL_WIDTH = 8;
  localparam int FLAGS_WIDTH = 8;
  localparam int LENGTH_WIDTH = 16;

  // classes
  localparam int CLASS_WIDTH = 2;
  localparam int CLASS_COUNT = 4;
  localparam logic [1:0] CLASS_SYN = 2'd0;
  localparam logic [1:0] CLASS_TCP = 2'd1;
  localparam logic [1:0] CLASS_UDP = 2'd2;
  localparam logic [1:0] CLASS_OTHER = 2'd3;
  localparam logic [7:0] PROTOCOL_TCP = 8'd6;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam int TCP_FLAG_SYN = 1;
  localparam int TCP_FLAG_ACK = 4;

  // key table and slice sizes
  localparam int SLICE_COUNT = 4;
  localparam int SET_WIDTH = 7;
  localparam int SET_COUNT = 128;
  localparam int ENTRY_WIDTH = SET_WIDTH + CLASS_WIDTH;
  localparam int ENTRY_COUNT = SET_COUNT * CLASS_COUNT;

  // counter word
  localparam int PACKETS_WIDTH = 24;
  localparam int BYTES_WIDTH = 40;
  localparam int COUNTER_WIDTH = PACKETS_WIDTH + BYTES_WIDTH;

  // baseline words
  localparam int MEAN_WIDTH = 48;
  localparam int MEAN_FRACTION = 24;
  localparam int LEARN_WIDTH = 12;
  localparam int VARIANCE_WIDTH = 64;
  localparam int VARIANCE_FRACTION = 16;
  localparam int DEVIATION_WIDTH = 32;

  // host operations on a slice
  localparam int HOST_OP_WIDTH = 3;
  localparam int HOST_INDEX_WIDTH = 10;
  localparam logic [2:0] HOST_INIT_CLEAR = 3'd0;
  localparam logic [2:0] HOST_INIT_KEEP = 3'd1;
  localparam logic [2:0] HOST_UNTRACK = 3'd2;
  localparam logic [2:0] HOST_READ_WORD = 3'd3;
  localparam logic [2:0] HOST_WRITE_WORD = 3'd4;
  localparam logic [2:0] HOST_READ_STATE = 3'd5;

  // configuration widths and reset values
  localparam int K2_WIDTH = 8;
  localparam int SHIFT_WIDTH = 4;
  localparam int FLOOR_WIDTH = 32;
  localparam logic [7:0] K2_RESET = 8'd9;
  localparam logic [3:0] SHIFT_RESET = 4'd4;
  localparam logic [31:0] FLOOR_RESET = 32'd1;
  localparam logic [11:0] LEARN_RESET = 12'd16;
  localparam logic [3:0] SHIFT_MIN = 4'd1;
  localparam logic [3:0] SHIFT_MAX = 4'd10;

  // record layout
  localparam int RECORD_WIDTH = 98;
  localparam int RECORD_ALARM = 97;
  localparam int RECORD_CLASS_LSB = 95;
  localparam int RECORD_PREFIX_LSB = 88;
  localparam int RECORD_PACKETS_LSB = 64;
  localparam int RECORD_BYTES_LSB = 24;
  localparam int RECORD_MEAN_LSB = 0;
  localparam int RECORD_MEAN_WIDTH = 24;

  // descriptor latency in core cycles
  localparam int THROUGH_LATENCY = 10;
  localparam int MARK_LATENCY = 2;

endpackage
/* verilator lint_on UNUSEDPARAM */
