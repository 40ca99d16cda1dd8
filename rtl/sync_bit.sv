module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // only the first stage is reset, so nothing sits between the two flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_stage <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= first_stage;
  end

endmodule
