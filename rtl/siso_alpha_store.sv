module siso_alpha_store (
  input  logic             clk,
  input  logic             write,
  input  logic [4:0]       write_entry,
  input  logic [3:0][13:0] write_metric,
  input  logic [1:0]       write_least,
  input  logic [4:0]       read_entry,
  output logic [3:0][13:0] read_metric
);

  // the least state of a normalized metric is zero, so an entry keeps its index and the other three
  logic [43:0] packed_metric;

  assign packed_metric[43:42] = write_least;
  assign packed_metric[41:28] = (write_least == 2'd3) ? write_metric[2] : write_metric[3];
  assign packed_metric[27:14] = (write_least >= 2'd2) ? write_metric[1] : write_metric[2];
  assign packed_metric[13:0] = (write_least == 2'd0) ? write_metric[1] : write_metric[0];

  // entry 0 is never written and reads as the zero start metric
  logic [43:0] entry [1:31];

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_entry] <= packed_metric;
    end
  end

  logic [43:0] read_packed;
  logic [1:0]  read_least;
  logic [13:0] low;
  logic [13:0] middle;
  logic [13:0] high;

  always_comb begin
    read_packed = '0;
    for (int index = 1; index < 32; index++) begin
      if (read_entry == 5'(index)) begin
        read_packed = entry[index];
      end
    end
  end

  assign {read_least, high, middle, low} = read_packed;
  assign read_metric[0] = (read_least == 2'd0) ? 14'd0 : low;
  assign read_metric[1] = (read_least == 2'd0) ? low : (read_least == 2'd1) ? 14'd0 : middle;
  assign read_metric[2] = (read_least <= 2'd1) ? middle : (read_least == 2'd2) ? 14'd0 : high;
  assign read_metric[3] = (read_least == 2'd3) ? 14'd0 : high;

endmodule
