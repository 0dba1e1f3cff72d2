module mvdr_fetch #(
  parameter int LANES = 2,
  parameter int VECTORS = 4,
  parameter int SCALARS = 3
) (
  input  logic                        clk,
  input  logic                        free_clk,
  input  logic                        clock_enable,
  input  logic                        scan_en,

  // term stage of the microprogram machine
  input  logic                        term_valid,
  input  logic                        term_first,
  input  logic                        sum_first,
  input  logic                        term_last,
  input  logic [1:0]                  pattern,
  input  logic [1:0]                  matrix,
  input  logic [3:0]                  group,
  input  logic [1:0]                  column,
  input  logic [1:0]                  slot,
  input  logic [1:0]                  terms,
  input  logic [95:0]                 descriptors,

  // bin inputs and configuration
  input  logic [127:0]                samples,
  input  logic [3:0]                  alpha_shift,
  input  logic [3:0]                  lambda_shift,
  input  logic [4:0]                  load_shift,
  input  logic [23:0]                 eta_value,
  input  logic [5:0]                  eta_exponent,
  input  logic [23:0]                 rest_value,
  input  logic [5:0]                  rest_exponent,
  input  logic [1:0]                  ref_left,
  input  logic [1:0]                  ref_right,

  // register file
  input  logic [VECTORS*192-1:0]      vector_values,
  input  logic [VECTORS*10-1:0]       vector_exponents,
  input  logic [SCALARS*48-1:0]       scalar_values,
  input  logic [SCALARS*10-1:0]       scalar_exponents,
  input  logic [127:0]                v_values,
  input  logic [127:0]                h_values,
  input  logic [7:0]                  ry_exponent,
  input  logic [7:0]                  rn_exponent,
  input  logic [7:0]                  p_exponent,
  input  logic [1:0]                  m,
  input  logic [1:0]                  k,

  // memory words
  input  logic                        buffer_load,
  input  logic [1:0]                  buffer_group,
  input  logic [191:0]                p_read_data,
  input  logic [127:0]                rn_read_data,
  input  logic [127:0]                ry_read_data,

  // lane operands
  output logic [LANES-1:0]            lane_valid,
  output logic                        lane_start,
  output logic                        lane_last,
  output logic [LANES-1:0]            lane_conjugate,
  output logic                        lane_negate,
  output logic [5:0]                  lane_shift,
  output logic [LANES*24-1:0]         lane_a_re,
  output logic [LANES*24-1:0]         lane_a_im,
  output logic [LANES*24-1:0]         lane_b_re,
  output logic [LANES*24-1:0]         lane_b_im,
  output logic signed [11:0]          block_exponent,

  // reciprocal operand
  output logic [23:0]                 recip_value,
  output logic signed [9:0]           recip_exponent
);

  `include "mvdr_microcode_rom.svh"

  localparam logic [23:0] UNIT_VALUE = 24'h40_0000;
  localparam logic signed [11:0] LOWEST_EXPONENT = -12'sd2048;

  term_t                term [4];
  term_t                current;
  logic [191:0]         vector_register [4];
  logic signed [11:0]   vector_exponent [4];
  logic [47:0]          scalar_register [4];
  logic signed [11:0]   scalar_exponent [4];
  logic [23:0]          constant_value [8];
  logic signed [11:0]   constant_exponent [8];
  logic [1:0]           position_of [4];
  logic signed [11:0]   matrix_lane_exponent;
  logic signed [11:0]   a_exponent [4];
  logic signed [11:0]   b_exponent [4];
  logic signed [11:0]   term_exponent [4];
  logic signed [11:0]   sum_held [3];
  logic signed [11:0]   exponent_held [4];
  logic [1:0]           slot_held;
  logic signed [11:0]   top;
  logic signed [12:0]   distance;
  logic [47:0]          a_scalar;
  logic [47:0]          b_scalar;
  logic [191:0]         a_vector;
  logic [191:0]         b_vector;
  logic [191:0]         buffer;
  logic [191:0]         high_word;
  logic [23:0]          matrix_value [16];
  logic [47:0]          matrix_entry [16];

  // descriptors of the op, slot 3 unused
  always_comb begin
    for (int number = 0; number < 3; number++) begin
      term[number] = descriptors[32*number +: TERM_BITS];
    end
    term[3] = '0;
  end

  assign current = term[slot];

  // registers padded to four so that every register number reads something defined
  always_comb begin
    for (int number = 0; number < 4; number++) begin
      vector_register[number] = 192'd0;
      vector_exponent[number] = 12'sd0;
      scalar_register[number] = 48'd0;
      scalar_exponent[number] = 12'sd0;
    end
    for (int number = 0; number < VECTORS; number++) begin
      vector_register[number] = vector_values[192*number +: 192];
      vector_exponent[number] = 12'(signed'(vector_exponents[10*number +: 10]));
    end
    for (int number = 0; number < SCALARS; number++) begin
      scalar_register[number] = scalar_values[48*number +: 48];
      scalar_exponent[number] = 12'(signed'(scalar_exponents[10*number +: 10]));
    end
  end

  // constants of the latched configuration, normalized to 24 bits
  always_comb begin
    constant_value[CONSTANT_ONE] = UNIT_VALUE;
    constant_exponent[CONSTANT_ONE] = -12'sd22;
    constant_value[CONSTANT_ALPHA_RY] = 24'h80_0000 - (24'h80_0000 >> alpha_shift);
    constant_exponent[CONSTANT_ALPHA_RY] = -12'sd23;
    constant_value[CONSTANT_ALPHA_RN] = 24'h80_0000 - (24'h80_0000 >> lambda_shift);
    constant_exponent[CONSTANT_ALPHA_RN] = -12'sd23;
    constant_value[CONSTANT_LAMBDA] = constant_value[CONSTANT_ALPHA_RN];
    constant_exponent[CONSTANT_LAMBDA] = -12'sd23;
    constant_value[CONSTANT_D_BIAS] = constant_value[CONSTANT_ALPHA_RN];
    constant_exponent[CONSTANT_D_BIAS] = 12'(lambda_shift) - 12'sd23;
    constant_value[CONSTANT_C_BIAS] = constant_value[CONSTANT_ALPHA_RN];
    constant_exponent[CONSTANT_C_BIAS] = 12'(lambda_shift) - 12'(load_shift) - 12'sd23;
    constant_value[CONSTANT_ETA] = eta_value;
    constant_exponent[CONSTANT_ETA] = 12'(signed'(eta_exponent));
    constant_value[CONSTANT_ONE_MINUS_ETA] = rest_value;
    constant_exponent[CONSTANT_ONE_MINUS_ETA] = 12'(signed'(rest_exponent));
  end

  // place of the one in a unit vector
  always_comb begin
    position_of[UNIT_K] = k;
    position_of[UNIT_M] = m;
    position_of[UNIT_REF_LEFT] = ref_left;
    position_of[UNIT_REF_RIGHT] = ref_right;
  end

  // matrix words in lane format, Ry and Rn values shifted up by 8 bits
  function automatic logic [191:0] lane_word(input logic [1:0] bank, input logic [191:0] p_word,
                                             input logic [127:0] rn_word, input logic [127:0] ry_word);
    for (int value = 0; value < 8; value++) begin
      if (bank == MATRIX_P) begin
        lane_word[24*value +: 24] = p_word[24*value +: 24];
      end else if (bank == MATRIX_RN) begin
        lane_word[24*value +: 24] = {rn_word[16*value +: 16], 8'd0};
      end else begin
        lane_word[24*value +: 24] = {ry_word[16*value +: 16], 8'd0};
      end
    end
  endfunction

  // word 0 of a matrix is held here, word 1 stays in the capture register of its memory
  // the buffer loads behind a clock gate of its own on the free-running clock, with the unit's clock
  // enable in its enable, so that it stands behind one gate and needs no hold multiplexer
  logic buffer_clk;

  mvdr_clock_gate u_buffer_gate (
    .clk         (free_clk),
    .enable      (clock_enable & buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= lane_word(buffer_group, p_read_data, rn_read_data, ry_read_data);
  end

  assign high_word = lane_word(matrix, p_read_data, rn_read_data, ry_read_data);

  always_comb begin
    for (int value = 0; value < 8; value++) begin
      matrix_value[value] = buffer[24*value +: 24];
      matrix_value[value+8] = high_word[24*value +: 24];
    end
  end

  // entries in value order: real diagonal first, then the pairs 01 02 03 12 13 23
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      matrix_entry[entry] = {24'd0, matrix_value[entry]};
    end
    for (int entry = 4; entry < 10; entry++) begin
      matrix_entry[entry] = {matrix_value[2*entry-3], matrix_value[2*entry-4]};
    end
    for (int entry = 10; entry < 16; entry++) begin
      matrix_entry[entry] = 48'd0;
    end
  end

  always_comb begin
    case (matrix)
      MATRIX_P: matrix_lane_exponent = 12'(signed'(p_exponent));
      MATRIX_RN: matrix_lane_exponent = 12'(signed'(rn_exponent)) - 12'sd8;
      default: matrix_lane_exponent = 12'(signed'(ry_exponent)) - 12'sd8;
    endcase
  end

  // exponent of each term
  function automatic logic signed [11:0] source_exponent(input logic [3:0] source,
                                                         input logic signed [11:0] constant,
                                                         input logic signed [11:0] vector,
                                                         input logic signed [11:0] scalar,
                                                         input logic signed [11:0] matrix_exponent);
    case (source)
      SOURCE_Y: source_exponent = -12'sd8;
      SOURCE_V: source_exponent = -12'sd8;
      SOURCE_H: source_exponent = -12'sd22;
      SOURCE_UNIT: source_exponent = -12'sd22;
      SOURCE_CONST: source_exponent = constant;
      SOURCE_VREG: source_exponent = vector;
      SOURCE_SREG: source_exponent = scalar;
      SOURCE_MATRIX: source_exponent = matrix_exponent;
      default: source_exponent = 12'sd0;
    endcase
  endfunction

  always_comb begin
    for (int number = 0; number < 4; number++) begin
      logic signed [11:0] offset;
      a_exponent[number] = source_exponent(term[number].a_source,
                                           constant_exponent[term[number].a_register],
                                           vector_exponent[term[number].a_register[1:0]],
                                           scalar_exponent[term[number].a_register[1:0]], matrix_lane_exponent);
      b_exponent[number] = source_exponent(term[number].b_source,
                                           constant_exponent[term[number].b_register],
                                           vector_exponent[term[number].b_register[1:0]],
                                           scalar_exponent[term[number].b_register[1:0]], matrix_lane_exponent);
      case (term[number].offset)
        OFFSET_MINUS_A: offset = -12'(alpha_shift);
        OFFSET_MINUS_B: offset = -12'(lambda_shift);
        OFFSET_LOAD_MINUS_B: offset = 12'(load_shift) - 12'(lambda_shift);
        default: offset = 12'sd0;
      endcase
      term_exponent[number] = a_exponent[number] + b_exponent[number] + offset;
    end
  end

  // the exponents of an op are held from its first term, and the lanes take the shift of a term one cycle after
  // its operands, so the alignment is found from registers and the op word never reaches the shift
  always_ff @(posedge clk) begin
    if (term_first) begin
      for (int number = 0; number < 3; number++) begin
        sum_held[number] <= (3'(number) < {1'b0, terms}) ? term_exponent[number] : LOWEST_EXPONENT;
      end
    end
    slot_held <= slot;
  end

  always_comb begin
    for (int number = 0; number < 3; number++) begin
      exponent_held[number] = sum_held[number];
    end
    exponent_held[3] = LOWEST_EXPONENT;
  end

  always_comb begin
    top = exponent_held[0];
    for (int number = 1; number < 3; number++) begin
      if (exponent_held[number] > top) begin
        top = exponent_held[number];
      end
    end
  end

  assign distance = 13'(top) - 13'(exponent_held[slot_held]);
  assign lane_shift = (distance > 13'sd63) ? 6'd63 : 6'(distance);
  assign block_exponent = top - 12'sd4;

  // vector operands shared by the lanes, in lane format (operand a never reads v or h, which the generator checks)
  function automatic logic [191:0] vector_source(input logic [3:0] source, input logic [127:0] short_vector,
                                                 input logic [191:0] vector);
    for (int entry = 0; entry < 4; entry++) begin
      if (source == SOURCE_VREG) begin
        vector_source[48*entry +: 48] = vector[48*entry +: 48];
      end else begin
        vector_source[48*entry +: 48] = {short_vector[32*entry+16 +: 16], 8'd0, short_vector[32*entry +: 16], 8'd0};
      end
    end
  endfunction

  function automatic logic [127:0] short_source(input logic [3:0] source, input logic [127:0] y,
                                                input logic [127:0] v, input logic [127:0] h);
    case (source)
      SOURCE_V: short_source = v;
      SOURCE_H: short_source = h;
      default: short_source = y;
    endcase
  endfunction

  always_comb begin
    a_scalar = (current.a_source == SOURCE_CONST) ? {24'd0, constant_value[current.a_register]} : scalar_register[current.a_register[1:0]];
    b_scalar = (current.b_source == SOURCE_CONST) ? {24'd0, constant_value[current.b_register]} : scalar_register[current.b_register[1:0]];
    a_vector = vector_source(current.a_source, samples, vector_register[current.a_register[1:0]]);
    b_vector = vector_source(current.b_source, short_source(current.b_source, samples, v_values, h_values),
                             vector_register[current.b_register[1:0]]);
  end

  // reciprocal operand is the real part of the scalar of operand a, because a RECIP op sits in slot 0
  assign recip_value = a_scalar[23:0];
  assign recip_exponent = 10'(a_exponent[0]);

  // per-lane element, matrix entry and operand order
  function automatic logic [1:0] element(input logic [2:0] rule, input logic [1:0] row, input logic [1:0] col,
                                         input logic [1:0] position [4]);
    case (rule)
      RULE_I: element = row;
      RULE_J: element = col;
      RULE_K: element = position[UNIT_K];
      RULE_M: element = position[UNIT_M];
      RULE_REF_LEFT: element = position[UNIT_REF_LEFT];
      RULE_REF_RIGHT: element = position[UNIT_REF_RIGHT];
      default: element = 2'd0;
    endcase
  endfunction

  // scalars and unit vectors are formed after the element is picked, so they stay out of the shared vectors
  function automatic logic [47:0] lane_operand(input logic [3:0] source, input logic [191:0] vector,
                                               input logic [47:0] scalar, input logic [1:0] index,
                                               input logic [1:0] unit_position);
    case (source)
      SOURCE_CONST, SOURCE_SREG: lane_operand = scalar;
      SOURCE_UNIT: lane_operand = {24'd0, (unit_position == index) ? UNIT_VALUE : 24'd0};
      default: lane_operand = vector[48*index +: 48];
    endcase
  endfunction

  function automatic logic [3:0] elements(input logic [1:0] kind);
    case (kind)
      PATTERN_UPDATE: elements = 4'd10;
      PATTERN_SINGLE: elements = 4'd1;
      default: elements = 4'd4;
    endcase
  endfunction

  assign lane_start = sum_first;
  assign lane_last = term_last;
  assign lane_negate = current.negate[0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]  position;
    logic [1:0]  row;
    logic [1:0]  col;
    logic [3:0]  entry;
    logic        lower;
    logic [47:0] a_entry;
    logic [47:0] b_entry;
    logic [47:0] first_operand;
    logic [47:0] second_operand;
    logic        conjugate;

    assign position = group * 4'(LANES) + 4'(lane);

    always_comb begin
      row = position[1:0];
      col = column;
      lower = 1'b0;
      entry = 4'd0;
      case (pattern)
        PATTERN_UPDATE: begin
          entry = position;
          case (position)
            4'd4: begin
              row = 2'd0;
              col = 2'd1;
            end
            4'd5: begin
              row = 2'd0;
              col = 2'd2;
            end
            4'd6: begin
              row = 2'd0;
              col = 2'd3;
            end
            4'd7: begin
              row = 2'd1;
              col = 2'd2;
            end
            4'd8: begin
              row = 2'd1;
              col = 2'd3;
            end
            4'd9: begin
              row = 2'd2;
              col = 2'd3;
            end
            default: begin
              row = position[1:0];
              col = position[1:0];
            end
          endcase
        end
        PATTERN_MATVEC: begin
          // a single term (no column loop) takes one column, named by the rule of operand b
          if (~current.loop[0]) begin
            col = element(current.b_rule, row, column, position_of);
          end
          lower = position[1:0] > col;
          case ({lower ? col : position[1:0], lower ? position[1:0] : col})
            4'b0101: entry = 4'd1;
            4'b1010: entry = 4'd2;
            4'b1111: entry = 4'd3;
            4'b0001: entry = 4'd4;
            4'b0010: entry = 4'd5;
            4'b0011: entry = 4'd6;
            4'b0110: entry = 4'd7;
            4'b0111: entry = 4'd8;
            4'b1011: entry = 4'd9;
            default: entry = 4'd0;
          endcase
        end
        PATTERN_SINGLE: begin
          row = 2'd0;
        end
        default: begin
        end
      endcase
    end

    always_comb begin
      a_entry = lane_operand(current.a_source, a_vector, a_scalar, element(current.a_rule, row, col, position_of),
                             position_of[current.a_register[1:0]]);
      b_entry = lane_operand(current.b_source, b_vector, b_scalar, element(current.b_rule, row, col, position_of),
                             position_of[current.b_register[1:0]]);
    end

    // a lower entry is the conjugate of the stored upper one, so the lane forms x * conj(M) with the operands swapped
    always_comb begin
      if (current.a_source == SOURCE_MATRIX) begin
        first_operand = lower ? b_entry : matrix_entry[entry];
        second_operand = lower ? matrix_entry[entry] : b_entry;
        conjugate = lower | current.conjugate[0];
      end else begin
        first_operand = a_entry;
        second_operand = b_entry;
        conjugate = current.conjugate[0];
      end
    end

    assign lane_conjugate[lane] = conjugate;
    assign lane_valid[lane] = term_valid & (position < elements(pattern));
    assign lane_a_re[24*lane +: 24] = first_operand[23:0];
    assign lane_a_im[24*lane +: 24] = first_operand[47:24];
    assign lane_b_re[24*lane +: 24] = second_operand[23:0];
    assign lane_b_im[24*lane +: 24] = second_operand[47:24];
  end

endmodule
