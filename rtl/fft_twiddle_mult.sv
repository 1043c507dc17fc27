module fft_twiddle_mult #(
  parameter int NUM_MULT = 3
) (
  input  logic             clk,
  input  logic             inverse,
  input  logic             entry_valid,
  input  logic             entry_second,
  input  logic [2:0][17:0] operand_re,
  input  logic [2:0][17:0] operand_im,
  input  logic [2:0][12:0] twiddle_re,
  input  logic [2:0][12:0] twiddle_im,
  input  logic [17:0]      direct_re,
  input  logic [17:0]      direct_im,
  output logic [3:0][17:0] result_re,
  output logic [3:0][17:0] result_im
);

  logic [2:0][17:0] direct_delay_re;
  logic [2:0][17:0] direct_delay_im;

  // point 0 takes no product
  always_ff @(posedge clk) begin
    direct_delay_re[0] <= direct_re;
    direct_delay_im[0] <= direct_im;
    direct_delay_re[1] <= direct_delay_re[0];
    direct_delay_im[1] <= direct_delay_im[0];
    direct_delay_re[2] <= direct_delay_re[1];
    direct_delay_im[2] <= direct_delay_im[1];
  end

  assign result_re[0] = direct_delay_re[2];
  assign result_im[0] = direct_delay_im[2];

  if (NUM_MULT == 3) begin : gen_three

    logic [2:0][17:0] product_re;
    logic [2:0][17:0] product_im;
    logic [2:0][17:0] hold_re;
    logic [2:0][17:0] hold_im;

    for (genvar lane = 0; lane < 3; lane++) begin : gen_lane
      fft_complex_mult u_mult (
        .clk        (clk),
        .inverse    (inverse),
        .operand_re (operand_re[lane]),
        .operand_im (operand_im[lane]),
        .twiddle_re (twiddle_re[lane]),
        .twiddle_im (twiddle_im[lane]),
        .product_re (product_re[lane]),
        .product_im (product_im[lane])
      );
    end

    always_ff @(posedge clk) begin
      hold_re <= product_re;
      hold_im <= product_im;
    end

    assign result_re[3:1] = hold_re;
    assign result_im[3:1] = hold_im;

  end else begin : gen_two

    // a first butterfly (A) takes products 1 and 2 in its own cycle and 3 in the next,
    // a second one (B) takes product 1 beside that and 2 and 3 in the cycle after
    logic             previous_valid;
    logic             previous_second;
    logic [1:0][17:0] previous_operand_re;
    logic [1:0][17:0] previous_operand_im;
    logic [1:0][12:0] previous_twiddle_re;
    logic [1:0][12:0] previous_twiddle_im;
    logic [1:0][17:0] select_operand_re;
    logic [1:0][17:0] select_operand_im;
    logic [1:0][12:0] select_twiddle_re;
    logic [1:0][12:0] select_twiddle_im;
    logic [1:0][17:0] product_re;
    logic [1:0][17:0] product_im;
    logic [1:0][17:0] hold_re;
    logic [1:0][17:0] hold_im;
    logic [2:0]       second_delay;

    always_ff @(posedge clk) begin
      previous_valid <= entry_valid;
      previous_second <= entry_second;
      previous_operand_re <= operand_re[2:1];
      previous_operand_im <= operand_im[2:1];
      previous_twiddle_re <= twiddle_re[2:1];
      previous_twiddle_im <= twiddle_im[2:1];
    end

    // operand select
    always_comb begin
      if (entry_valid && !entry_second) begin
        select_operand_re = operand_re[1:0];
        select_operand_im = operand_im[1:0];
        select_twiddle_re = twiddle_re[1:0];
        select_twiddle_im = twiddle_im[1:0];
      end else if (entry_valid || (previous_valid && !previous_second)) begin
        select_operand_re = {operand_re[0], previous_operand_re[1]};
        select_operand_im = {operand_im[0], previous_operand_im[1]};
        select_twiddle_re = {twiddle_re[0], previous_twiddle_re[1]};
        select_twiddle_im = {twiddle_im[0], previous_twiddle_im[1]};
      end else begin
        select_operand_re = previous_operand_re;
        select_operand_im = previous_operand_im;
        select_twiddle_re = previous_twiddle_re;
        select_twiddle_im = previous_twiddle_im;
      end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
      fft_complex_mult u_mult (
        .clk        (clk),
        .inverse    (inverse),
        .operand_re (select_operand_re[lane]),
        .operand_im (select_operand_im[lane]),
        .twiddle_re (select_twiddle_re[lane]),
        .twiddle_im (select_twiddle_im[lane]),
        .product_re (product_re[lane]),
        .product_im (product_im[lane])
      );
    end

    always_ff @(posedge clk) begin
      hold_re <= product_re;
      hold_im <= product_im;
      second_delay <= {second_delay[1:0], entry_second};
    end

    // gather the three products of the butterfly that entered three cycles ago
    always_comb begin
      if (second_delay[2]) begin
        result_re[1] = hold_re[1];
        result_im[1] = hold_im[1];
        result_re[2] = product_re[0];
        result_im[2] = product_im[0];
        result_re[3] = product_re[1];
        result_im[3] = product_im[1];
      end else begin
        result_re[1] = hold_re[0];
        result_im[1] = hold_im[0];
        result_re[2] = hold_re[1];
        result_im[2] = hold_im[1];
        result_re[3] = product_re[0];
        result_im[3] = product_im[0];
      end
    end

  end

endmodule
