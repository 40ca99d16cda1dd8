module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && (^addr_in) !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && (^addr_in) !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule
