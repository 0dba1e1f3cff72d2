module mvdr_lane #(
  parameter int WIDTH = 24,
  parameter int ACC_WIDTH = 56,
  parameter int SHIFT_WIDTH = 6
) (
  input  logic                        clk,
  input  logic                        free_clk,
  input  logic                        clock_enable,
  input  logic                        scan_en,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic                        in_start,
  input  logic                        in_last,
  input  logic                        in_conjugate,
  input  logic                        in_negate,
  input  logic [SHIFT_WIDTH-1:0]      in_shift,
  input  logic signed [WIDTH-1:0]     in_a_re,
  input  logic signed [WIDTH-1:0]     in_a_im,
  input  logic signed [WIDTH-1:0]     in_b_re,
  input  logic signed [WIDTH-1:0]     in_b_im,
  output logic                        out_valid,
  output logic signed [ACC_WIDTH-1:0] out_re,
  output logic signed [ACC_WIDTH-1:0] out_im
);

  localparam int DIGITS = WIDTH / 2;
  localparam int PRODUCT_WIDTH = 2 * WIDTH + 1;
  localparam int ROWS = 2 * DIGITS + 2;

  typedef logic [PRODUCT_WIDTH-1:0] row_t;

  // booth rows carry their sign as an inverted top bit, so the sign extension of the rows of both products of a
  // component folds into this constant
  function automatic row_t sign_constant();
    row_t total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (row_t'(2) << (WIDTH + 2 * digit));
    end
    return total;
  endfunction

  localparam row_t SIGN_CONSTANT = sign_constant();

  // input register
  logic                   input_valid;
  logic                   input_start;
  logic                   input_last;
  logic                   input_conjugate;
  logic                   input_negate;
  logic [WIDTH-1:0]       a_re;
  logic [WIDTH-1:0]       a_im;
  logic [WIDTH-1:0]       b_re;
  logic [WIDTH-1:0]       b_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_start <= in_start;
      input_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    input_conjugate <= in_conjugate;
    input_negate <= in_negate;
    a_re <= in_a_re;
    a_im <= in_a_im;
    b_re <= in_b_re;
    b_im <= in_b_im;
  end

  // product signs
  logic flip_re_re;
  logic flip_im_im;
  logic flip_im_re;
  logic flip_re_im;

  assign flip_re_re = input_negate;
  assign flip_im_im = ~input_conjugate ^ input_negate;
  assign flip_im_re = input_negate;
  assign flip_re_im = input_conjugate ^ input_negate;

  // booth digits of b
  logic [DIGITS-1:0] one_re;
  logic [DIGITS-1:0] two_re;
  logic [DIGITS-1:0] one_im;
  logic [DIGITS-1:0] two_im;
  logic [WIDTH:0]    b_re_padded;
  logic [WIDTH:0]    b_im_padded;

  assign b_re_padded = {b_re, 1'b0};
  assign b_im_padded = {b_im, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_booth
    logic [2:0] bits_re;
    logic [2:0] bits_im;

    assign bits_re = b_re_padded[2 * digit +: 3];
    assign bits_im = b_im_padded[2 * digit +: 3];
    assign one_re[digit] = bits_re[1] ^ bits_re[0];
    assign two_re[digit] = (bits_re == 3'b100) | (bits_re == 3'b011);
    assign one_im[digit] = bits_im[1] ^ bits_im[0];
    assign two_im[digit] = (bits_im == 3'b100) | (bits_im == 3'b011);
  end

  // partial product rows
  logic [ROWS-1:0][PRODUCT_WIDTH-1:0] rows_re;
  logic [ROWS-1:0][PRODUCT_WIDTH-1:0] rows_im;
  logic [WIDTH:0] a_re_extended;
  logic [WIDTH:0] a_im_extended;
  logic [WIDTH:0] a_re_doubled;
  logic [WIDTH:0] a_im_doubled;

  assign a_re_extended = {a_re[WIDTH-1], a_re};
  assign a_im_extended = {a_im[WIDTH-1], a_im};
  assign a_re_doubled = {a_re, 1'b0};
  assign a_im_doubled = {a_im, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_rows
    logic           negative_re_re;
    logic           negative_im_im;
    logic           negative_im_re;
    logic           negative_re_im;
    logic [WIDTH:0] select_re_re;
    logic [WIDTH:0] select_im_im;
    logic [WIDTH:0] select_im_re;
    logic [WIDTH:0] select_re_im;

    assign negative_re_re = b_re_padded[2 * digit + 2] ^ flip_re_re;
    assign negative_im_im = b_im_padded[2 * digit + 2] ^ flip_im_im;
    assign negative_im_re = b_re_padded[2 * digit + 2] ^ flip_im_re;
    assign negative_re_im = b_im_padded[2 * digit + 2] ^ flip_re_im;

    assign select_re_re = ({(WIDTH + 1){one_re[digit]}} & a_re_extended | {(WIDTH + 1){two_re[digit]}} & a_re_doubled) ^ {(WIDTH + 1){negative_re_re}};
    assign select_im_im = ({(WIDTH + 1){one_im[digit]}} & a_im_extended | {(WIDTH + 1){two_im[digit]}} & a_im_doubled) ^ {(WIDTH + 1){negative_im_im}};
    assign select_im_re = ({(WIDTH + 1){one_re[digit]}} & a_im_extended | {(WIDTH + 1){two_re[digit]}} & a_im_doubled) ^ {(WIDTH + 1){negative_im_re}};
    assign select_re_im = ({(WIDTH + 1){one_im[digit]}} & a_re_extended | {(WIDTH + 1){two_im[digit]}} & a_re_doubled) ^ {(WIDTH + 1){negative_re_im}};

    // the negation bit of each row rides in the free low bits of the next row of the same product
    if (digit == 0) begin : g_first
      assign rows_re[2 * digit] = row_t'({~select_re_re[WIDTH], select_re_re[WIDTH-1:0]});
      assign rows_re[2 * digit + 1] = row_t'({~select_im_im[WIDTH], select_im_im[WIDTH-1:0]});
      assign rows_im[2 * digit] = row_t'({~select_im_re[WIDTH], select_im_re[WIDTH-1:0]});
      assign rows_im[2 * digit + 1] = row_t'({~select_re_im[WIDTH], select_re_im[WIDTH-1:0]});
    end else begin : g_next
      assign rows_re[2 * digit] = row_t'({~select_re_re[WIDTH], select_re_re[WIDTH-1:0], 1'b0, g_rows[digit - 1].negative_re_re}) << (2 * digit - 2);
      assign rows_re[2 * digit + 1] = row_t'({~select_im_im[WIDTH], select_im_im[WIDTH-1:0], 1'b0, g_rows[digit - 1].negative_im_im}) << (2 * digit - 2);
      assign rows_im[2 * digit] = row_t'({~select_im_re[WIDTH], select_im_re[WIDTH-1:0], 1'b0, g_rows[digit - 1].negative_im_re}) << (2 * digit - 2);
      assign rows_im[2 * digit + 1] = row_t'({~select_re_im[WIDTH], select_re_im[WIDTH-1:0], 1'b0, g_rows[digit - 1].negative_re_im}) << (2 * digit - 2);
    end
  end

  assign rows_re[ROWS - 2] = SIGN_CONSTANT | (row_t'(g_rows[DIGITS - 1].negative_re_re) << (WIDTH - 2));
  assign rows_re[ROWS - 1] = row_t'(g_rows[DIGITS - 1].negative_im_im) << (WIDTH - 2);
  assign rows_im[ROWS - 2] = SIGN_CONSTANT | (row_t'(g_rows[DIGITS - 1].negative_im_re) << (WIDTH - 2));
  assign rows_im[ROWS - 1] = row_t'(g_rows[DIGITS - 1].negative_re_im) << (WIDTH - 2);

  // carry-save tree
  row_t tree_sum_re;
  row_t tree_carry_re;
  row_t tree_sum_im;
  row_t tree_carry_im;

  mvdr_carry_save #(.WIDTH(PRODUCT_WIDTH), .ROWS(ROWS)) u_tree_re (
    .rows (rows_re),
    .sum  (tree_sum_re),
    .carry(tree_carry_re)
  );

  mvdr_carry_save #(.WIDTH(PRODUCT_WIDTH), .ROWS(ROWS)) u_tree_im (
    .rows (rows_im),
    .sum  (tree_sum_im),
    .carry(tree_carry_im)
  );

  // carry-save register, without the carry row's low six bits, which the tree always leaves zero. The shift of a
  // term is taken here, a cycle after its operands, because the fetch needs that cycle to compute it.
  localparam int CARRY_LOW = 6;

  logic                     partial_valid;
  logic                     partial_start;
  logic                     partial_last;
  logic [SHIFT_WIDTH-1:0]   partial_shift;
  row_t                     sum_re;
  row_t                     sum_im;
  logic [PRODUCT_WIDTH-1:CARRY_LOW] carry_re;
  logic [PRODUCT_WIDTH-1:CARRY_LOW] carry_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_start <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= input_valid;
      partial_start <= input_start;
      partial_last <= input_last;
    end
  end

  always_ff @(posedge clk) begin
    partial_shift <= in_shift;
    sum_re <= tree_sum_re;
    sum_im <= tree_sum_im;
    carry_re <= tree_carry_re[PRODUCT_WIDTH-1:CARRY_LOW];
    carry_im <= tree_carry_im[PRODUCT_WIDTH-1:CARRY_LOW];
  end

  // aligned term register
  localparam int ALIGNED_WIDTH = PRODUCT_WIDTH + 4;

  logic                            product_valid;
  logic                            product_valid_copy;
  logic                            product_start;
  logic                            product_start_copy;
  logic                            product_last;
  logic signed [PRODUCT_WIDTH-1:0] product_re;
  logic signed [PRODUCT_WIDTH-1:0] product_im;
  logic signed [ALIGNED_WIDTH-1:0] scaled_re;
  logic signed [ALIGNED_WIDTH-1:0] scaled_im;
  logic signed [ALIGNED_WIDTH-1:0] aligned_re;
  logic signed [ALIGNED_WIDTH-1:0] aligned_im;

  assign product_re = sum_re + {carry_re, CARRY_LOW'(0)};
  assign product_im = sum_im + {carry_im, CARRY_LOW'(0)};

  // start and valid are doubled, one copy for each half of the accumulator, to keep their fan-out off the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_valid_copy <= 1'b0;
      product_start <= 1'b0;
      product_start_copy <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= partial_valid;
      product_valid_copy <= partial_valid;
      product_start <= partial_start;
      product_start_copy <= partial_start;
      product_last <= partial_last;
    end
  end

  // operands arrive left-justified, so four spare bits on the right leave room for the largest term of an op
  assign scaled_re = {product_re, 4'b0};
  assign scaled_im = {product_im, 4'b0};

  always_ff @(posedge clk) begin
    aligned_re <= scaled_re >>> partial_shift;
    aligned_im <= scaled_im >>> partial_shift;
  end

  // accumulator
  logic signed [ACC_WIDTH-1:0] term_re;
  logic signed [ACC_WIDTH-1:0] term_im;
  logic signed [ACC_WIDTH-1:0] base_re;
  logic signed [ACC_WIDTH-1:0] base_im;

  assign term_re = ACC_WIDTH'(aligned_re);
  assign term_im = ACC_WIDTH'(aligned_im);
  assign base_re = product_start ? '0 : out_re;
  assign base_im = product_start_copy ? '0 : out_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid & product_last;
    end
  end

  // each half of the accumulator loads behind a clock gate of its own on the free-running clock, with the
  // lane's clock enable in its enable, so that it stands behind one gate and needs no hold multiplexer
  logic re_clk;
  logic im_clk;

  mvdr_clock_gate u_re_gate (
    .clk         (free_clk),
    .enable      (clock_enable & product_valid),
    .test_enable (scan_en),
    .gated_clk   (re_clk)
  );

  mvdr_clock_gate u_im_gate (
    .clk         (free_clk),
    .enable      (clock_enable & product_valid_copy),
    .test_enable (scan_en),
    .gated_clk   (im_clk)
  );

  always_ff @(posedge re_clk) begin
    out_re <= base_re + term_re;
  end

  always_ff @(posedge im_clk) begin
    out_im <= base_im + term_im;
  end

endmodule
