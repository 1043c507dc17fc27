module clk_div8 (
  input  logic clk,
  input  logic rst_n,
  output logic llr_clk,
  output logic llr_launch
);

  logic [2:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      llr_clk <= 1'b0;
    end else begin
      count <= count + 3'd1;
      llr_clk <= ~count[2];
    end
  end

  // the edge that ends this cycle raises llr_clk
  assign llr_launch = (count == 3'd0);

endmodule
