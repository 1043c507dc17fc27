module fft_complex_mult (
  input  logic               clk,
  input  logic signed [17:0] operand_re,
  input  logic signed [17:0] operand_im,
  input  logic signed [12:0] twiddle_re,
  input  logic signed [12:0] twiddle_im,
  output logic signed [17:0] product_next_re,
  output logic signed [17:0] product_next_im,
  output logic signed [17:0] product_re,
  output logic signed [17:0] product_im
);

  // re = ar tr + ai (-ti) + 2048 and im = ar ti + ai tr + 2048, modulo 2**30, each from seven
  // radix-4 Booth rows per product and two rows of constants and negation bits
  localparam int DIGITS = 7;
  localparam int ROWS = 2 * DIGITS + 2;
  localparam int LEVELS = 6;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // A row x of 19 bits is written as {~x[18], x[17:0]} - 2**18, so that no row carries a sign
  // extension. The -2**(18 + 2j) terms of both products come to 683 * 2**19 modulo 2**30, and
  // the bias adds the rounding constant 2048 to them.
  localparam logic [29:0] BIAS = 30'(683 * 2 ** 19 + 2048);

  // digit j of the twiddle, from bits 2j + 1, 2j and 2j - 1: negative, one or two operands
  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  function automatic digit_t [DIGITS-1:0] booth(input logic signed [12:0] twiddle, input logic negate);
    digit_t [DIGITS-1:0] digits;
    logic [14:0]         bits;
    logic                low;
    logic                middle;
    logic                high;
    bits = {twiddle[12], twiddle, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      low = bits[2 * digit];
      middle = bits[2 * digit + 1];
      high = bits[2 * digit + 2];
      digits[digit].one = middle ^ low;
      digits[digit].two = (high & !middle & !low) | (!high & middle & low);
      digits[digit].negative = negate ? !high && (middle || low) : high && !(middle && low);
    end
    return digits;
  endfunction

  function automatic logic [DIGITS-1:0][29:0] booth_rows(input logic signed [17:0] operand,
                                                        input digit_t [DIGITS-1:0] digits);
    logic [DIGITS-1:0][29:0] rows;
    logic [18:0]             wide;
    logic [18:0]             row;
    wide = 19'(operand);
    for (int digit = 0; digit < DIGITS; digit++) begin
      row = digits[digit].one ? wide : digits[digit].two ? {wide[17:0], 1'b0} : 19'd0;
      row = digits[digit].negative ? ~row : row;
      rows[digit] = 30'({~row[18], row[17:0]}) << (2 * digit);
    end
    return rows;
  endfunction

  // the +1 of each negative row, at bit 2j
  function automatic logic [29:0] negation_bits(input digit_t [DIGITS-1:0] digits);
    logic [29:0] bits;
    bits = 30'd0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      bits[2 * digit] = digits[digit].negative;
    end
    return bits;
  endfunction

  digit_t [DIGITS-1:0]        digits_re;
  digit_t [DIGITS-1:0]        digits_im;
  digit_t [DIGITS-1:0]        digits_minus_im;
  logic [1:0][ROWS-1:0][29:0] rows;
  logic [1:0][29:0]           save_sum_next;
  logic [1:0][29:1]           save_carry_next;
  logic [1:0][29:0]           save_sum;
  logic [1:0][29:1]           save_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][29:0]           sum;
  // verilator lint_on UNUSEDSIGNAL

  assign digits_re = booth(twiddle_re, 1'b0);
  assign digits_im = booth(twiddle_im, 1'b0);
  assign digits_minus_im = booth(twiddle_im, 1'b1);

  // the bias has no bit at an even position below 13, so the first product's negation bits join it
  assign rows[0] = {negation_bits(digits_minus_im), BIAS | negation_bits(digits_re),
                    booth_rows(operand_im, digits_minus_im), booth_rows(operand_re, digits_re)};
  assign rows[1] = {negation_bits(digits_re), BIAS | negation_bits(digits_im),
                    booth_rows(operand_im, digits_re), booth_rows(operand_re, digits_im)};

  if (rows_after(LEVELS) != 2) begin : gen_levels_check
    $error("the carry-save tree ends in %0d rows", rows_after(LEVELS));
  end

  // The multiply cycle reduces the rows to a sum and a carry word with full adders alone, and
  // the carry-propagate addition is left to the next cycle.
  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic [29:0] level_rows [LEVELS + 1][ROWS] /* verilator split_var */;

    for (genvar row = 0; row < ROWS; row++) begin : gen_row
      assign level_rows[0][row] = rows[part][row];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
      localparam int COUNT = rows_after(level);
      localparam int GROUPS = COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        logic [29:0] first;
        logic [29:0] second;
        logic [29:0] third;
        // verilator lint_off UNUSEDSIGNAL
        logic [29:0] majority;
        // verilator lint_on UNUSEDSIGNAL
        assign first = level_rows[level][3 * group];
        assign second = level_rows[level][3 * group + 1];
        assign third = level_rows[level][3 * group + 2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign level_rows[level + 1][2 * group] = first ^ second ^ third;
        assign level_rows[level + 1][2 * group + 1] = {majority[28:0], 1'b0};
      end

      for (genvar row = 2 * GROUPS; row < ROWS; row++) begin : gen_pass
        if (row + GROUPS < COUNT) begin : gen_kept
          assign level_rows[level + 1][row] = level_rows[level][row + GROUPS];
        end else begin : gen_empty
          assign level_rows[level + 1][row] = 30'd0;
        end
      end
    end

    assign save_sum_next[part] = level_rows[LEVELS][0];
    assign save_carry_next[part] = level_rows[LEVELS][1][29:1];

    always_ff @(posedge clk) begin
      save_sum[part] <= save_sum_next[part];
      save_carry[part] <= save_carry_next[part];
    end

    // scale by 4096 (an inverse operand comes in doubled, which makes it 2048)
    assign sum[part] = save_sum[part] + {save_carry[part], 1'b0};
  end

  assign product_next_re = sum[0][29:12];
  assign product_next_im = sum[1][29:12];

  always_ff @(posedge clk) begin
    product_re <= product_next_re;
    product_im <= product_next_im;
  end

endmodule
