module mvdr_output (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,
  input  logic        result_valid,
  input  logic [15:0] left_re,
  input  logic [15:0] left_im,
  input  logic [15:0] right_re,
  input  logic [15:0] right_im,
  input  logic [6:0]  result_index,
  output logic        full,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [70:0] out_data
);

  logic [70:0] result;
  logic [70:0] spare;
  logic        spare_valid;
  logic        pop;

  // output assembly
  assign result = {result_index, right_im, right_re, left_im, left_re};

  // out_data is the head entry and spare holds the second, so both ports leave flops
  assign pop = out_valid & out_ready;
  assign full = out_valid & spare_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pop) begin
        out_valid <= spare_valid | result_valid;
        spare_valid <= spare_valid & result_valid;
      end else if (result_valid) begin
        out_valid <= 1'b1;
        spare_valid <= out_valid;
      end
    end
  end

  // both entries load behind clock gates of their own, so that they need no hold multiplexer
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  assign head_load = pop | (result_valid & ~out_valid);
  assign spare_load = result_valid & (pop ? spare_valid : out_valid);

  mvdr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  mvdr_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop & spare_valid) begin
      out_data <= spare;
    end else begin
      out_data <= result;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare <= result;
  end

endmodule
