module mvdr_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  // ahb-lite slave
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // register copy
  output logic [31:0] config0,
  output logic [31:0] config1,
  output logic        config_written,

  // memory test start
  output logic        start_written,
  output logic [25:0] start_control,

  // status from the core
  input  logic        status_ready,
  input  logic        status_busy,
  input  logic [15:0] status_events,
  input  logic [23:0] status_bins,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [8:0]  mbist_failed,
  input  logic [23:0] mbist_record
);

  localparam logic [5:0] INDEX_CONFIG0 = 6'h00;
  localparam logic [5:0] INDEX_CONFIG1 = 6'h01;
  localparam logic [5:0] INDEX_STATUS = 6'h02;
  localparam logic [5:0] INDEX_EVENTS = 6'h03;
  localparam logic [5:0] INDEX_BINS = 6'h04;
  localparam logic [5:0] INDEX_ID = 6'h05;
  localparam logic [5:0] INDEX_MBIST_CONTROL = 6'h06;
  localparam logic [5:0] INDEX_MBIST_STATUS = 6'h07;
  localparam logic [5:0] INDEX_MBIST_FAIL = 6'h08;
  localparam logic [31:0] ID_VALUE = 32'h4D56_0004;

  logic       address_phase;
  logic       write_phase;
  logic       read_phase;
  logic       write_word;
  logic [5:0] index;

  logic [7:0] threshold;
  logic [3:0] alpha_shift;
  logic [3:0] lambda_shift;
  logic [7:0] eta;
  logic [1:0] ref_left;
  logic [1:0] ref_right;
  logic       omni;
  logic [4:0] load_shift;

  logic       write_config0;
  logic       write_config1;
  logic [3:0] next_alpha_shift;
  logic [3:0] next_lambda_shift;
  logic [4:0] next_load_shift;
  logic       mbist_pass;
  logic       mbist_valid;
  logic [31:0] read_value;

  // zero wait states, never an error
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  assign address_phase = hsel & htrans[1] & hready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      write_word <= 1'b0;
      index <= '0;
    end else begin
      write_phase <= address_phase & hwrite;
      read_phase <= address_phase & ~hwrite;
      if (address_phase) begin
        write_word <= hsize == 3'b010;
        index <= haddr[7:2];
      end
    end
  end

  // data phase writes
  assign write_config0 = write_phase & write_word & (index == INDEX_CONFIG0);
  assign write_config1 = write_phase & write_word & (index == INDEX_CONFIG1);
  assign config_written = write_config0 | write_config1;

  // START is taken only from a word write while the core is ready and no test is under way
  assign start_written = write_phase & write_word & (index == INDEX_MBIST_CONTROL) & hwdata[0] & ~mbist_busy & status_ready;
  assign start_control = {hwdata[29:16], hwdata[14:12], hwdata[10:8], hwdata[7:4], hwdata[2:1]};

  // out-of-range values are stored clamped
  assign next_alpha_shift = (hwdata[11:8] == 4'd0) ? 4'd1 : hwdata[11:8];
  assign next_lambda_shift = (hwdata[15:12] == 4'd0) ? 4'd1 : hwdata[15:12];
  assign next_load_shift = (hwdata[4:0] > 5'd24) ? 5'd24 : hwdata[4:0];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      threshold <= 8'd128;
      alpha_shift <= 4'd4;
      lambda_shift <= 4'd10;
      eta <= 8'd51;
      ref_left <= 2'd0;
      ref_right <= 2'd2;
      omni <= 1'b0;
    end else if (write_config0) begin
      threshold <= hwdata[7:0];
      alpha_shift <= next_alpha_shift;
      lambda_shift <= next_lambda_shift;
      eta <= hwdata[23:16];
      ref_left <= hwdata[25:24];
      ref_right <= hwdata[27:26];
      omni <= hwdata[28];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      load_shift <= 5'd8;
    end else if (write_config1) begin
      load_shift <= next_load_shift;
    end
  end

  assign config0 = {3'd0, omni, ref_right, ref_left, eta, lambda_shift, alpha_shift, threshold};
  assign config1 = {27'd0, load_shift};

  // read data
  assign mbist_pass = mbist_done & (mbist_failed == 9'd0);
  assign mbist_valid = mbist_failed != 9'd0;

  always_comb begin
    case (index)
      INDEX_CONFIG0: read_value = config0;
      INDEX_CONFIG1: read_value = config1;
      INDEX_STATUS: read_value = {30'd0, status_busy, status_ready};
      INDEX_EVENTS: read_value = {16'd0, status_events};
      INDEX_BINS: read_value = {8'd0, status_bins};
      INDEX_ID: read_value = ID_VALUE;
      INDEX_MBIST_STATUS: read_value = {7'd0, mbist_failed, 13'd0, mbist_pass, mbist_done, mbist_busy};
      INDEX_MBIST_FAIL: read_value = {2'd0, mbist_record[23:10], 1'b0, mbist_record[9:7], 1'b0, mbist_record[6:4], mbist_record[3:0], 3'd0, mbist_valid};
      default: read_value = 32'd0;
    endcase
  end

  assign hrdata = read_phase ? read_value : 32'd0;

endmodule
