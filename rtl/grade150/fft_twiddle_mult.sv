module fft_twiddle_mult #(
  parameter int NUM_MULT = 3
) (
  input  logic             clk,
  input  logic             inverse,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             ahead_valid,
  input  logic             ahead_second,
  input  logic [6:0]       ahead_step,
  input  logic             next_valid,
  input  logic             next_second,
  input  logic [6:0]       next_step,
  input  logic [2:0][17:0] forward_next_re,
  input  logic [2:0][17:0] forward_next_im,
  input  logic [2:0][17:0] inverse_next_re,
  input  logic [2:0][17:0] inverse_next_im,
  input  logic [2:0][17:0] forward_current_re,
  input  logic [2:0][17:0] forward_current_im,
  input  logic [2:0][17:0] inverse_current_re,
  input  logic [2:0][17:0] inverse_current_im,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [17:0]      direct_re,
  input  logic [17:0]      direct_im,
  output logic [3:0][17:0] result_re,
  output logic [3:0][17:0] result_im
);

  localparam int LANES = NUM_MULT == 3 ? 3 : 2;

  logic [2:0][17:0]       direct_delay_re;
  logic [2:0][17:0]       direct_delay_im;
  logic [LANES-1:0]       lane_inverse;
  logic [LANES-1:0][8:0]  exponent_next;
  logic [LANES-1:0][8:0]  exponent;
  logic [LANES-1:0][12:0] rom_re;
  logic [LANES-1:0][12:0] rom_im;
  logic [LANES-1:0][12:0] twiddle_re;
  logic [LANES-1:0][12:0] twiddle_im;
  logic [LANES-1:0][17:0] operand_next_re;
  logic [LANES-1:0][17:0] operand_next_im;
  logic [LANES-1:0][17:0] operand_re;
  logic [LANES-1:0][17:0] operand_im;
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0][17:0] product_next_re;
  logic [LANES-1:0][17:0] product_next_im;
  // verilator lint_on UNUSEDSIGNAL
  logic [LANES-1:0][17:0] product_re;
  logic [LANES-1:0][17:0] product_im;
  logic [2:0][17:0]       gather_re;
  logic [2:0][17:0]       gather_im;

  function automatic logic [8:0] multiple(input logic [6:0] step, input logic [1:0] point);
    return 9'(step) * 9'(point);
  endfunction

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
  assign result_re[3:1] = gather_re;
  assign result_im[3:1] = gather_im;

  // Each lane's twiddle exponent and operand choice are decided two cycles before its multiply
  // cycle, so that its ROM and operand select run from registers in the cycle before and the
  // multiply cycle starts at the twiddle and operand registers.
  always_ff @(posedge clk) begin
    lane_inverse <= {LANES{inverse}};
    exponent <= exponent_next;
    twiddle_re <= rom_re;
    twiddle_im <= rom_im;
    operand_re <= operand_next_re;
    operand_im <= operand_next_im;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    fft_twiddle_rom u_rom (
      .exponent   (exponent[lane]),
      .conjugate  (lane_inverse[lane]),
      .twiddle_re (rom_re[lane]),
      .twiddle_im (rom_im[lane])
    );

    fft_complex_mult u_mult (
      .clk             (clk),
      .operand_re      (operand_re[lane]),
      .operand_im      (operand_im[lane]),
      .twiddle_re      (twiddle_re[lane]),
      .twiddle_im      (twiddle_im[lane]),
      .product_next_re (product_next_re[lane]),
      .product_next_im (product_next_im[lane]),
      .product_re      (product_re[lane]),
      .product_im      (product_im[lane])
    );
  end

  if (NUM_MULT == 3) begin : gen_three

    // lane v - 1 takes point v of the butterfly in its multiply cycle
    always_comb begin
      for (int lane = 0; lane < 3; lane++) begin
        exponent_next[lane] = multiple(ahead_step, 2'(lane + 1));
        if (lane_inverse[lane]) begin
          operand_next_re[lane] = inverse_next_re[lane];
          operand_next_im[lane] = inverse_next_im[lane];
        end else begin
          operand_next_re[lane] = forward_next_re[lane];
          operand_next_im[lane] = forward_next_im[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      gather_re <= product_re;
      gather_im <= product_im;
    end

  end else begin : gen_two

    // a first butterfly (A) takes products 1 and 2 in its own multiply cycle and 3 in the next,
    // a second one (B) takes product 1 beside that and 2 and 3 in the cycle after
    localparam logic [1:0] TAKE_FIRST = 2'd0;
    localparam logic [1:0] TAKE_MIDDLE = 2'd1;
    localparam logic [1:0] TAKE_LAST = 2'd2;

    logic             take_first;
    logic             take_middle;
    logic [1:0][1:0]  take;
    logic [1:0][17:0] entering_re;
    logic [1:0][17:0] entering_im;
    logic [1:0][17:0] current_re;
    logic [1:0][17:0] current_im;
    logic [2:0]       second_delay;

    // lane choice of the multiply cycle two cycles on: A's points 1 and 2, A's point 3 beside
    // B's point 1, or B's points 2 and 3
    assign take_first = ahead_valid && !ahead_second;
    assign take_middle = !take_first && (ahead_valid || (next_valid && !next_second));

    always_ff @(posedge clk) begin
      if (take_first) begin
        take <= {2{TAKE_FIRST}};
      end else if (take_middle) begin
        take <= {2{TAKE_MIDDLE}};
      end else begin
        take <= {2{TAKE_LAST}};
      end
    end

    always_comb begin
      if (take_first) begin
        exponent_next[0] = multiple(ahead_step, 2'd1);
        exponent_next[1] = multiple(ahead_step, 2'd2);
      end else if (take_middle) begin
        exponent_next[0] = multiple(next_step, 2'd3);
        exponent_next[1] = multiple(ahead_step, 2'd1);
      end else begin
        exponent_next[0] = multiple(next_step, 2'd2);
        exponent_next[1] = multiple(next_step, 2'd3);
      end
    end

    // operands of the butterfly that enters the multipliers next (entering, points 1 and 2) and
    // of the one in its multiply cycle (current, points 2 and 3)
    always_comb begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_inverse[lane]) begin
          entering_re[lane] = inverse_next_re[lane];
          entering_im[lane] = inverse_next_im[lane];
          current_re[lane] = inverse_current_re[lane + 1];
          current_im[lane] = inverse_current_im[lane + 1];
        end else begin
          entering_re[lane] = forward_next_re[lane];
          entering_im[lane] = forward_next_im[lane];
          current_re[lane] = forward_current_re[lane + 1];
          current_im[lane] = forward_current_im[lane + 1];
        end
      end

      case (take[0])
        TAKE_FIRST: begin
          operand_next_re[0] = entering_re[0];
          operand_next_im[0] = entering_im[0];
        end
        TAKE_MIDDLE: begin
          operand_next_re[0] = current_re[1];
          operand_next_im[0] = current_im[1];
        end
        default: begin
          operand_next_re[0] = current_re[0];
          operand_next_im[0] = current_im[0];
        end
      endcase

      case (take[1])
        TAKE_FIRST: begin
          operand_next_re[1] = entering_re[1];
          operand_next_im[1] = entering_im[1];
        end
        TAKE_MIDDLE: begin
          operand_next_re[1] = entering_re[0];
          operand_next_im[1] = entering_im[0];
        end
        default: begin
          operand_next_re[1] = current_re[1];
          operand_next_im[1] = current_im[1];
        end
      endcase
    end

    // gather the three products of the butterfly whose multiply cycle was two cycles ago, from
    // the product registers and the sums of the cycle
    always_ff @(posedge clk) begin
      second_delay <= {second_delay[1:0], next_second};
      if (second_delay[2]) begin
        gather_re <= {product_next_re[1], product_next_re[0], product_re[1]};
        gather_im <= {product_next_im[1], product_next_im[0], product_im[1]};
      end else begin
        gather_re <= {product_next_re[0], product_re[1], product_re[0]};
        gather_im <= {product_next_im[0], product_im[1], product_im[0]};
      end
    end

  end

endmodule
