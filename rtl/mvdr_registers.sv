module mvdr_registers #(
  parameter int VECTORS = 4,
  parameter int SCALARS = 3
) (
  input  logic                  clk,
  input  logic                  free_clk,
  input  logic                  clock_enable,
  input  logic                  scan_en,

  // normalized block from the write-back
  input  logic                  block_write,
  input  logic [2:0]            block_dest,
  input  logic [2:0]            block_register,
  input  logic [191:0]          block_values,
  input  logic signed [9:0]     block_exponent,
  input  logic                  block_zero,

  // reciprocal result
  input  logic                  recip_write,
  input  logic [2:0]            recip_register,
  input  logic [23:0]           recip_value,
  input  logic signed [9:0]     recip_exponent,

  // matrix exponent after an update
  input  logic                  matrix_write,
  input  logic [1:0]            matrix_select,
  input  logic signed [7:0]     matrix_exponent,

  // largest entry of the transfer function
  input  logic                  index_write,
  input  logic [1:0]            index_value,

  // bin state from the state memory, and the initial state
  input  logic                  state_load_low,
  input  logic                  state_load_high,
  input  logic [127:0]          state_data,
  input  logic                  initial_load,

  // state words for the store
  input  logic                  advance_loading,
  output logic [127:0]          store_low,
  output logic [127:0]          store_high,

  // contents
  output logic [VECTORS*192-1:0] vector_values,
  output logic [VECTORS*10-1:0]  vector_exponents,
  output logic [SCALARS*48-1:0]  scalar_values,
  output logic [SCALARS*10-1:0]  scalar_exponents,
  output logic [127:0]           v_values,
  output logic [127:0]           h_values,
  output logic [7:0]             ry_exponent,
  output logic [7:0]             rn_exponent,
  output logic [7:0]             p_exponent,
  output logic [1:0]             m,
  output logic [1:0]             k
);

  `include "mvdr_microcode_rom.svh"

  localparam logic [31:0] UNIT_ENTRY = 32'h0000_4000;
  localparam logic [127:0] ONES = {UNIT_ENTRY, UNIT_ENTRY, UNIT_ENTRY, UNIT_ENTRY};
  localparam logic [7:0] R_EXPONENT = 8'hFA;
  localparam logic [7:0] P_EXPONENT = 8'hE2;

  logic [127:0] block_short;
  logic [127:0] h_set;
  logic [127:0] h_loaded;
  logic [95:0]  h_stored;
  logic [1:0]   stored_index;
  logic [1:0]   k_next;

  // 16-bit results of VNORM and HSET sit sign-extended in the 24-bit fields
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      block_short[32*entry +: 16] = block_values[48*entry +: 16];
      block_short[32*entry+16 +: 16] = block_values[48*entry+24 +: 16];
    end
  end

  // entry m of h is exactly one
  // every entry is written on its own and never at a variable offset, because a netlist written from such a
  // part-select was seen to simulate at the wrong width
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      h_set[32*entry +: 32] = (m == 2'(entry)) ? UNIT_ENTRY : block_short[32*entry +: 32];
    end
  end

  // stored h skips entry m
  assign stored_index = state_data[121:120];

  always_comb begin
    h_loaded[31:0] = (stored_index == 2'd0) ? UNIT_ENTRY : state_data[31:0];
    for (int entry = 1; entry < 4; entry++) begin
      if (2'(entry) < stored_index) begin
        h_loaded[32*entry +: 32] = state_data[32*entry +: 32];
      end else if (2'(entry) == stored_index) begin
        h_loaded[32*entry +: 32] = UNIT_ENTRY;
      end else begin
        h_loaded[32*entry +: 32] = state_data[32*entry-32 +: 32];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      h_stored[32*entry +: 32] = (2'(entry) < m) ? h_values[32*entry +: 32] : h_values[32*entry+32 +: 32];
    end
  end

  // vector and scalar registers
  // every register below loads behind a clock gate of its own on the free-running clock, with the
  // unit's clock enable in its enable, so that it stands behind one gate and needs no hold multiplexer
  logic vector_write [VECTORS];
  logic vector_clk [VECTORS];
  logic scalar_block [SCALARS];
  logic scalar_write [SCALARS];
  logic scalar_clk [SCALARS];
  logic v_write;
  logic h_write;
  logic v_clk;
  logic h_clk;

  for (genvar number = 0; number < VECTORS; number++) begin : g_vector
    assign vector_write[number] = block_write & (block_dest == DEST_VREG) & (block_register == 3'(number));

    mvdr_clock_gate u_gate (
      .clk         (free_clk),
      .enable      (clock_enable & vector_write[number]),
      .test_enable (scan_en),
      .gated_clk   (vector_clk[number])
    );

    always_ff @(posedge vector_clk[number]) begin
      vector_values[192*number +: 192] <= block_values;
      vector_exponents[10*number +: 10] <= block_exponent;
    end
  end

  for (genvar number = 0; number < SCALARS; number++) begin : g_scalar
    assign scalar_block[number] = block_write & (block_dest == DEST_SREG) & (block_register == 3'(number));
    assign scalar_write[number] = scalar_block[number] | (recip_write & (recip_register == 3'(number)));

    mvdr_clock_gate u_gate (
      .clk         (free_clk),
      .enable      (clock_enable & scalar_write[number]),
      .test_enable (scan_en),
      .gated_clk   (scalar_clk[number])
    );

    always_ff @(posedge scalar_clk[number]) begin
      if (scalar_block[number]) begin
        scalar_values[48*number +: 48] <= block_values[47:0];
        scalar_exponents[10*number +: 10] <= block_exponent;
      end else begin
        scalar_values[48*number +: 48] <= {24'd0, recip_value};
        scalar_exponents[10*number +: 10] <= recip_exponent;
      end
    end
  end

  // eigenvector and transfer function
  assign v_write = initial_load | (block_write & (block_dest == DEST_V)) | state_load_low;
  assign h_write = initial_load | (block_write & (block_dest == DEST_H)) | state_load_high;

  mvdr_clock_gate u_v_gate (
    .clk         (free_clk),
    .enable      (clock_enable & v_write),
    .test_enable (scan_en),
    .gated_clk   (v_clk)
  );

  mvdr_clock_gate u_h_gate (
    .clk         (free_clk),
    .enable      (clock_enable & h_write),
    .test_enable (scan_en),
    .gated_clk   (h_clk)
  );

  always_ff @(posedge v_clk) begin
    if (initial_load) begin
      v_values <= ONES;
    end else if (block_write & (block_dest == DEST_V)) begin
      v_values <= block_zero ? ONES : block_short;
    end else begin
      v_values <= state_data;
    end
  end

  always_ff @(posedge h_clk) begin
    if (initial_load) begin
      h_values <= ONES;
    end else if (block_write & (block_dest == DEST_H)) begin
      h_values <= h_set;
    end else begin
      h_values <= h_loaded;
    end
  end

  // exponents and indices of the bin
  always_ff @(posedge clk) begin
    if (initial_load) begin
      ry_exponent <= R_EXPONENT;
      rn_exponent <= R_EXPONENT;
      p_exponent <= P_EXPONENT;
      m <= 2'd0;
      k <= 2'd0;
    end else if (state_load_high) begin
      ry_exponent <= state_data[103:96];
      rn_exponent <= state_data[111:104];
      p_exponent <= state_data[119:112];
      m <= state_data[121:120];
      k <= state_data[123:122];
    end else begin
      if (matrix_write & (matrix_select == MATRIX_RY)) begin
        ry_exponent <= matrix_exponent;
      end
      if (matrix_write & (matrix_select == MATRIX_RN)) begin
        rn_exponent <= matrix_exponent;
      end
      if (matrix_write & (matrix_select == MATRIX_P)) begin
        p_exponent <= matrix_exponent;
      end
      if (index_write) begin
        m <= index_value;
      end
    end
  end

  // state words
  assign k_next = advance_loading ? k + 2'd1 : k;
  assign store_low = v_values;
  assign store_high = {4'd0, k_next, m, p_exponent, rn_exponent, ry_exponent, h_stored};

endmodule
