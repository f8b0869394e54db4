// Register slice whose valid flag misses the reset.
module xprop_bad (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  output wire        in_ready,
  input  wire [7:0]  in_data,
  output reg         out_valid,
  input  wire        out_ready,
  output reg  [7:0]  out_data
);

  reg ready_q;

  always @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= 1'b1;
  end

  assign in_ready = ready_q & (!out_valid | out_ready);

  always @(posedge clk) begin
    if (in_valid && in_ready)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (in_valid && in_ready)
      out_data <= in_data;
  end

endmodule
