// Combiner multiplier lane. It selects one held branch beat, forms the partial products
// of the real part, the imaginary part and the channel power, and registers each of
// them reduced to a sum row and a carry row, so the carry-propagate add is left to the
// accumulate stage.
module mrc_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       select,
  input  logic [3:0][11:0] y_i,
  input  logic [3:0][11:0] y_q,
  input  logic [3:0][11:0] h_i,
  input  logic [3:0][11:0] h_q,
  output logic [26:0]      re_sum,
  output logic [26:0]      re_carry,
  output logic [26:0]      im_sum,
  output logic [26:0]      im_carry,
  output logic [25:0]      power_sum,
  output logic [25:0]      power_carry
);

  // Signed products are formed as Baugh-Wooley rows of nonnegative bits plus one
  // constant row, and the subtracted product of the imaginary part from inverted rows.
  // A product row set carries the constant 2^12 - 2^23, and so does a square, while
  // inverting the twelve rows of a product takes (2^12 - 1)^2 more off its negation.
  localparam logic [26:0] RE_CONSTANT    = 27'(2 * (2 ** 12 - 2 ** 23));
  localparam logic [26:0] IM_CONSTANT    = 27'(-((2 ** 12 - 1) ** 2));
  localparam logic [25:0] POWER_CONSTANT = 26'(2 * (2 ** 12 - 2 ** 23));

  logic [11:0]            operand_y_i;
  logic [11:0]            operand_y_q;
  logic [11:0]            operand_h_i;
  logic [11:0]            operand_h_q;
  logic [24:0][26:0]      re_rows;
  logic [24:0][26:0]      im_rows;
  logic [24:0][25:0]      power_rows;
  logic [26:0]            re_sum_next;
  logic [26:0]            re_carry_next;
  logic [26:0]            im_sum_next;
  logic [26:0]            im_carry_next;
  logic [25:0]            power_sum_next;
  logic [25:0]            power_carry_next;

  // Operand select, all zero when the lane is not issued
  always_comb begin
    operand_y_i = '0;
    operand_y_q = '0;
    operand_h_i = '0;
    operand_h_q = '0;
    for (int k = 0; k < 4; k++) begin
      operand_y_i = operand_y_i | (y_i[k] & {12{select[k]}});
      operand_y_q = operand_y_q | (y_q[k] & {12{select[k]}});
      operand_h_i = operand_h_i | (h_i[k] & {12{select[k]}});
      operand_h_q = operand_h_q | (h_q[k] & {12{select[k]}});
    end
  end

  // Partial product rows
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      re_rows[j]         = 27'(product_row(operand_h_i, operand_y_i[j], j == 11, 1'b0)) << j;
      re_rows[12 + j]    = 27'(product_row(operand_h_q, operand_y_q[j], j == 11, 1'b0)) << j;
      im_rows[j]         = 27'(product_row(operand_h_i, operand_y_q[j], j == 11, 1'b0)) << j;
      im_rows[12 + j]    = 27'(product_row(operand_h_q, operand_y_i[j], j == 11, 1'b1)) << j;
      power_rows[j]      = square_row(operand_h_i, j);
      power_rows[12 + j] = square_row(operand_h_q, j);
    end
    re_rows[24]    = RE_CONSTANT;
    im_rows[24]    = IM_CONSTANT;
    power_rows[24] = POWER_CONSTANT;
  end

  // Reduction
  mrc_csa_tree #(
    .WIDTH (27),
    .ROWS  (25)
  ) u_re_tree (
    .rows  (re_rows),
    .sum   (re_sum_next),
    .carry (re_carry_next)
  );

  mrc_csa_tree #(
    .WIDTH (27),
    .ROWS  (25)
  ) u_im_tree (
    .rows  (im_rows),
    .sum   (im_sum_next),
    .carry (im_carry_next)
  );

  mrc_csa_tree #(
    .WIDTH (26),
    .ROWS  (25)
  ) u_power_tree (
    .rows  (power_rows),
    .sum   (power_sum_next),
    .carry (power_carry_next)
  );

  // Product registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_sum      <= '0;
      re_carry    <= '0;
      im_sum      <= '0;
      im_carry    <= '0;
      power_sum   <= '0;
      power_carry <= '0;
    end else begin
      re_sum      <= re_sum_next;
      re_carry    <= re_carry_next;
      im_sum      <= im_sum_next;
      im_carry    <= im_carry_next;
      power_sum   <= power_sum_next;
      power_carry <= power_carry_next;
    end
  end

  // One row of a signed 12x12 product, for multiplier bit b of weight 2^j
  function automatic logic [11:0] product_row(logic [11:0] a, logic b, logic top, logic negate);
    logic [11:0] row;
    if (top) begin
      row = {a[11] & b, ~(a[10:0] & {11{b}})};
    end else begin
      row = {~(a[11] & b), a[10:0] & {11{b}}};
    end
    return row ^ {12{negate}};
  endfunction

  // Row i of a signed 12-bit square: a_i a_j pairs appear once at double weight, and
  // the top row holds the inverted sign terms
  function automatic logic [25:0] square_row(logic [11:0] a, int i);
    square_row = '0;
    if (i < 11) begin
      square_row[2 * i] = a[i];
      for (int j = 0; j < 11; j++) begin
        if (j > i) begin
          square_row[i + j + 1] = a[i] & a[j];
        end
      end
      if (i == 0) begin
        square_row[22] = a[11];
      end
    end else begin
      for (int k = 0; k < 11; k++) begin
        square_row[k + 12] = ~(a[11] & a[k]);
      end
    end
  endfunction

endmodule
