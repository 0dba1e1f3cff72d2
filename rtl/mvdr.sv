module mvdr #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // bins
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [142:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [70:0]  out_data,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         reset_n;
  logic         gated_clk;

  logic [31:0]  config0;
  logic [31:0]  config1;
  logic         config_written;
  logic         status_ready;
  logic         status_busy;
  logic [15:0]  status_events;
  logic [23:0]  status_bins;
  logic [31:0]  core_config0;
  logic [31:0]  core_config1;

  logic         start_written;
  logic [25:0]  start_control;
  logic         mbist_busy;
  logic         mbist_done;
  logic [8:0]   mbist_failed;
  logic [23:0]  mbist_record;
  logic         core_start_request;
  logic         core_start_acknowledge;
  logic [25:0]  core_start_fields;
  logic         core_mbist_busy;
  logic         core_mbist_done;
  logic [8:0]   core_mbist_failed;
  logic [23:0]  core_mbist_record;
  logic         drained;
  logic         test_request;
  logic         test_start;
  logic         test_active;
  logic         test_hold;
  logic         test_enable;
  logic         test_write;
  logic [7:0]   test_address;
  logic [63:0]  test_word;
  logic [8:0]   test_armed;
  logic [5:0]   compare_code;
  logic [8:0]   sram_fail;

  logic         accept;
  logic         bin_valid;
  logic         bin_take;
  logic [127:0] bin_samples;
  logic [6:0]   bin_index;
  logic [7:0]   bin_presence;

  logic         initialized;
  logic [15:0]  event_count;
  logic [23:0]  bin_count;
  logic         output_full;
  logic         clock_enable;
  logic         start;
  logic [127:0] samples;
  logic [6:0]   index;
  logic         absent;
  logic [3:0]   alpha_shift;
  logic [3:0]   lambda_shift;
  logic [23:0]  eta_value;
  logic [5:0]   eta_exponent;
  logic [23:0]  rest_value;
  logic [5:0]   rest_exponent;
  logic [1:0]   ref_left;
  logic [1:0]   ref_right;
  logic [4:0]   load_shift;
  logic         done;
  logic         reinit;

  logic         p_enable;
  logic         p_write;
  logic         p_word;
  logic [191:0] p_write_data;
  logic         rn_enable;
  logic         rn_write;
  logic         rn_word;
  logic [127:0] rn_write_data;
  logic         ry_enable;
  logic         ry_write;
  logic         ry_word;
  logic [127:0] ry_write_data;
  logic         s_enable;
  logic         s_write;
  logic         s_word;
  logic [127:0] s_write_data;

  logic         p_sram_enable;
  logic         p_sram_write;
  logic [7:0]   p_sram_address;
  logic [191:0] p_sram_write_data;
  logic [191:0] p_read_data;
  logic         rn_sram_enable;
  logic         rn_sram_write;
  logic [7:0]   rn_sram_address;
  logic [127:0] rn_sram_write_data;
  logic [127:0] rn_read_data;
  logic         ry_sram_enable;
  logic         ry_sram_write;
  logic [7:0]   ry_sram_address;
  logic [127:0] ry_sram_write_data;
  logic [127:0] ry_read_data;
  logic         s_sram_enable;
  logic         s_sram_write;
  logic [7:0]   s_sram_address;
  logic [127:0] s_sram_write_data;
  logic [127:0] s_read_data;

  `include "mvdr_microcode_rom.svh"

  localparam int VECTORS = VECTOR_REGISTERS;
  localparam int SCALARS = SCALAR_REGISTERS;

  logic                  term_valid;
  logic                  term_first;
  logic                  sum_first;
  logic                  term_last;
  logic [1:0]            pattern;
  logic [1:0]            matrix;
  logic [3:0]            group;
  logic [1:0]            column;
  logic [1:0]            slot;
  logic [1:0]            terms;
  logic [95:0]           descriptors;
  logic signed [11:0]    term_exponent;

  logic [LANES-1:0]      lane_valid;
  logic                  lane_start;
  logic                  lane_last;
  logic [LANES-1:0]      lane_conjugate;
  logic                  lane_negate;
  logic [5:0]            lane_shift;
  logic [LANES*24-1:0]   lane_a_re;
  logic [LANES*24-1:0]   lane_a_im;
  logic [LANES*24-1:0]   lane_b_re;
  logic [LANES*24-1:0]   lane_b_im;
  logic [LANES*56-1:0]   lane_result_re;
  logic [LANES*56-1:0]   lane_result_im;

  logic                  recip_start;
  logic [23:0]           recip_value;
  logic signed [9:0]     recip_exponent;
  logic                  recip_done;
  logic [23:0]           recip_result;
  logic signed [9:0]     recip_result_exponent;
  logic                  recip_positive;

  logic                  sum_valid;
  logic [LANES-1:0]      sum_enable;
  logic [3:0]            sum_group;
  logic                  sum_first_group;
  logic                  sum_last_group;
  logic [2:0]            sum_mode;
  logic signed [11:0]    sum_exponent;
  logic                  block_valid;
  logic [191:0]          block_values;
  logic signed [9:0]     block_exponent;
  logic                  block_zero;
  logic                  word_valid;
  logic                  word_index;
  logic [191:0]          word;
  logic signed [7:0]     word_exponent;
  logic                  word_overflow;
  logic                  word_diagonal_low;

  logic                  block_write;
  logic [2:0]            block_dest;
  logic [2:0]            block_register;
  logic                  recip_write;
  logic [2:0]            recip_register;
  logic                  matrix_write;
  logic [1:0]            matrix_select;
  logic                  index_write;
  logic [1:0]            index_value;
  logic                  state_load_low;
  logic                  state_load_high;
  logic                  initial_load;
  logic                  advance_loading;
  logic [127:0]          store_low;
  logic [127:0]          store_high;
  logic                  buffer_load;
  logic [1:0]            buffer_group;

  logic [VECTORS*192-1:0] vector_values;
  logic [VECTORS*10-1:0]  vector_exponents;
  logic [SCALARS*48-1:0]  scalar_values;
  logic [SCALARS*10-1:0]  scalar_exponents;
  logic [127:0]           v_values;
  logic [127:0]           h_values;
  logic [7:0]             ry_exponent;
  logic [7:0]             rn_exponent;
  logic [7:0]             p_exponent;
  logic [1:0]             m;
  logic [1:0]             k;

  logic         result_valid;
  logic [15:0]  left_re;
  logic [15:0]  left_im;
  logic [15:0]  right_re;
  logic [15:0]  right_im;

  // chains are stitched in layout
  assign scan_out = 8'd0;

  // core reset
  mvdr_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_raw (rst_n),
    .test_mode   (test_mode),
    .reset_n     (reset_n)
  );

  // AHB registers
  mvdr_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .config0        (config0),
    .config1        (config1),
    .config_written (config_written),
    .start_written  (start_written),
    .start_control  (start_control),
    .status_ready   (status_ready),
    .status_busy    (status_busy),
    .status_events  (status_events),
    .status_bins    (status_bins),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_failed   (mbist_failed),
    .mbist_record   (mbist_record)
  );

  mvdr_config_sync u_config_sync (
    .clk                    (clk),
    .core_reset_n           (reset_n),
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .config0                (config0),
    .config1                (config1),
    .config_written         (config_written),
    .status_ready           (status_ready),
    .status_busy            (status_busy),
    .status_events          (status_events),
    .status_bins            (status_bins),
    .start_written          (start_written),
    .start_control          (start_control),
    .mbist_busy             (mbist_busy),
    .mbist_done             (mbist_done),
    .mbist_failed           (mbist_failed),
    .mbist_record           (mbist_record),
    .core_config0           (core_config0),
    .core_config1           (core_config1),
    .core_ready             (initialized),
    .core_events            (event_count),
    .core_bins              (bin_count),
    .core_start_request     (core_start_request),
    .core_start_acknowledge (core_start_acknowledge),
    .core_start_fields      (core_start_fields),
    .core_mbist_busy        (core_mbist_busy),
    .core_mbist_done        (core_mbist_done),
    .core_mbist_failed      (core_mbist_failed),
    .core_mbist_record      (core_mbist_record)
  );

  // bin input
  mvdr_input u_input (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset_n      (reset_n),
    .accept       (accept),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .bin_valid    (bin_valid),
    .bin_take     (bin_take),
    .bin_samples  (bin_samples),
    .bin_index    (bin_index),
    .bin_presence (bin_presence)
  );

  // bin controller
  mvdr_sequencer u_sequencer (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_n            (reset_n),
    .accept             (accept),
    .bin_valid          (bin_valid),
    .bin_take           (bin_take),
    .bin_samples        (bin_samples),
    .bin_index          (bin_index),
    .bin_presence       (bin_presence),
    .config0            (core_config0),
    .config1            (core_config1),
    .initialized        (initialized),
    .event_count        (event_count),
    .bin_count          (bin_count),
    .output_full        (output_full),
    .drained            (drained),
    .test_request       (test_request),
    .test_start         (test_start),
    .test_active        (test_active),
    .test_hold          (test_hold),
    .test_enable        (test_enable),
    .test_write         (test_write),
    .test_address       (test_address),
    .test_word          (test_word),
    .test_armed         (test_armed),
    .clock_enable       (clock_enable),
    .start              (start),
    .samples            (samples),
    .index              (index),
    .absent             (absent),
    .alpha_shift        (alpha_shift),
    .lambda_shift       (lambda_shift),
    .eta_value          (eta_value),
    .eta_exponent       (eta_exponent),
    .rest_value         (rest_value),
    .rest_exponent      (rest_exponent),
    .ref_left           (ref_left),
    .ref_right          (ref_right),
    .load_shift         (load_shift),
    .done               (done),
    .reinit             (reinit),
    .p_enable           (p_enable),
    .p_write            (p_write),
    .p_word             (p_word),
    .p_write_data       (p_write_data),
    .rn_enable          (rn_enable),
    .rn_write           (rn_write),
    .rn_word            (rn_word),
    .rn_write_data      (rn_write_data),
    .ry_enable          (ry_enable),
    .ry_write           (ry_write),
    .ry_word            (ry_word),
    .ry_write_data      (ry_write_data),
    .s_enable           (s_enable),
    .s_write            (s_write),
    .s_word             (s_word),
    .s_write_data       (s_write_data),
    .p_sram_enable      (p_sram_enable),
    .p_sram_write       (p_sram_write),
    .p_sram_address     (p_sram_address),
    .p_sram_write_data  (p_sram_write_data),
    .rn_sram_enable     (rn_sram_enable),
    .rn_sram_write      (rn_sram_write),
    .rn_sram_address    (rn_sram_address),
    .rn_sram_write_data (rn_sram_write_data),
    .ry_sram_enable     (ry_sram_enable),
    .ry_sram_write      (ry_sram_write),
    .ry_sram_address    (ry_sram_address),
    .ry_sram_write_data (ry_sram_write_data),
    .s_sram_enable      (s_sram_enable),
    .s_sram_write       (s_sram_write),
    .s_sram_address     (s_sram_address),
    .s_sram_write_data  (s_sram_write_data)
  );

  // memory test controller
  mvdr_mbist u_mbist (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .start_request     (core_start_request),
    .start_acknowledge (core_start_acknowledge),
    .start_fields      (core_start_fields),
    .initialized       (initialized),
    .drained           (drained),
    .output_valid      (out_valid),
    .test_request      (test_request),
    .test_start        (test_start),
    .test_active       (test_active),
    .test_hold         (test_hold),
    .test_enable       (test_enable),
    .test_write        (test_write),
    .test_address      (test_address),
    .test_word         (test_word),
    .test_armed        (test_armed),
    .compare_code      (compare_code),
    .sram_fail         (sram_fail),
    .busy              (core_mbist_busy),
    .done              (core_mbist_done),
    .failed            (core_mbist_failed),
    .record            (core_mbist_record)
  );

  // gated clock of the microprogram machine and its datapath
  mvdr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  mvdr_microcode #(
    .LANES (LANES)
  ) u_microcode (
    .clk               (gated_clk),
    .free_clk          (clk),
    .clock_enable      (clock_enable),
    .scan_en           (scan_en),
    .reset_n           (reset_n),
    .start             (start),
    .absent            (absent),
    .done              (done),
    .reinit            (reinit),
    .term_valid        (term_valid),
    .term_first        (term_first),
    .sum_first         (sum_first),
    .term_last         (term_last),
    .pattern           (pattern),
    .matrix            (matrix),
    .group             (group),
    .column            (column),
    .slot              (slot),
    .terms             (terms),
    .descriptors       (descriptors),
    .term_exponent     (term_exponent),
    .recip_start       (recip_start),
    .recip_done        (recip_done),
    .recip_positive    (recip_positive),
    .lane_result_re    (lane_result_re),
    .sum_valid         (sum_valid),
    .sum_enable        (sum_enable),
    .sum_group         (sum_group),
    .sum_first_group   (sum_first_group),
    .sum_last_group    (sum_last_group),
    .sum_mode          (sum_mode),
    .sum_exponent      (sum_exponent),
    .block_valid       (block_valid),
    .block_values      (block_values),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word              (word),
    .word_overflow     (word_overflow),
    .word_diagonal_low (word_diagonal_low),
    .block_write       (block_write),
    .block_dest        (block_dest),
    .block_register    (block_register),
    .recip_write       (recip_write),
    .recip_register    (recip_register),
    .matrix_write      (matrix_write),
    .matrix_select     (matrix_select),
    .index_write       (index_write),
    .index_value       (index_value),
    .state_load_low    (state_load_low),
    .state_load_high   (state_load_high),
    .initial_load      (initial_load),
    .advance_loading   (advance_loading),
    .store_low         (store_low),
    .store_high        (store_high),
    .buffer_load       (buffer_load),
    .buffer_group      (buffer_group),
    .p_enable          (p_enable),
    .p_write           (p_write),
    .p_word            (p_word),
    .p_write_data      (p_write_data),
    .rn_enable         (rn_enable),
    .rn_write          (rn_write),
    .rn_word           (rn_word),
    .rn_write_data     (rn_write_data),
    .ry_enable         (ry_enable),
    .ry_write          (ry_write),
    .ry_word           (ry_word),
    .ry_write_data     (ry_write_data),
    .s_enable          (s_enable),
    .s_write           (s_write),
    .s_word            (s_word),
    .s_write_data      (s_write_data),
    .result_valid      (result_valid),
    .left_re           (left_re),
    .left_im           (left_im),
    .right_re          (right_re),
    .right_im          (right_im)
  );

  // operands
  mvdr_fetch #(
    .LANES   (LANES),
    .VECTORS (VECTORS),
    .SCALARS (SCALARS)
  ) u_fetch (
    .clk              (gated_clk),
    .free_clk         (clk),
    .clock_enable     (clock_enable),
    .scan_en          (scan_en),
    .term_valid       (term_valid),
    .term_first       (term_first),
    .sum_first        (sum_first),
    .term_last        (term_last),
    .pattern          (pattern),
    .matrix           (matrix),
    .group            (group),
    .column           (column),
    .slot             (slot),
    .terms            (terms),
    .descriptors      (descriptors),
    .samples          (samples),
    .alpha_shift      (alpha_shift),
    .lambda_shift     (lambda_shift),
    .load_shift       (load_shift),
    .eta_value        (eta_value),
    .eta_exponent     (eta_exponent),
    .rest_value       (rest_value),
    .rest_exponent    (rest_exponent),
    .ref_left         (ref_left),
    .ref_right        (ref_right),
    .vector_values    (vector_values),
    .vector_exponents (vector_exponents),
    .scalar_values    (scalar_values),
    .scalar_exponents (scalar_exponents),
    .v_values         (v_values),
    .h_values         (h_values),
    .ry_exponent      (ry_exponent),
    .rn_exponent      (rn_exponent),
    .p_exponent       (p_exponent),
    .m                (m),
    .k                (k),
    .buffer_load      (buffer_load),
    .buffer_group     (buffer_group),
    .p_read_data      (p_read_data),
    .rn_read_data     (rn_read_data),
    .ry_read_data     (ry_read_data),
    .lane_valid       (lane_valid),
    .lane_start       (lane_start),
    .lane_last        (lane_last),
    .lane_conjugate   (lane_conjugate),
    .lane_negate      (lane_negate),
    .lane_shift       (lane_shift),
    .lane_a_re        (lane_a_re),
    .lane_a_im        (lane_a_im),
    .lane_b_re        (lane_b_re),
    .lane_b_im        (lane_b_im),
    .block_exponent   (term_exponent),
    .recip_value      (recip_value),
    .recip_exponent   (recip_exponent)
  );

  mvdr_registers #(
    .VECTORS (VECTORS),
    .SCALARS (SCALARS)
  ) u_registers (
    .clk              (gated_clk),
    .free_clk         (clk),
    .clock_enable     (clock_enable),
    .scan_en          (scan_en),
    .block_write      (block_write),
    .block_dest       (block_dest),
    .block_register   (block_register),
    .block_values     (block_values),
    .block_exponent   (block_exponent),
    .block_zero       (block_zero),
    .recip_write      (recip_write),
    .recip_register   (recip_register),
    .recip_value      (recip_result),
    .recip_exponent   (recip_result_exponent),
    .matrix_write     (matrix_write),
    .matrix_select    (matrix_select),
    .matrix_exponent  (word_exponent),
    .index_write      (index_write),
    .index_value      (index_value),
    .state_load_low   (state_load_low),
    .state_load_high  (state_load_high),
    .state_data       (s_read_data),
    .initial_load     (initial_load),
    .advance_loading  (advance_loading),
    .store_low        (store_low),
    .store_high       (store_high),
    .vector_values    (vector_values),
    .vector_exponents (vector_exponents),
    .scalar_values    (scalar_values),
    .scalar_exponents (scalar_exponents),
    .v_values         (v_values),
    .h_values         (h_values),
    .ry_exponent      (ry_exponent),
    .rn_exponent      (rn_exponent),
    .p_exponent       (p_exponent),
    .m                (m),
    .k                (k)
  );

  // multiply-accumulate lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    mvdr_lane u_unit (
      .clk          (gated_clk),
      .free_clk     (clk),
      .clock_enable (clock_enable),
      .scan_en      (scan_en),
      .rst_n        (reset_n),
      .in_valid     (lane_valid[lane]),
      .in_start     (lane_start),
      .in_last      (lane_last),
      .in_conjugate (lane_conjugate[lane]),
      .in_negate    (lane_negate),
      .in_shift     (lane_shift),
      .in_a_re      (lane_a_re[24*lane +: 24]),
      .in_a_im      (lane_a_im[24*lane +: 24]),
      .in_b_re      (lane_b_re[24*lane +: 24]),
      .in_b_im      (lane_b_im[24*lane +: 24]),
      .out_valid    (),
      .out_re       (lane_result_re[56*lane +: 56]),
      .out_im       (lane_result_im[56*lane +: 56])
    );
  end

  mvdr_reciprocal u_reciprocal (
    .clk             (gated_clk),
    .rst_n           (reset_n),
    .start           (recip_start),
    .value           (recip_value),
    .exponent        (recip_exponent),
    .done            (recip_done),
    .result          (recip_result),
    .result_exponent (recip_result_exponent),
    .positive        (recip_positive)
  );

  mvdr_writeback #(
    .LANES (LANES)
  ) u_writeback (
    .clk               (gated_clk),
    .free_clk          (clk),
    .clock_enable      (clock_enable),
    .scan_en           (scan_en),
    .rst_n             (reset_n),
    .sum_valid         (sum_valid),
    .sum_enable        (sum_enable),
    .sum_re            (lane_result_re),
    .sum_im            (lane_result_im),
    .sum_group         (sum_group),
    .sum_first         (sum_first_group),
    .sum_last          (sum_last_group),
    .mode              (sum_mode),
    .exponent          (sum_exponent),
    .block_valid       (block_valid),
    .block_values      (block_values),
    .block_exponent    (block_exponent),
    .block_zero        (block_zero),
    .word_valid        (word_valid),
    .word_index        (word_index),
    .word              (word),
    .word_exponent     (word_exponent),
    .word_overflow     (word_overflow),
    .word_diagonal_low (word_diagonal_low)
  );

  // bin output
  mvdr_output u_output (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset_n      (reset_n),
    .result_valid (result_valid),
    .left_re      (left_re),
    .left_im      (left_im),
    .right_re     (right_re),
    .right_im     (right_im),
    .result_index (index),
    .full         (output_full),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data)
  );

  // inverse noise covariance
  mvdr_sram u_sram_p0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (p_sram_enable),
    .write        (p_sram_write),
    .address      (p_sram_address),
    .write_data   (p_sram_write_data[63:0]),
    .read_data    (p_read_data[63:0]),
    .compare_code (compare_code),
    .fail         (sram_fail[0])
  );

  mvdr_sram u_sram_p1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (p_sram_enable),
    .write        (p_sram_write),
    .address      (p_sram_address),
    .write_data   (p_sram_write_data[127:64]),
    .read_data    (p_read_data[127:64]),
    .compare_code (compare_code),
    .fail         (sram_fail[1])
  );

  mvdr_sram u_sram_p2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (p_sram_enable),
    .write        (p_sram_write),
    .address      (p_sram_address),
    .write_data   (p_sram_write_data[191:128]),
    .read_data    (p_read_data[191:128]),
    .compare_code (compare_code),
    .fail         (sram_fail[2])
  );

  // noise covariance
  mvdr_sram u_sram_rn0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (rn_sram_enable),
    .write        (rn_sram_write),
    .address      (rn_sram_address),
    .write_data   (rn_sram_write_data[63:0]),
    .read_data    (rn_read_data[63:0]),
    .compare_code (compare_code),
    .fail         (sram_fail[3])
  );

  mvdr_sram u_sram_rn1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (rn_sram_enable),
    .write        (rn_sram_write),
    .address      (rn_sram_address),
    .write_data   (rn_sram_write_data[127:64]),
    .read_data    (rn_read_data[127:64]),
    .compare_code (compare_code),
    .fail         (sram_fail[4])
  );

  // noisy-speech covariance
  mvdr_sram u_sram_ry0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (ry_sram_enable),
    .write        (ry_sram_write),
    .address      (ry_sram_address),
    .write_data   (ry_sram_write_data[63:0]),
    .read_data    (ry_read_data[63:0]),
    .compare_code (compare_code),
    .fail         (sram_fail[5])
  );

  mvdr_sram u_sram_ry1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (ry_sram_enable),
    .write        (ry_sram_write),
    .address      (ry_sram_address),
    .write_data   (ry_sram_write_data[127:64]),
    .read_data    (ry_read_data[127:64]),
    .compare_code (compare_code),
    .fail         (sram_fail[6])
  );

  // eigenvector, transfer function and exponents
  mvdr_sram u_sram_s0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (s_sram_enable),
    .write        (s_sram_write),
    .address      (s_sram_address),
    .write_data   (s_sram_write_data[63:0]),
    .read_data    (s_read_data[63:0]),
    .compare_code (compare_code),
    .fail         (sram_fail[7])
  );

  mvdr_sram u_sram_s1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (s_sram_enable),
    .write        (s_sram_write),
    .address      (s_sram_address),
    .write_data   (s_sram_write_data[127:64]),
    .read_data    (s_read_data[127:64]),
    .compare_code (compare_code),
    .fail         (sram_fail[8])
  );

endmodule
