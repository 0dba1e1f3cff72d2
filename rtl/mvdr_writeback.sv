module mvdr_writeback #(
  parameter int LANES = 2,
  parameter int SUM_WIDTH = 56,
  parameter int EXPONENT_WIDTH = 12
) (
  input  logic                             clk,
  input  logic                             free_clk,
  input  logic                             clock_enable,
  input  logic                             scan_en,
  input  logic                             rst_n,
  input  logic                             sum_valid,
  input  logic [LANES-1:0]                 sum_enable,
  input  logic [LANES*SUM_WIDTH-1:0]       sum_re,
  input  logic [LANES*SUM_WIDTH-1:0]       sum_im,
  input  logic [3:0]                       sum_group,
  input  logic                             sum_first,
  input  logic                             sum_last,
  input  logic [2:0]                       mode,
  input  logic signed [EXPONENT_WIDTH-1:0] exponent,
  output logic                             block_valid,
  output logic [191:0]                     block_values,
  output logic signed [9:0]                block_exponent,
  output logic                             block_zero,
  output logic                             word_valid,
  output logic                             word_index,
  output logic [191:0]                     word,
  output logic signed [7:0]                word_exponent,
  output logic                             word_overflow,
  output logic                             word_diagonal_low
);

  localparam int SLOTS = 16;
  localparam int ROUNDERS = 8;
  localparam int RANDOM_ROUNDERS = 4;
  localparam int FRACTION = 32;
  localparam int SHIFT_LIMIT = SUM_WIDTH + 24 + FRACTION;
  localparam int SCALE_WIDTH = EXPONENT_WIDTH + 2;
  localparam logic [31:0] LFSR_SEED = 32'h5A3C96E1;
  localparam logic [31:0] LFSR_MASK = 32'h80200003;

  localparam logic [2:0] MODE_REGISTER = 3'd0;
  localparam logic [2:0] MODE_RYRN = 3'd1;
  localparam logic [2:0] MODE_P = 3'd2;
  localparam logic [2:0] MODE_VNORM = 3'd3;
  localparam logic [2:0] MODE_HSET = 3'd4;
  localparam logic [2:0] MODE_OUTPUT = 3'd5;

  typedef logic signed [SUM_WIDTH-1:0] sum_t;
  typedef logic signed [SCALE_WIDTH-1:0] scale_t;

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return (state >> 1) ^ (state[0] ? LFSR_MASK : 32'd0);
  endfunction

  // group decode
  logic matrix_mode;
  logic wide_mode;

  assign matrix_mode = mode == MODE_RYRN || mode == MODE_P;
  assign wide_mode = mode == MODE_REGISTER || mode == MODE_P;

  sum_t                  lane_re [LANES];
  sum_t                  lane_im [LANES];
  logic [5:0]            lane_position [LANES];
  logic [SLOTS-1:0]      slot_write;
  sum_t                  slot_input [SLOTS];
  logic [SUM_WIDTH-1:0]  magnitude;
  logic                  group_nonzero;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_re[lane] = sum_re[SUM_WIDTH * lane +: SUM_WIDTH];
    assign lane_im[lane] = sum_im[SUM_WIDTH * lane +: SUM_WIDTH];
    assign lane_position[lane] = 6'(sum_group * LANES + lane);
  end

  // slot of each sum: a matrix keeps only the real part of positions 0 to 3 (its diagonal), then re and im of the pairs
  always_comb begin
    slot_write = '0;
    magnitude = '0;
    group_nonzero = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_input[slot] = lane_re[slot % LANES];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (sum_enable[lane]) begin
        magnitude = magnitude | (lane_re[lane] ^ {SUM_WIDTH{lane_re[lane][SUM_WIDTH-1]}});
        group_nonzero = group_nonzero | (lane_re[lane] != '0);
        if (!matrix_mode || lane_position[lane] >= 6'd4) begin
          magnitude = magnitude | (lane_im[lane] ^ {SUM_WIDTH{lane_im[lane][SUM_WIDTH-1]}});
          group_nonzero = group_nonzero | (lane_im[lane] != '0);
        end
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (sum_enable[lane]) begin
          if (matrix_mode && lane_position[lane] < 6'd4 && 32'(lane_position[lane]) == slot) begin
            slot_write[slot] = 1'b1;
            slot_input[slot] = lane_re[lane];
          end
          if (matrix_mode && lane_position[lane] >= 6'd4 && 2 * 32'(lane_position[lane]) - 4 == slot) begin
            slot_write[slot] = 1'b1;
            slot_input[slot] = lane_re[lane];
          end
          if (matrix_mode && lane_position[lane] >= 6'd4 && 2 * 32'(lane_position[lane]) - 3 == slot) begin
            slot_write[slot] = 1'b1;
            slot_input[slot] = lane_im[lane];
          end
          if (!matrix_mode && 2 * 32'(lane_position[lane]) == slot) begin
            slot_write[slot] = 1'b1;
            slot_input[slot] = lane_re[lane];
          end
          if (!matrix_mode && 2 * 32'(lane_position[lane]) + 1 == slot) begin
            slot_write[slot] = 1'b1;
            slot_input[slot] = lane_im[lane];
          end
        end
      end
    end
  end

  // block buffer
  // each slot has a clock gate of its own on the free-running clock, with the unit's clock enable in its
  // enable, so that its registers stand behind one gate and need no hold multiplexer
  sum_t             slots [SLOTS];
  logic [SLOTS-1:0] slot_clk;

  // Each slot's register is declared in its own block, because one array written on sixteen clocks is
  // read as a memory that cannot be mapped to flops.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    sum_t stored;

    mvdr_clock_gate u_gate (
      .clk         (free_clk),
      .enable      (clock_enable & sum_valid & slot_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      stored <= slot_input[slot];
    end

    assign slots[slot] = stored;
  end

  // running bit length of the block
  logic [SUM_WIDTH-2:0] magnitude_held;
  logic [SUM_WIDTH-1:0] magnitude_block;
  logic                 nonzero_held;
  logic                 nonzero_block;

  assign magnitude_block = (sum_first ? '0 : SUM_WIDTH'(magnitude_held)) | magnitude;
  assign nonzero_block = (!sum_first && nonzero_held) || group_nonzero;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      magnitude_held <= magnitude_block[SUM_WIDTH-2:0];
      nonzero_held <= nonzero_block;
    end
  end

  // block exponent, found in the cycle of the last group
  logic [6:0] length;

  always_comb begin
    length = 7'd1;
    for (int bit_index = 0; bit_index < SUM_WIDTH - 1; bit_index++) begin
      if (magnitude_block[bit_index]) begin
        length = 7'(bit_index + 2);
      end
    end
  end

  scale_t width;
  scale_t exponent_wide;
  scale_t exponent_low;
  scale_t exponent_high;
  scale_t length_low;
  scale_t length_high;
  logic signed [9:0] block_exponent_next;
  scale_t shift;
  logic   overflow;

  assign width = wide_mode ? scale_t'(24) : scale_t'(16);
  assign exponent_wide = scale_t'(exponent);
  assign exponent_low = matrix_mode ? scale_t'(-128) : scale_t'(-512);
  assign exponent_high = matrix_mode ? scale_t'(127) : scale_t'(511);
  assign length_low = exponent_low - exponent_wide + width;
  assign length_high = exponent_high - exponent_wide + width;

  // the shift of a clamped block comes from the exponent alone, which keeps the bit length out of its subtraction
  always_comb begin
    block_exponent_next = 10'(exponent_wide + scale_t'(length) - width);
    shift = scale_t'(length) - width;
    overflow = 1'b0;
    if (mode != MODE_VNORM) begin
      if (scale_t'(length) < length_low) begin
        block_exponent_next = 10'(exponent_low);
        shift = exponent_low - exponent_wide;
      end else if (scale_t'(length) > length_high) begin
        block_exponent_next = 10'(exponent_high);
        shift = exponent_high - exponent_wide;
        overflow = 1'b1;
      end
    end
    if (mode == MODE_HSET) begin
      block_exponent_next = -10'sd14;
      shift = scale_t'(-14) - exponent_wide;
    end
    if (mode == MODE_OUTPUT) begin
      block_exponent_next = '0;
      shift = -exponent_wide;
    end
  end

  // window and overflow bit of the rounders, clamped to the range in which the result no longer changes
  scale_t window_shift;
  scale_t overflow_bit;
  logic [6:0] window_shift_clamped;
  logic [6:0] overflow_bit_clamped;
  logic       overflow_any;

  assign window_shift = shift + scale_t'(24);
  assign overflow_bit = shift + width - scale_t'(1);
  assign window_shift_clamped = window_shift < scale_t'(0) ? 7'd0 : (window_shift > scale_t'(SHIFT_LIMIT) ? 7'(SHIFT_LIMIT) : 7'(window_shift));
  assign overflow_bit_clamped = overflow_bit > scale_t'(SUM_WIDTH - 1) ? 7'(SUM_WIDTH - 1) : 7'(overflow_bit);
  assign overflow_any = overflow_bit < scale_t'(0);

  // rounding state, loaded by the last group
  logic                 rounding;
  logic [1:0]           step;
  logic [3:0]           select;
  logic [1:0]           last_step;
  logic                 last_matrix;
  logic [2:0]           round_mode;
  logic [6:0]           round_shift;
  logic [6:0]           round_overflow_bit;
  logic                 round_overflow_any;
  logic signed [9:0]    round_exponent;
  logic                 round_overflow;
  logic                 round_zero;
  logic [31:0]          lfsr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounding <= 1'b0;
      step <= '0;
      lfsr <= LFSR_SEED;
    end else begin
      if (sum_valid && sum_last) begin
        rounding <= 1'b1;
        step <= '0;
      end else if (rounding) begin
        rounding <= step != last_step;
        step <= step + 2'd1;
      end
      if (rounding && (round_mode == MODE_RYRN || round_mode == MODE_P)) begin
        lfsr <= lfsr_step(lfsr_step(lfsr_step(lfsr_step(lfsr))));
      end
    end
  end

  // a last group must not cut short the rounding of the block before it
  assert property (@(posedge clk) disable iff (!rst_n) sum_valid && sum_last |-> !rounding || step == last_step);

  // one-hot step of a matrix block
  always_ff @(posedge clk) begin
    if (sum_valid && sum_last) begin
      select <= 4'b0001;
    end else begin
      select <= {select[2:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_last) begin
      round_mode <= mode;
      round_shift <= window_shift_clamped;
      round_overflow_bit <= overflow_bit_clamped;
      round_overflow_any <= overflow_any;
      round_exponent <= block_exponent_next;
      round_overflow <= overflow;
      round_zero <= !nonzero_block;
      last_matrix <= matrix_mode;
    end
  end

  assign last_step = {2{last_matrix}};

  // eight rounders take a whole vector block in one cycle, and the first four, which also round stochastically,
  // take a matrix block four values a cycle in value order
  logic                 round_stochastic;
  logic                 round_wide;
  logic [SUM_WIDTH-1:0] overflow_mask;
  logic signed [23:0]   rounded [ROUNDERS];
  logic signed [23:0]   rounded_nearest [ROUNDERS];

  assign round_stochastic = round_mode == MODE_RYRN || round_mode == MODE_P;
  assign round_wide = round_mode == MODE_REGISTER || round_mode == MODE_P;

  // with the overflow bit below bit 0 every bit counts, and only a zero value escapes
  always_comb begin
    for (int bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin
      overflow_mask[bit_index] = round_overflow_any || 7'(bit_index) >= round_overflow_bit;
    end
  end

  function automatic logic signed [23:0] finish(input logic signed [23:0] integer_part, input logic carry,
                                                input logic saturate, input logic negative, input logic wide);
    logic signed [23:0] largest;
    logic signed [23:0] incremented;
    largest = wide ? 24'sh7FFFFF : 24'sh007FFF;
    incremented = integer_part + 24'(carry);
    if (saturate) begin
      return negative ? ~largest : largest;
    end
    if (carry && integer_part == largest) begin
      return largest;
    end
    if (wide) begin
      return incremented;
    end
    return {{8{incremented[15]}}, incremented[15:0]};
  endfunction

  for (genvar rounder = 0; rounder < ROUNDERS; rounder++) begin : g_rounder
    localparam bit RANDOM = rounder < RANDOM_ROUNDERS;
    localparam int KEPT = RANDOM ? FRACTION : 1;
    localparam int EXTENDED_WIDTH = SUM_WIDTH + 24 + KEPT;

    sum_t                             value;
    logic signed [EXTENDED_WIDTH-1:0] extended;
    logic [23+KEPT:0]                 window;
    logic signed [23:0]               integer_part;
    logic [KEPT-1:0]                  fraction;
    logic                             saturate;

    // floor(value * 2^kept / 2^s) keeps 24 integer and the fraction bits that the random word can reach
    assign extended = {value, {(24 + KEPT){1'b0}}};
    assign window = (24 + KEPT)'(extended >>> round_shift);
    assign integer_part = window[KEPT +: 24];
    assign fraction = window[KEPT-1:0];

    // a result saturates unless the value's bits are all equal from the one that becomes the result's sign upward
    assign saturate = (value & overflow_mask) != '0 && (round_overflow_any || (~value & overflow_mask) != '0);

    // rounding to nearest adds the top fraction bit, and that result alone goes to the register file
    assign rounded_nearest[rounder] = finish(integer_part, fraction[KEPT-1], saturate, value[SUM_WIDTH-1], round_wide);

    if (RANDOM) begin : g_random
      logic [31:0]     random;
      logic [KEPT:0]   fraction_sum;

      always_comb begin
        value = '0;
        for (int part = 0; part < SLOTS / RANDOM_ROUNDERS; part++) begin
          if (select[part]) begin
            value = value | slots[RANDOM_ROUNDERS * part + rounder];
          end
        end
      end

      always_comb begin
        random = lfsr;
        for (int count = 0; count <= rounder; count++) begin
          random = lfsr_step(random);
        end
      end

      // stochastic rounding adds the random word to the whole kept fraction
      assign fraction_sum = {1'b0, fraction} + {1'b0, random};
      assign rounded[rounder] = finish(integer_part, round_stochastic ? fraction_sum[KEPT] : fraction[KEPT-1], saturate, value[SUM_WIDTH-1], round_wide);
    end else begin : g_nearest
      assign value = slots[rounder];
      assign rounded[rounder] = rounded_nearest[rounder];
    end
  end

  // rounded values of a word, each half behind a gate of its own
  logic signed [23:0] rounded_held [2 * RANDOM_ROUNDERS];
  logic [1:0]         half_clk;

  for (genvar half = 0; half < 2; half++) begin : g_half
    mvdr_clock_gate u_gate (
      .clk         (free_clk),
      .enable      (clock_enable & rounding & (step[0] == 1'(half))),
      .test_enable (scan_en),
      .gated_clk   (half_clk[half])
    );

    // one register for each value, for the reason given at the slots
    for (genvar rounder = 0; rounder < RANDOM_ROUNDERS; rounder++) begin : g_rounder
      logic signed [23:0] stored;

      always_ff @(posedge half_clk[half]) begin
        stored <= rounded[rounder];
      end

      assign rounded_held[RANDOM_ROUNDERS * half + rounder] = stored;
    end
  end

  // register results
  logic finishing;

  assign finishing = rounding && step == last_step;
  assign block_valid = finishing && !round_stochastic;
  assign block_exponent = round_exponent;
  assign block_zero = round_zero;

  always_comb begin
    for (int rounder = 0; rounder < ROUNDERS; rounder++) begin
      block_values[24 * rounder +: 24] = rounded_nearest[rounder];
    end
  end

  // sram words leave from registers, one cycle after their second half is rounded, because they travel to the macros
  logic word_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rounding && step[0] && round_stochastic;
    end
  end

  always_ff @(posedge clk) begin
    if (rounding && step[0] && round_stochastic) begin
      word_index <= step[1];
      word_wide <= round_wide;
      word_exponent <= round_exponent[7:0];
      word_overflow <= round_overflow;
      if (step == 2'd1) begin
        word_diagonal_low <= rounded_held[0] <= 0 || rounded_held[1] <= 0 || rounded_held[2] <= 0 || rounded_held[3] <= 0;
      end
    end
  end

  always_comb begin
    word = '0;
    for (int value = 0; value < 2 * RANDOM_ROUNDERS; value++) begin
      if (word_wide) begin
        word[24 * value +: 24] = rounded_held[value];
      end else begin
        word[16 * value +: 16] = rounded_held[value][15:0];
      end
    end
  end

endmodule
