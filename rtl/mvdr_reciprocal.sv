module mvdr_reciprocal #(
  parameter int WIDTH = 24,
  parameter int EXPONENT_WIDTH = 10
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,
  input  logic signed [WIDTH-1:0]          value,
  input  logic signed [EXPONENT_WIDTH-1:0] exponent,
  output logic                             done,
  output logic signed [WIDTH-1:0]          result,
  output logic signed [EXPONENT_WIDTH-1:0] result_exponent,
  output logic                             positive
);

  localparam int FRACTION = WIDTH - 1;
  localparam int INDEX_BITS = 6;
  localparam int SEED_BITS = 9;
  localparam int DELTA_BITS = 10;
  localparam int SMALL_DIGITS = DELTA_BITS / 2 + 1;
  localparam int SMALL_ROWS = SMALL_DIGITS + 2;
  localparam int SMALL_WIDTH = 2 * WIDTH;
  localparam int LARGE_DIGITS = WIDTH / 2;
  localparam int LARGE_ROWS = LARGE_DIGITS + 1;
  localparam int LARGE_WIDTH = 32;
  localparam int SCALE_WIDTH = EXPONENT_WIDTH + 2;
  localparam logic signed [SCALE_WIDTH-1:0] EXPONENT_MIN = -(SCALE_WIDTH'(1) << (EXPONENT_WIDTH - 1));
  localparam logic signed [SCALE_WIDTH-1:0] EXPONENT_BIAS = SCALE_WIDTH'(2 * FRACTION - 1);

  typedef logic [SMALL_WIDTH-1:0] small_t;
  typedef logic [LARGE_WIDTH-1:0] large_t;

  function automatic logic [64 * SEED_BITS-1:0] seed_table();
    logic [64 * SEED_BITS-1:0] table_bits;
    for (int index = 0; index < 64; index++) begin
      table_bits[SEED_BITS * index +: SEED_BITS] = SEED_BITS'((((1 << 17) / (129 + 2 * index)) + 1) >> 1);
    end
    return table_bits;
  endfunction

  function automatic small_t small_constant();
    small_t total;
    total = '0;
    for (int digit = 0; digit < SMALL_DIGITS; digit++) begin
      total = total - (small_t'(1) << (WIDTH + 1 + 2 * digit));
    end
    return total;
  endfunction

  function automatic large_t large_constant();
    large_t total;
    total = '0;
    for (int digit = 0; digit < LARGE_DIGITS; digit++) begin
      total = total - (large_t'(1) << (WIDTH + 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [64 * SEED_BITS-1:0] SEEDS = seed_table();

  // sequence
  logic [2:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= step == 3'd6;
      if (step == 3'd6) begin
        step <= '0;
      end else if (step != 3'd0 || start) begin
        step <= step + 3'd1;
      end
    end
  end

  // the core starts one reciprocal at a time
  assert property (@(posedge clk) disable iff (!rst_n) start |-> step == 3'd0);

  // normalization of the input
  logic [FRACTION-1:0]           magnitude;
  logic                          input_positive;
  logic [4:0]                    leading;
  logic [FRACTION-1:0]           justified;
  logic signed [SCALE_WIDTH-1:0] input_scale;
  logic signed [SCALE_WIDTH-1:0] input_floor_shift;

  assign magnitude = value[FRACTION-1:0];
  assign input_positive = !value[WIDTH-1] && magnitude != '0;

  always_comb begin
    leading = 5'(FRACTION - 1);
    for (int bit_index = 0; bit_index < FRACTION; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading = 5'(FRACTION - 1 - bit_index);
      end
    end
  end

  assign justified = magnitude << leading;

  // result exponent before rounding: -(FRACTION - 1) - exponent - bit length
  assign input_scale = SCALE_WIDTH'(leading) - EXPONENT_BIAS - SCALE_WIDTH'(exponent);
  assign input_floor_shift = EXPONENT_MIN - input_scale;

  // operand registers
  logic [FRACTION-1:0]  divisor;
  logic [EXPONENT_WIDTH-1:0] scale;
  logic                 scale_positive;
  logic                 below_floor;
  logic                 at_floor;
  logic [4:0]           floor_shift;
  logic [WIDTH-1:0]     small_x;
  logic [DELTA_BITS-1:0] small_y;
  logic [FRACTION-1:0]  first_estimate;
  logic [FRACTION:0]    rounded_estimate;

  // the small multiplier forms -a t, c0 t and y1 delta + (y1 + half) 2^23 in steps 1, 2 and 5, from operands that
  // are loaded into its registers beforehand
  logic [DELTA_BITS-1:0] small_multiplier;
  logic [WIDTH-1:0]      small_multiplicand;
  small_t                small_addend;
  logic                  small_negate;
  logic                  small_add;

  assign small_multiplicand = small_x;
  assign small_multiplier = small_y;
  assign small_addend = small_add ? small_t'(rounded_estimate) << FRACTION : '0;

  logic [SMALL_ROWS-1:0][SMALL_WIDTH-1:0] small_rows;
  logic [DELTA_BITS+2:0] small_padded;
  logic [WIDTH+1:0]      small_single;
  logic [WIDTH+1:0]      small_double;

  assign small_padded = {2'b00, small_multiplier, 1'b0};
  assign small_single = {2'b00, small_multiplicand};
  assign small_double = {1'b0, small_multiplicand, 1'b0};

  for (genvar digit = 0; digit < SMALL_DIGITS; digit++) begin : g_small
    logic [2:0]       bits;
    logic             one;
    logic             two;
    logic             negative;
    logic [WIDTH+1:0] select;

    assign bits = small_padded[2 * digit +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits == 3'b100) | (bits == 3'b011);
    assign negative = bits[2] ^ small_negate;
    assign select = ({(WIDTH + 2){one}} & small_single | {(WIDTH + 2){two}} & small_double) ^ {(WIDTH + 2){negative}};

    if (digit == 0) begin : g_first
      assign small_rows[digit] = small_t'({~select[WIDTH+1], select[WIDTH:0]});
    end else begin : g_next
      assign small_rows[digit] = small_t'({~select[WIDTH+1], select[WIDTH:0], 1'b0, g_small[digit - 1].negative}) << (2 * digit - 2);
    end
  end

  assign small_rows[SMALL_ROWS - 2] = small_constant() | (small_t'(g_small[SMALL_DIGITS - 1].negative) << (2 * SMALL_DIGITS - 2));
  assign small_rows[SMALL_ROWS - 1] = small_addend;

  small_t small_tree_sum;
  small_t small_tree_carry;

  mvdr_carry_save #(.WIDTH(SMALL_WIDTH), .ROWS(SMALL_ROWS)) u_small_tree (
    .rows (small_rows),
    .sum  (small_tree_sum),
    .carry(small_tree_carry)
  );

  logic [31:0] small_product;

  assign small_product = 32'(small_tree_sum + small_tree_carry);

  // the large multiplier forms -a y1 modulo 2^32, which is all that delta needs
  logic [LARGE_ROWS-1:0][LARGE_WIDTH-1:0] large_rows;
  logic [WIDTH:0]  large_padded;
  logic [WIDTH+1:0] large_single;
  logic [WIDTH+1:0] large_double;

  assign large_padded = {1'b0, first_estimate, 1'b0};
  assign large_single = {2'b00, 1'b0, divisor};
  assign large_double = {1'b0, 1'b0, divisor, 1'b0};

  for (genvar digit = 0; digit < LARGE_DIGITS; digit++) begin : g_large
    logic [2:0]       bits;
    logic             one;
    logic             two;
    logic             negative;
    logic [WIDTH+1:0] select;

    assign bits = large_padded[2 * digit +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits == 3'b100) | (bits == 3'b011);
    assign negative = ~bits[2];
    assign select = ({(WIDTH + 2){one}} & large_single | {(WIDTH + 2){two}} & large_double) ^ {(WIDTH + 2){negative}};

    if (digit == 0) begin : g_first
      assign large_rows[digit] = large_t'({~select[WIDTH+1], select[WIDTH:0]});
    end else begin : g_next
      assign large_rows[digit] = large_t'({~select[WIDTH+1], select[WIDTH:0], 1'b0, g_large[digit - 1].negative}) << (2 * digit - 2);
    end
  end

  assign large_rows[LARGE_ROWS - 1] = large_constant() | (large_t'(g_large[LARGE_DIGITS - 1].negative) << (2 * LARGE_DIGITS - 2));

  large_t large_tree_sum;
  large_t large_tree_carry;

  mvdr_carry_save #(.WIDTH(LARGE_WIDTH), .ROWS(LARGE_ROWS)) u_large_tree (
    .rows (large_rows),
    .sum  (large_tree_sum),
    .carry(large_tree_carry)
  );

  // carry-save registers
  // The trees leave carry bits 0 to 4 and 6 (large) and 0 to 3 and 5 (small) at zero, so these are not stored.
  // The sum bits below the lowest carry bit then carry nothing upward, and both results are read well above them.
  logic [LARGE_WIDTH-1:5] large_sum;
  logic [LARGE_WIDTH-1:7] large_carry;
  logic                   large_carry_low;
  logic [SMALL_WIDTH-1:4] small_sum;
  logic [SMALL_WIDTH-1:6] small_carry;
  logic                   small_carry_low;
  large_t                 large_total;
  logic [DELTA_BITS-1:0]  delta_sum;

  always_ff @(posedge clk) begin
    large_sum <= large_tree_sum[LARGE_WIDTH-1:5];
    large_carry <= large_tree_carry[LARGE_WIDTH-1:7];
    large_carry_low <= large_tree_carry[5];
    small_sum <= small_tree_sum[SMALL_WIDTH-1:4];
    small_carry <= small_tree_carry[SMALL_WIDTH-1:6];
    small_carry_low <= small_tree_carry[4];
  end

  assign large_total = {large_sum + {large_carry, 1'b0, large_carry_low}, 5'd0};
  assign delta_sum = large_total[FRACTION - 1 +: DELTA_BITS];

  // newton steps: c0 = (2^32 - a t) / 2^8, y1 = c0 t / 2^9, delta = (2^45 - a y1) / 2^22, all floored
  always_ff @(posedge clk) begin
    case (step)
      3'd0: begin
        small_negate <= 1'b1;
        small_add <= 1'b0;
        divisor <= justified;
        scale <= input_scale[EXPONENT_WIDTH-1:0];
        scale_positive <= input_positive;
        below_floor <= input_scale < EXPONENT_MIN;
        at_floor <= input_scale == EXPONENT_MIN;
        floor_shift <= input_floor_shift > SCALE_WIDTH'(WIDTH) ? 5'(WIDTH) : input_floor_shift[4:0];
        small_x <= WIDTH'(justified);
        small_y <= DELTA_BITS'(SEEDS[SEED_BITS * justified[FRACTION-2 -: INDEX_BITS] +: SEED_BITS]);
      end
      3'd1: begin
        small_negate <= 1'b0;
        small_x <= small_product[8 +: WIDTH];
      end
      3'd2: begin
        first_estimate <= small_product[9 +: FRACTION];
      end
      3'd3: begin
        rounded_estimate <= {1'b0, first_estimate} + (below_floor ? (FRACTION + 1)'(1) << (floor_shift - 5'd1) : '0);
      end
      3'd4: begin
        small_add <= 1'b1;
        small_x <= WIDTH'(first_estimate);
        small_y <= delta_sum;
      end
      3'd5: begin
        small_add <= 1'b0;
      end
      default: begin
      end
    endcase
  end

  // the final product is y2 2^23 with the rounding half already added when the exponent sits below its floor
  small_t estimate_sum;
  logic [4:0] final_shift;
  logic [FRACTION-1:0] estimate;
  logic short_estimate;

  assign estimate_sum = {small_sum + {small_carry, 1'b0, small_carry_low}, 4'd0};
  assign final_shift = below_floor ? floor_shift : 5'd0;
  assign estimate = FRACTION'(estimate_sum >> (FRACTION + 32'(final_shift)));
  assign short_estimate = !estimate[FRACTION-1];

  // a result is never negative, so its sign bit is not stored
  logic [FRACTION-1:0] result_fraction;

  always_ff @(posedge clk) begin
    if (step == 3'd6) begin
      positive <= scale_positive;
      if (!scale_positive) begin
        result_fraction <= '0;
        result_exponent <= EXPONENT_MIN[EXPONENT_WIDTH-1:0];
      end else if (below_floor || (at_floor && short_estimate)) begin
        result_fraction <= estimate;
        result_exponent <= EXPONENT_MIN[EXPONENT_WIDTH-1:0];
      end else if (short_estimate) begin
        result_fraction <= {estimate[FRACTION-2:0], 1'b0};
        result_exponent <= scale - EXPONENT_WIDTH'(1);
      end else begin
        result_fraction <= estimate;
        result_exponent <= scale;
      end
    end
  end

  assign result = {1'b0, result_fraction};

endmodule
