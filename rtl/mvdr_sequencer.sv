module mvdr_sequencer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,

  // bin input
  output logic         accept,
  input  logic         bin_valid,
  output logic         bin_take,
  input  logic [127:0] bin_samples,
  input  logic [6:0]   bin_index,
  input  logic [7:0]   bin_presence,

  // configuration and status
  input  logic [31:0]  config0,
  input  logic [31:0]  config1,
  output logic         initialized,
  output logic [15:0]  event_count,
  output logic [23:0]  bin_count,

  // output stage
  input  logic         output_full,

  // memory test
  output logic         drained,
  input  logic         test_request,
  input  logic         test_start,
  input  logic         test_active,
  input  logic         test_hold,
  input  logic         test_enable,
  input  logic         test_write,
  input  logic [7:0]   test_address,
  input  logic [63:0]  test_word,
  input  logic [8:0]   test_armed,

  // microprogram machine
  output logic         clock_enable,
  output logic         start,
  output logic [127:0] samples,
  output logic [6:0]   index,
  output logic         absent,
  output logic [3:0]   alpha_shift,
  output logic [3:0]   lambda_shift,
  output logic [23:0]  eta_value,
  output logic [5:0]   eta_exponent,
  output logic [23:0]  rest_value,
  output logic [5:0]   rest_exponent,
  output logic [1:0]   ref_left,
  output logic [1:0]   ref_right,
  output logic [4:0]   load_shift,
  input  logic         done,
  input  logic         reinit,

  // memory requests of the microprogram machine
  input  logic         p_enable,
  input  logic         p_write,
  input  logic         p_word,
  input  logic [191:0] p_write_data,
  input  logic         rn_enable,
  input  logic         rn_write,
  input  logic         rn_word,
  input  logic [127:0] rn_write_data,
  input  logic         ry_enable,
  input  logic         ry_write,
  input  logic         ry_word,
  input  logic [127:0] ry_write_data,
  input  logic         s_enable,
  input  logic         s_write,
  input  logic         s_word,
  input  logic [127:0] s_write_data,

  // memory ports
  output logic         p_sram_enable,
  output logic         p_sram_write,
  output logic [7:0]   p_sram_address,
  output logic [191:0] p_sram_write_data,
  output logic         rn_sram_enable,
  output logic         rn_sram_write,
  output logic [7:0]   rn_sram_address,
  output logic [127:0] rn_sram_write_data,
  output logic         ry_sram_enable,
  output logic         ry_sram_write,
  output logic [7:0]   ry_sram_address,
  output logic [127:0] ry_sram_write_data,
  output logic         s_sram_enable,
  output logic         s_sram_write,
  output logic [7:0]   s_sram_address,
  output logic [127:0] s_sram_write_data
);

  // initial state of one bin
  localparam logic [23:0] P_DIAGONAL = 24'h40_0000;
  localparam logic [15:0] R_DIAGONAL = 16'h4000;
  localparam logic [31:0] UNIT = 32'h0000_4000;
  localparam logic [7:0]  R_EXPONENT = 8'hFA;
  localparam logic [7:0]  P_EXPONENT = 8'hE2;

  localparam logic [191:0] P_EVEN = {96'd0, P_DIAGONAL, P_DIAGONAL, P_DIAGONAL, P_DIAGONAL};
  localparam logic [127:0] R_EVEN = {64'd0, R_DIAGONAL, R_DIAGONAL, R_DIAGONAL, R_DIAGONAL};
  localparam logic [127:0] S_EVEN = {UNIT, UNIT, UNIT, UNIT};
  localparam logic [127:0] S_ODD = {4'd0, 2'd0, 2'd0, P_EXPONENT, R_EXPONENT, R_EXPONENT, UNIT, UNIT, UNIT};

  logic       sweeping;
  logic [7:0] sweep_address;
  logic       reinit_pending;
  logic       running;
  logic       init_write;
  logic [7:0] init_address;
  logic       init_odd;
  logic       begin_bin;
  logic [8:0] eta_scaled;

  logic         own_request;
  logic         own_enable;
  logic         own_write;
  logic [7:0]   own_address;
  logic [63:0]  test_data [9];
  logic [191:0] own_p_data;
  logic [127:0] own_rn_data;
  logic [127:0] own_ry_data;
  logic [127:0] own_s_data;

  // initialization sweep, which starts one cycle after reset so that no memory request is made in reset,
  // and again after a memory test in the cycle after the test's last one
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweeping <= 1'b0;
      sweep_address <= 8'd0;
      initialized <= 1'b0;
      reinit_pending <= 1'b0;
    end else begin
      if (~initialized & ~sweeping & ~test_hold) begin
        sweeping <= 1'b1;
      end
      if (sweeping) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
          sweeping <= 1'b0;
          initialized <= 1'b1;
        end
      end
      if (test_start) begin
        initialized <= 1'b0;
      end
      reinit_pending <= reinit;
    end
  end

  // no new bin from the cycle in which a memory test is requested
  assign accept = initialized & ~test_request;

  // a re-initialization writes word 0 in the cycle of the request and word 1 in the next
  assign init_write = sweeping | reinit | reinit_pending;
  assign init_address = sweeping ? sweep_address : {index, reinit_pending};
  assign init_odd = init_address[0];

  // a memory test waits for the bins already taken and their re-initialization writes
  assign drained = ~bin_valid & ~running & ~init_write;

  // bin start, possibly in the cycle in which the previous bin reports done
  assign begin_bin = initialized & bin_valid & (~running | done) & ~output_full;
  assign bin_take = begin_bin;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      start <= 1'b0;
      event_count <= 16'd0;
      bin_count <= 24'd0;
    end else begin
      start <= begin_bin;
      if (begin_bin) begin
        running <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end
      if (reinit) begin
        event_count <= event_count + 16'd1;
      end
      if (done) begin
        bin_count <= bin_count + 24'd1;
      end
    end
  end

  // eta / 256 and 1 - eta / 256 as 24-bit constants, normalized here so that the fetch takes them from flops
  function automatic logic [23:0] normalized_value(input logic [8:0] value);
    normalized_value = 24'd0;
    for (int bit_number = 0; bit_number < 9; bit_number++) begin
      if (value[bit_number]) begin
        normalized_value = 24'(value) << (22 - bit_number);
      end
    end
  endfunction

  function automatic logic [5:0] normalized_exponent(input logic [8:0] value);
    normalized_exponent = -6'sd31;
    for (int bit_number = 0; bit_number < 9; bit_number++) begin
      if (value[bit_number]) begin
        normalized_exponent = 6'(bit_number - 30);
      end
    end
  endfunction

  // omnidirectional mode takes eta as exactly one
  assign eta_scaled = config0[28] ? 9'd256 : {1'b0, config0[23:16]};

  // A normalized value has its leading one at bit 22 and at most eight bits below it, and its exponent lies in
  // -31 to -22, so only the bits that can change are stored.
  logic [7:0] eta_fraction;
  logic [3:0] eta_exponent_low;
  logic [7:0] rest_fraction;
  logic [3:0] rest_exponent_low;

  assign eta_value = {1'b0, eta_fraction, 15'd0};
  assign eta_exponent = {2'b10, eta_exponent_low};
  assign rest_value = {1'b0, rest_fraction, 15'd0};
  assign rest_exponent = {2'b10, rest_exponent_low};

  // the microprogram machine sees these change only at a bin start
  // they load behind a clock gate of their own, so that they need no hold multiplexer
  logic bin_clk;

  mvdr_clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (begin_bin),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    samples <= bin_samples;
    index <= bin_index;
    absent <= bin_presence < config0[7:0];
    alpha_shift <= config0[11:8];
    lambda_shift <= config0[15:12];
    eta_fraction <= 8'(normalized_value(eta_scaled) >> 15);
    eta_exponent_low <= 4'(normalized_exponent(eta_scaled));
    rest_fraction <= 8'(normalized_value(9'd256 - eta_scaled) >> 15);
    rest_exponent_low <= 4'(normalized_exponent(9'd256 - eta_scaled));
    ref_left <= config0[25:24];
    ref_right <= config0[27:26];
    load_shift <= config1[4:0];
  end

  // gated clock runs from the bin start to the cycle after done, and in reset so that
  // the gated flops see reset edges even when the reset pin never toggled
  assign clock_enable = running | ~reset_n;

  // test word of each SRAM, with its own inject flag in the setup cycle
  always_comb begin
    for (int n = 0; n < 9; n++) begin
      test_data[n] = test_word;
      test_data[n][6] = test_word[6] | test_armed[n];
    end
  end

  // requests of the memory test and the initialization, which share one select in front of the
  // program's requests to keep the request register paths at one gate
  assign own_request = test_active | init_write;

  always_comb begin
    if (test_active) begin
      own_enable = test_enable;
      own_write = test_write;
      own_address = test_address;
      own_p_data = {test_data[2], test_data[1], test_data[0]};
      own_rn_data = {test_data[4], test_data[3]};
      own_ry_data = {test_data[6], test_data[5]};
      own_s_data = {test_data[8], test_data[7]};
    end else begin
      own_enable = 1'b1;
      own_write = 1'b1;
      own_address = init_address;
      own_p_data = init_odd ? 192'd0 : P_EVEN;
      own_rn_data = init_odd ? 128'd0 : R_EVEN;
      own_ry_data = init_odd ? 128'd0 : R_EVEN;
      own_s_data = init_odd ? S_ODD : S_EVEN;
    end
  end

  // memory requests, test and initialization first; a bin start reads the state words of its bin itself,
  // two cycles sooner than the program could
  always_comb begin
    if (own_request) begin
      p_sram_enable = own_enable;
      p_sram_write = own_write;
      p_sram_address = own_address;
      p_sram_write_data = own_p_data;
      rn_sram_enable = own_enable;
      rn_sram_write = own_write;
      rn_sram_address = own_address;
      rn_sram_write_data = own_rn_data;
      ry_sram_enable = own_enable;
      ry_sram_write = own_write;
      ry_sram_address = own_address;
      ry_sram_write_data = own_ry_data;
      s_sram_enable = own_enable;
      s_sram_write = own_write;
      s_sram_address = own_address;
      s_sram_write_data = own_s_data;
    end else begin
      p_sram_enable = p_enable;
      p_sram_write = p_write;
      p_sram_address = {index, p_word};
      p_sram_write_data = p_write_data;
      rn_sram_enable = rn_enable;
      rn_sram_write = rn_write;
      rn_sram_address = {index, rn_word};
      rn_sram_write_data = rn_write_data;
      ry_sram_enable = ry_enable;
      ry_sram_write = ry_write;
      ry_sram_address = {index, ry_word};
      ry_sram_write_data = ry_write_data;
      s_sram_enable = s_enable;
      s_sram_write = s_write;
      s_sram_address = {index, s_word};
      s_sram_write_data = s_write_data;
      if (begin_bin | start) begin
        s_sram_enable = 1'b1;
        s_sram_write = 1'b0;
        s_sram_address = begin_bin ? {bin_index, 1'b0} : {index, 1'b1};
      end
    end
  end

endmodule
