module merge_node #(
  parameter INPUTS = 4,
  parameter INDEX_BITS = 2
) (
  input                   clk_pix,
  input                   rst_n,
  input                   scan_en,
  input  [INPUTS-1:0]     in_valid,
  input  [INPUTS*64-1:0]  in_data,
  output [INPUTS-1:0]     in_pop,
  output                  out_valid,
  output [63:0]           out_data,
  input                   out_ready
);

  reg [1:0]            count;
  reg [INDEX_BITS-1:0] last;
  reg [63:0]           head;
  reg [63:0]           tail;

  reg                  select_valid;
  reg [INDEX_BITS-1:0] select;
  reg [INDEX_BITS-1:0] candidate;
  integer              offset;

  wire head_clk;
  wire tail_clk;

  // round robin from the input after the last one taken
  always @(*) begin
    select_valid = 1'b0;
    select = last;
    candidate = last;
    for (offset = INPUTS; offset >= 1; offset = offset - 1) begin
      candidate = last + offset[INDEX_BITS-1:0];
      if (in_valid[candidate]) begin
        select_valid = 1'b1;
        select = candidate;
      end
    end
  end

  wire take = select_valid && count != 2'd2;
  wire leave = out_ready && count != 2'd0;
  wire [63:0] taken_data = in_data[select*64 +: 64];

  assign in_pop = take ? ({{(INPUTS-1){1'b0}}, 1'b1} << select) : {INPUTS{1'b0}};
  assign out_valid = (count != 2'd0);
  assign out_data = head;

  always @(posedge clk_pix) begin
    if (!rst_n) begin
      count <= 2'd0;
      last <= {INDEX_BITS{1'b1}};
    end else begin
      count <= count + {1'b0, take} - {1'b0, leave};
      if (take)
        last <= select;
    end
  end

  // two-entry buffer, the oldest record always in head
  wire head_load = (take && (count == 2'd0 || leave)) || (count == 2'd2 && leave);
  wire tail_load = take && count == 2'd1 && !leave;

  clock_gate u_head_gate (
    .clk         (clk_pix),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk_pix),
    .enable      (tail_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always @(posedge head_clk) begin
    if (!rst_n)
      head <= 64'd0;
    else if (count == 2'd2)
      head <= tail;
    else
      head <= taken_data;
  end

  always @(posedge tail_clk) begin
    if (!rst_n)
      tail <= 64'd0;
    else
      tail <= taken_data;
  end

endmodule
