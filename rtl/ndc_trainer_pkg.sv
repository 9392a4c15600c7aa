// Trainer sizes and arithmetic
package ndc_trainer_pkg;

  import ndc_pkg::*;

  // Columns and element formats
  localparam int TONE_COLUMNS = 8;
  localparam int BASIS_COLUMNS = 3 * TAPS;
  localparam int ROWS = TONE_COLUMNS + BASIS_COLUMNS;
  localparam int ELEMENT_W = 32;
  localparam int MANTISSA_W = 16;
  localparam int SIGNS_W = 5;
  localparam int DIAGONAL_W = 28;
  localparam int EXPONENT_W = 10;
  localparam int DIAGONAL_EXPONENT_W = 8;
  localparam int STORED_DIAGONAL_W = DIAGONAL_W + DIAGONAL_EXPONENT_W;
  localparam int QUOTIENT_BITS = 15;
  localparam int WEIGHT_FLUSH = -62;
  localparam int FLOOR_EXPONENT = -37;
  localparam int LENGTH_MIN = 16;
  localparam int LENGTH_MAX = 2048;

  // Ring layout by row
  function automatic int row_slots(input int row);
    return (ROWS - row + 1) / 2;
  endfunction

  function automatic int row_start(input int row);
    int start;
    start = 0;
    for (int i = 0; i < row; i++) begin
      start += row_slots(i);
    end
    return start;
  endfunction

  localparam int SLOTS = row_start(ROWS);
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int QUEUE_PAIRS = row_slots(0) + 1;
  localparam int ROW_W = $clog2(ROWS + 1);
  localparam int CELL_STAGES = 4;
  localparam int ROTATE_LATENCY = 2;

  typedef logic signed [ELEMENT_W-1:0] element_t;
  typedef logic signed [MANTISSA_W-1:0] mantissa_t;
  typedef logic signed [EXPONENT_W-1:0] exponent_t;

  // Count the redundant sign bits (31 for 0 and -1)
  function automatic logic [SIGNS_W-1:0] sign_count(input logic [ELEMENT_W-1:0] value);
    logic [SIGNS_W-1:0] count;
    count = SIGNS_W'(ELEMENT_W - 1);
    for (int b = 0; b < ELEMENT_W - 1; b++) begin
      if (value[b] != value[ELEMENT_W-1]) begin
        count = SIGNS_W'(ELEMENT_W - 2 - b);
      end
    end
    return count;
  endfunction

  // Top 16 bits after the redundant sign bits, truncated
  function automatic mantissa_t top_mantissa(input logic [ELEMENT_W-1:0] value, input logic [SIGNS_W-1:0] count);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ELEMENT_W-1:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    shifted = value << count;
    return shifted[ELEMENT_W-1 -: MANTISSA_W];
  endfunction

  // Scale a product by 2**-shift, rounding half up
  // Shifts under -4 act as -4 and shifts over 32 as 32. Both give the same result, because normalized products saturate or vanish there.
  function automatic logic signed [35:0] scale_product(input logic signed [31:0] product, input exponent_t shift);
    logic [5:0] amount;
    logic signed [35:0] widened;
    logic signed [35:0] shifted;
    logic round_bit;
    if (shift < -exponent_t'(4)) begin
      amount = 6'd0;
    end else if (shift > exponent_t'(32)) begin
      amount = 6'd36;
    end else begin
      amount = 6'(shift + exponent_t'(4));
    end
    widened = {product, 4'b0000};
    shifted = widened >>> amount;
    round_bit = (amount == 6'd0) ? 1'b0 : widened[amount - 6'd1];
    return shifted + 36'(round_bit);
  endfunction

  // Saturate to the element range
  function automatic element_t saturate_element(input logic signed [36:0] value);
    if (value > 37'sh0_7FFF_FFFF) begin
      return element_t'(32'h7FFF_FFFF);
    end else if (value < -37'sh0_8000_0000) begin
      return element_t'(32'h8000_0000);
    end
    return value[ELEMENT_W-1:0];
  endfunction

  function automatic logic element_overflow(input logic signed [36:0] value);
    return (value > 37'sh0_7FFF_FFFF) || (value < -37'sh0_8000_0000);
  endfunction

endpackage
