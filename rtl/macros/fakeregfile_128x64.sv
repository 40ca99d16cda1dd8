module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // masked write, mask bits active high
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in) !== 1'bx) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wmask_in[bit_index] === 1'b1) begin
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
        end else if (wmask_in[bit_index] !== 1'b0) begin
          memory[waddr_in][bit_index] <= 1'bx;
        end
      end
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 128; word++) begin
        memory[word] <= 'x;
      end
    end
  end

  // one-cycle read; a read of the word written at the same edge is undefined
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && (^raddr_in) !== 1'bx) begin
      if (wen_in !== 1'b0 && (waddr_in === raddr_in || (^waddr_in) === 1'bx)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
