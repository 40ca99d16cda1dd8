`timescale 1ns/10ps

// sequential cells by their RVT names, to which the netlist's flavours are mapped.
// Flop outputs change in the nonblocking region, once every flop behind a clock gate has seen the edge.
// The kit's tables change them at once, so a flop behind a gate would take its neighbour's new value.

// scan flop; every drive is mapped to x1
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

// clock gate, transparent while the clock is low; every drive is mapped to x1
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
