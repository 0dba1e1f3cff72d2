module mvdr_microcode #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  free_clk,
  input  logic                  clock_enable,
  input  logic                  scan_en,
  input  logic                  reset_n,

  // bin controller
  input  logic                  start,
  input  logic                  absent,
  output logic                  done,
  output logic                  reinit,

  // term stage, to the fetch
  output logic                  term_valid,
  output logic                  term_first,
  output logic                  sum_first,
  output logic                  term_last,
  output logic [1:0]            pattern,
  output logic [1:0]            matrix,
  output logic [3:0]            group,
  output logic [1:0]            column,
  output logic [1:0]            slot,
  output logic [1:0]            terms,
  output logic [95:0]           descriptors,
  input  logic signed [11:0]    term_exponent,

  // reciprocal unit
  output logic                  recip_start,
  input  logic                  recip_done,
  input  logic                  recip_positive,

  // lanes and write-back
  input  logic [LANES*56-1:0]   lane_result_re,
  output logic                  sum_valid,
  output logic [LANES-1:0]      sum_enable,
  output logic [3:0]            sum_group,
  output logic                  sum_first_group,
  output logic                  sum_last_group,
  output logic [2:0]            sum_mode,
  output logic signed [11:0]    sum_exponent,
  input  logic                  block_valid,
  input  logic [191:0]          block_values,
  input  logic                  word_valid,
  input  logic                  word_index,
  input  logic [191:0]          word,
  input  logic                  word_overflow,
  input  logic                  word_diagonal_low,

  // register file
  output logic                  block_write,
  output logic [2:0]            block_dest,
  output logic [2:0]            block_register,
  output logic                  recip_write,
  output logic [2:0]            recip_register,
  output logic                  matrix_write,
  output logic [1:0]            matrix_select,
  output logic                  index_write,
  output logic [1:0]            index_value,
  output logic                  state_load_low,
  output logic                  state_load_high,
  output logic                  initial_load,
  output logic                  advance_loading,
  input  logic [127:0]          store_low,
  input  logic [127:0]          store_high,

  // matrix buffer of the fetch
  output logic                  buffer_load,
  output logic [1:0]            buffer_group,

  // memory requests
  output logic                  p_enable,
  output logic                  p_write,
  output logic                  p_word,
  output logic [191:0]          p_write_data,
  output logic                  rn_enable,
  output logic                  rn_write,
  output logic                  rn_word,
  output logic [127:0]          rn_write_data,
  output logic                  ry_enable,
  output logic                  ry_write,
  output logic                  ry_word,
  output logic [127:0]          ry_write_data,
  output logic                  s_enable,
  output logic                  s_write,
  output logic                  s_word,
  output logic [127:0]          s_write_data,

  // output bin
  output logic                  result_valid,
  output logic [15:0]           left_re,
  output logic [15:0]           left_im,
  output logic [15:0]           right_re,
  output logic [15:0]           right_im
);

  `include "mvdr_microcode_rom.svh"

  localparam int REGISTER_BITS = $clog2(VECTOR_REGISTERS > SCALAR_REGISTERS ? VECTOR_REGISTERS : SCALAR_REGISTERS);

  typedef struct packed {
    logic                     argmax;
    logic [2:0]               mode;
    logic [2:0]               dest;
    logic [REGISTER_BITS-1:0] register_number;
    logic [1:0]               matrix;
    logic                     check;
    logic [3:0]               group_number;
    logic [LANES-1:0]         enable;
    logic                     first;
    logic                     last;
  } token_t;

  typedef struct packed {
    logic [2:0]               dest;
    logic [REGISTER_BITS-1:0] register_number;
  } block_t;

  logic                   active;
  logic                   running;
  logic [CYCLE_BITS-1:0]  cycle;
  logic [6:0]             pc;
  logic [6:0]             address;
  logic [4:0]             read_pc;
  logic [4:0]             read_address;
  microcode_t             word_now;
  read_t                  read_now;
  logic                   launch;
  logic                   finish;
  logic                   read_hit;

  microcode_t             op;
  logic                   busy;
  logic [1:0]             last_column;
  logic [3:0]             last_group;
  logic [1:0]             group_terms;
  logic                   reinit_flag;
  logic                   recip_pending;
  logic                   recip_check;
  logic [1:0]             store_step;

  token_t                 token [4];
  logic signed [11:0]     token_exponent [1:3];
  token_t                 token_new;
  block_t                 pending_new;
  block_t                 pending [2];
  logic [1:0]             word_matrix;
  logic                   word_check;
  logic [REGISTER_BITS-1:0] recip_number;
  logic [1:0]             pending_count;
  logic                   pending_push;
  logic                   pending_pop;
  logic [3:0]             token_valid;

  logic                   read_active;
  logic [1:0]             read_group;
  logic                   read_word;
  logic [2:0]             read_valid_delay;
  logic [1:0]             read_group_delay [3];
  logic [2:0]             read_word_delay;

  logic [55:0]            best_power;
  logic [1:0]             best_index;
  logic [55:0]            group_power;
  logic [1:0]             group_index;

  // program and read tables for the lane count
  assign word_now = MICROCODE[LANES][address];
  assign read_now = READ_TABLE[LANES][read_address];

  // every op launches at the cycle the program gives it
  assign running = (active | start) & ~done;
  assign address = start ? (absent ? 7'd0 : 7'(PRESENT_ENTRY[LANES])) : pc;
  assign read_address = start ? (absent ? 5'd0 : 5'(PRESENT_READ_ENTRY[LANES])) : read_pc;
  assign launch = running & (cycle == word_now.launch) & (word_now.kind != KIND_END);
  assign finish = running & (cycle == word_now.launch) & (word_now.kind == KIND_END);
  assign read_hit = running & (cycle == read_now.read_cycle);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      cycle <= '0;
      pc <= 7'd0;
      read_pc <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (done) begin
        active <= 1'b0;
        cycle <= '0;
      end else if (running) begin
        active <= 1'b1;
        cycle <= cycle + 1'b1;
      end
      if (launch | finish) begin
        pc <= address + 7'd1;
      end else if (start) begin
        pc <= address;
      end
      if (read_hit) begin
        read_pc <= read_address + 5'd1;
      end else if (start) begin
        read_pc <= read_address;
      end
    end
  end

  // term stage
  always_comb begin
    case (slot)
      2'd1: last_column = op.term[1].loop[0] ? 2'd3 : 2'd0;
      2'd2: last_column = op.term[2].loop[0] ? 2'd3 : 2'd0;
      default: last_column = op.term[0].loop[0] ? 2'd3 : 2'd0;
    endcase
  end

  assign last_group = 4'((32'(elements(op.pattern)) - 1) / LANES);
  assign term_valid = busy;
  assign term_first = busy & (group == 4'd0) & (slot == 2'd0) & (column == 2'd0);
  assign sum_first = busy & (slot == 2'd0) & (column == 2'd0);

  // a last term kept to the diagonal is left out of groups without a diagonal entry
  always_comb begin
    logic diagonal_last;
    case (op.terms)
      2'd2: diagonal_last = op.term[1].diagonal[0];
      2'd3: diagonal_last = op.term[2].diagonal[0];
      default: diagonal_last = 1'b0;
    endcase
    group_terms = op.terms;
    if (diagonal_last & (group * 4'(LANES) >= 4'd4)) begin
      group_terms = op.terms - 2'd1;
    end
  end

  assign term_last = busy & (slot == group_terms - 2'd1) & (column == last_column);
  assign pattern = op.pattern;
  assign matrix = op.matrix;
  assign terms = op.terms;

  // each term descriptor travels in a 32-bit field
  assign descriptors = {32'(op.term[2]), 32'(op.term[1]), 32'(op.term[0])};

  function automatic logic [3:0] elements(input logic [1:0] kind);
    case (kind)
      PATTERN_UPDATE: elements = 4'd10;
      PATTERN_SINGLE: elements = 4'd1;
      default: elements = 4'd4;
    endcase
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      group <= 4'd0;
      slot <= 2'd0;
      column <= 2'd0;
    end else begin
      if (launch) begin
        busy <= (word_now.kind == KIND_MAC) | (word_now.kind == KIND_ARGMAX);
        group <= 4'd0;
        slot <= 2'd0;
        column <= 2'd0;
      end else if (busy) begin
        if (column != last_column) begin
          column <= column + 2'd1;
        end else if (slot != group_terms - 2'd1) begin
          column <= 2'd0;
          slot <= slot + 2'd1;
        end else begin
          column <= 2'd0;
          slot <= 2'd0;
          group <= group + 4'd1;
          if (group == last_group) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  // op register
  // Only the bits in which the launched words of the program differ are stored, one flop for each set of bits
  // that are alike in all of them. The other bits are the program's constants, and the launch cycle is read
  // from the program word alone.
  localparam int OP_BITS = $bits(microcode_t);
  localparam int POSITION_BITS = $clog2(OP_BITS);
  localparam int NONE = 255;

  typedef logic [OP_BITS-1:0][7:0] op_map_t;

  function automatic op_map_t alike_bits();
    microcode_t                              program_word;
    logic [PROGRAM_WORDS-1:0]                launched;
    logic [OP_BITS-1:0][PROGRAM_WORDS-1:0]   columns;
    microcode_t                              read_from_op;
    op_map_t                                 alike;

    read_from_op = '1;
    read_from_op.launch = '0;
    launched = '0;
    for (int word_address = PROGRAM_WORDS - 1; word_address >= 0; word_address--) begin
      program_word = MICROCODE[LANES][word_address];
      launched = {launched[PROGRAM_WORDS-2:0], program_word.kind != KIND_END};
      for (int position = 0; position < OP_BITS; position++) begin
        columns[position] = {columns[position][PROGRAM_WORDS-2:0], program_word[position] & (program_word.kind != KIND_END)};
      end
    end

    for (int position = 0; position < OP_BITS; position++) begin
      alike[position] = 8'(NONE);
      if (read_from_op[position] && columns[position] != '0 && columns[position] != launched) begin
        for (int other = position; other >= 0; other--) begin
          if (read_from_op[other] && columns[other] == columns[position]) begin
            alike[position] = 8'(other);
          end
        end
      end
    end
    return alike;
  endfunction

  localparam op_map_t OP_ALIKE = alike_bits();

  // flop of each bit, or NONE
  function automatic op_map_t op_slots();
    op_map_t slots;
    int      count;

    count = 0;
    for (int position = 0; position < OP_BITS; position++) begin
      slots[position] = 8'(NONE);
      if (OP_ALIKE[position] == 8'(position)) begin
        slots[position] = 8'(count);
        count++;
      end else if (OP_ALIKE[position] != 8'(NONE)) begin
        slots[position] = slots[OP_ALIKE[position]];
      end
    end
    return slots;
  endfunction

  // bit of the program word that each flop takes
  function automatic op_map_t op_positions();
    op_map_t positions;
    int      count;

    positions = '0;
    count = 0;
    for (int position = 0; position < OP_BITS; position++) begin
      if (OP_ALIKE[position] == 8'(position)) begin
        positions[count] = 8'(position);
        count++;
      end
    end
    return positions;
  endfunction

  function automatic int op_flops();
    int count;

    count = 0;
    for (int position = 0; position < OP_BITS; position++) begin
      if (OP_ALIKE[position] == 8'(position)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic microcode_t op_constants();
    microcode_t constants;

    constants = '0;
    for (int word_address = PROGRAM_WORDS - 1; word_address >= 0; word_address--) begin
      if (MICROCODE[LANES][word_address].kind != KIND_END) begin
        constants = MICROCODE[LANES][word_address];
      end
    end
    constants.launch = '0;
    return constants;
  endfunction

  localparam op_map_t OP_SLOT = op_slots();
  localparam op_map_t OP_POSITION = op_positions();
  localparam int OP_FLOPS = op_flops();
  localparam microcode_t OP_CONSTANTS = op_constants();

  // the stored fields load behind a clock gate of their own on the free-running clock, with the unit's clock
  // enable in its enable, so that they need no hold multiplexer
  logic [OP_FLOPS-1:0] op_stored;
  logic                op_clk;

  mvdr_clock_gate u_op_gate (
    .clk         (free_clk),
    .enable      (clock_enable & launch),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    for (int flop = 0; flop < OP_FLOPS; flop++) begin
      op_stored[flop] <= word_now[POSITION_BITS'(OP_POSITION[flop])];
    end
  end

  for (genvar position = 0; position < OP_BITS; position++) begin : g_op
    localparam int SLOT = int'(OP_SLOT[position]);

    if (SLOT == NONE) begin : g_constant
      assign op[position] = OP_CONSTANTS[position];
    end else begin : g_stored
      assign op[position] = op_stored[SLOT];
    end
  end

  // one token a group follows the lanes to the write-back
  always_comb begin
    token_new.argmax = op.kind == KIND_ARGMAX;
    token_new.mode = op.mode;
    token_new.dest = op.dest;
    token_new.register_number = REGISTER_BITS'(op.dest_register);
    token_new.matrix = op.matrix;
    token_new.check = op.check[0];
    token_new.group_number = group;
    for (int lane = 0; lane < LANES; lane++) begin
      token_new.enable[lane] = 4'(group) * 4'(LANES) + 4'(lane) < elements(op.pattern);
    end
    token_new.first = group == 4'd0;
    token_new.last = group == last_group;
  end

  // token stages 0 to 3 run beside the lanes, so stage 3 meets the sums, and the exponent of a block joins at
  // stage 1 because the fetch finds it from the exponents that it holds
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      token_valid <= 4'd0;
    end else begin
      token_valid <= {token_valid[2:0], term_last};
    end
  end

  always_ff @(posedge clk) begin
    token[0] <= token_new;
    token[1] <= token[0];
    token[2] <= token[1];
    token[3] <= token[2];
    token_exponent[1] <= term_exponent;
    token_exponent[2] <= token_exponent[1];
    token_exponent[3] <= token_exponent[2];
  end

  // blocks being rounded: register blocks leave in order, and the matrix in flight is kept apart because its
  // words may leave in the same cycle as a later register block
  assign pending_push = token_valid[3] & token[3].last & ~token[3].argmax & ~matrix_mode(token[3].mode);
  assign pending_pop = block_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_count <= 2'd0;
    end else begin
      pending_count <= pending_count + {1'b0, pending_push} - {1'b0, pending_pop};
    end
  end

  assign pending_new.dest = token[3].dest;
  assign pending_new.register_number = token[3].register_number;

  always_ff @(posedge clk) begin
    if (pending_pop) begin
      pending[0] <= (pending_push & (pending_count == 2'd1)) ? pending_new : pending[1];
      if (pending_push & (pending_count == 2'd2)) begin
        pending[1] <= pending_new;
      end
    end else if (pending_push) begin
      if (pending_count == 2'd0) begin
        pending[0] <= pending_new;
      end else begin
        pending[1] <= pending_new;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[3] & token[3].last & matrix_mode(token[3].mode)) begin
      word_matrix <= token[3].matrix;
      word_check <= token[3].check;
    end
  end

  function automatic logic matrix_mode(input logic [2:0] mode);
    matrix_mode = (mode == MODE_RYRN) | (mode == MODE_P);
  endfunction

  // the program was scheduled for the write-back's latencies, so a block must never come out without its token
  assert property (@(posedge clk) disable iff (!reset_n) block_valid |-> pending_count != 2'd0);

  // sums to the write-back
  assign sum_valid = token_valid[3] & ~token[3].argmax;
  assign sum_enable = token[3].enable;
  assign sum_group = token[3].group_number;
  assign sum_first_group = token[3].first;
  assign sum_last_group = token[3].last;
  assign sum_mode = token[3].mode;
  assign sum_exponent = token_exponent[3];

  // normalized blocks into the register file
  assign block_write = block_valid;
  assign block_dest = pending[0].dest;
  assign block_register = 3'(pending[0].register_number);

  // largest power for ARGMAX, the first of equal ones wins
  // the lane sums are registered first, so that the compare chain starts at a flop next to it
  // Only the group bits that reach the two-bit index are kept, one with an even lane count and two otherwise.
  localparam int GROUP_BITS = (LANES % 2 == 0) ? 1 : 2;

  logic                   power_valid;
  logic                   power_first;
  logic                   power_last;
  logic [LANES-1:0]       power_enable;
  logic [GROUP_BITS-1:0]  power_group;
  logic [LANES*56-1:0]    power;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= token_valid[3] & token[3].argmax;
    end
  end

  always_ff @(posedge clk) begin
    power_first <= token[3].first;
    power_last <= token[3].last;
    power_enable <= token[3].enable;
    power_group <= token[3].group_number[GROUP_BITS-1:0];
    power <= lane_result_re;
  end

  always_comb begin
    group_power = best_power;
    group_index = best_index;
    for (int lane = 0; lane < LANES; lane++) begin
      if (power_enable[lane]) begin
        if ((power_first & (lane == 0)) | (power[56*lane +: 56] > group_power)) begin
          group_power = power[56*lane +: 56];
          group_index = 2'(32'(power_group) * LANES + lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid) begin
      best_power <= group_power;
      best_index <= group_index;
    end
  end

  assign index_write = power_valid & power_last;
  assign index_value = group_index;

  // matrix words to memory and the new exponent to the register file
  assign matrix_write = word_valid & ~word_index;
  assign matrix_select = word_matrix;

  // re-initialization requests from a reciprocal or from the update of P
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reinit_flag <= 1'b0;
      reinit <= 1'b0;
      recip_pending <= 1'b0;
      recip_check <= 1'b0;
      recip_number <= '0;
      store_step <= 2'd0;
    end else begin
      if (start) begin
        reinit_flag <= 1'b0;
      end else if (recip_done & recip_check & ~recip_positive) begin
        reinit_flag <= 1'b1;
      end else if (word_valid & ~word_index & word_check & (word_overflow | word_diagonal_low)) begin
        reinit_flag <= 1'b1;
      end
      reinit <= launch & (word_now.kind == KIND_CHECK) & reinit_flag;
      recip_pending <= launch & (word_now.kind == KIND_RECIP);
      if (launch & (word_now.kind == KIND_RECIP)) begin
        recip_check <= word_now.check[0];
        recip_number <= REGISTER_BITS'(word_now.dest_register);
      end
      if (launch & (word_now.kind == KIND_STORE)) begin
        store_step <= 2'd1;
      end else if (store_step == 2'd1) begin
        store_step <= 2'd2;
      end else begin
        store_step <= 2'd0;
      end
    end
  end

  assign recip_start = recip_pending;
  assign recip_register = 3'(recip_number);
  assign recip_write = recip_done;
  assign initial_load = launch & (word_now.kind == KIND_CHECK) & reinit_flag;
  assign advance_loading = absent & ~reinit_flag;

  // memory reads from the read table, two words each
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_active <= 1'b0;
      read_word <= 1'b0;
      read_group <= 2'd0;
      read_valid_delay <= 3'd0;
      read_word_delay <= 3'd0;
    end else begin
      if (read_hit) begin
        read_active <= 1'b1;
        read_word <= 1'b0;
        read_group <= read_now.read_group;
      end else if (read_active & ~read_word) begin
        read_word <= 1'b1;
      end else begin
        read_active <= 1'b0;
        read_word <= 1'b0;
      end
      read_valid_delay <= {read_valid_delay[1:0], read_active};
      read_word_delay <= {read_word_delay[1:0], read_word};
    end
  end

  always_ff @(posedge clk) begin
    read_group_delay[0] <= read_group;
    read_group_delay[1] <= read_group_delay[0];
    read_group_delay[2] <= read_group_delay[1];
  end

  // read data is in the capture registers three cycles after the request
  assign buffer_load = read_valid_delay[2] & ~read_word_delay[2];
  assign buffer_group = read_group_delay[2];

  // the bin controller reads the state words in the cycle before start and in the start cycle
  logic [2:0] start_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_delay <= 3'd0;
    end else begin
      start_delay <= {start_delay[1:0], start};
    end
  end

  assign state_load_low = start_delay[1];
  assign state_load_high = start_delay[2];

  // requests by memory: reads, matrix words from the write-back, and the state store
  logic p_word_write;
  logic rn_word_write;
  logic ry_word_write;
  logic store_write;

  assign p_word_write = word_valid & (word_matrix == MATRIX_P);
  assign rn_word_write = word_valid & (word_matrix == MATRIX_RN);
  assign ry_word_write = word_valid & (word_matrix == MATRIX_RY);
  assign store_write = store_step != 2'd0;

  assign p_enable = p_word_write | read_active & (read_group == MATRIX_P);
  assign p_write = p_word_write;
  assign p_word = p_word_write ? word_index : read_word;
  assign p_write_data = word;
  assign rn_enable = rn_word_write | read_active & (read_group == MATRIX_RN);
  assign rn_write = rn_word_write;
  assign rn_word = rn_word_write ? word_index : read_word;
  assign rn_write_data = word[127:0];
  assign ry_enable = ry_word_write | read_active & (read_group == MATRIX_RY);
  assign ry_write = ry_word_write;
  assign ry_word = ry_word_write ? word_index : read_word;
  assign ry_write_data = word[127:0];
  assign s_enable = store_write;
  assign s_write = store_write;
  assign s_word = store_step[1];
  assign s_write_data = store_step[1] ? store_high : store_low;

  // output bin, sent when the second of the two samples is in
  logic output_block;
  logic output_half;

  assign output_block = block_write & ((pending[0].dest == DEST_LEFT) | (pending[0].dest == DEST_RIGHT));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      output_half <= 1'b0;
    end else begin
      result_valid <= output_block & output_half;
      if (start) begin
        output_half <= 1'b0;
      end else if (output_block) begin
        output_half <= ~output_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_write & (pending[0].dest == DEST_LEFT)) begin
      left_re <= block_values[15:0];
      left_im <= block_values[39:24];
    end
    if (block_write & (pending[0].dest == DEST_RIGHT)) begin
      right_re <= block_values[15:0];
      right_im <= block_values[39:24];
    end
  end

endmodule
