module mvdr_input (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,
  input  logic         accept,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [142:0] in_data,
  output logic         bin_valid,
  input  logic         bin_take,
  output logic [127:0] bin_samples,
  output logic [6:0]   bin_index,
  output logic [7:0]   bin_presence
);

  logic [142:0] entry [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;
  logic [142:0] head;

  assign push = in_valid & in_ready;
  assign pop = bin_take & bin_valid;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // in_ready comes straight from a flop for the port budget
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      in_ready <= accept & (count_next != 2'd2);
    end
  end

  // each entry loads behind a clock gate of its own, so that it needs no hold multiplexer
  logic [1:0] entry_clk;

  // Each entry's register is declared in its own block, because one array written on two clocks is read as
  // a memory that cannot be mapped to flops.
  for (genvar number = 0; number < 2; number++) begin : g_entry
    logic [142:0] stored;

    mvdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(number))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[number])
    );

    always_ff @(posedge entry_clk[number]) begin
      stored <= in_data;
    end

    assign entry[number] = stored;
  end

  // field unpack
  assign head = entry[read_pointer];
  assign bin_valid = count != 2'd0;
  assign bin_samples = head[127:0];
  assign bin_index = head[134:128];
  assign bin_presence = head[142:135];

endmodule
