module record_fifo (
  input         clk_pix,
  input         group_clk,
  input         rst_n,
  input         scan_en,
  input         rec_valid,
  input  [60:0] rec_data,
  input         pop,
  output        head_valid,
  output [60:0] head_data,
  output        held,
  output        drop
);

  reg        record_valid;
  reg [60:0] record_data;
  reg [1:0]  write_ptr;
  reg [1:0]  read_ptr;
  reg [2:0]  count;
  reg [60:0] entry0;
  reg [60:0] entry1;
  reg [60:0] entry2;
  reg [60:0] entry3;

  wire record_clk;
  wire [3:0] entry_clk;

  wire push = record_valid && count != 3'd4;
  wire take = pop && count != 3'd0;

  assign drop = record_valid && count == 3'd4;
  assign head_valid = (count != 3'd0);
  assign head_data = (read_ptr == 2'd0) ? entry0 :
                     (read_ptr == 2'd1) ? entry1 :
                     (read_ptr == 2'd2) ? entry2 : entry3;
  assign held = record_valid | head_valid;

  // record register
  always @(posedge group_clk) begin
    if (!rst_n)
      record_valid <= 1'b0;
    else
      record_valid <= rec_valid;
  end

  clock_gate u_record_gate (
    .clk         (group_clk),
    .enable      (rec_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    record_data <= rec_data;
  end

  // pointers
  always @(posedge group_clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 2'd1;
      if (take)
        read_ptr <= read_ptr + 2'd1;
      count <= count + {2'd0, push} - {2'd0, take};
    end
  end

  // entries, each under its own gate
  clock_gate u_entry0_gate (
    .clk         (clk_pix),
    .enable      ((push && write_ptr == 2'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  always @(posedge entry_clk[0]) begin
    entry0 <= record_data;
  end

  clock_gate u_entry1_gate (
    .clk         (clk_pix),
    .enable      ((push && write_ptr == 2'd1) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  always @(posedge entry_clk[1]) begin
    entry1 <= record_data;
  end

  clock_gate u_entry2_gate (
    .clk         (clk_pix),
    .enable      ((push && write_ptr == 2'd2) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[2])
  );

  always @(posedge entry_clk[2]) begin
    entry2 <= record_data;
  end

  clock_gate u_entry3_gate (
    .clk         (clk_pix),
    .enable      ((push && write_ptr == 2'd3) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[3])
  );

  always @(posedge entry_clk[3]) begin
    entry3 <= record_data;
  end

endmodule
