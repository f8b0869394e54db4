// Simulation model of the 256x64 single-port RAM macro.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // A write replaces the whole word. The read data after a write cycle is not
  // defined by the macro, so the model drives X until the next read.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {64{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
