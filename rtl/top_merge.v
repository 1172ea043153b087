module top_merge #(
  parameter SLICES = 8
) (
  input                   clk_pix,
  input                   rst_n,
  input                   scan_en,
  input  [SLICES-1:0]     group_clk,
  input  [SLICES-1:0]     rec_valid,
  input  [SLICES*61-1:0]  rec_data,
  output [SLICES-1:0]     record_held,
  output [SLICES-1:0]     drop,
  output reg              merge_busy,
  output                  defect_valid,
  output [63:0]           defect_data,
  input                   defect_ready
);

  wire [SLICES-1:0]    head_valid;
  wire [SLICES*61-1:0] head_data;
  wire [SLICES-1:0]    pop;
  wire [SLICES*64-1:0] numbered;

  wire        quarter_a_valid;
  wire [63:0] quarter_a_data;
  wire        quarter_a_pop;
  wire        quarter_b_valid;
  wire [63:0] quarter_b_data;
  wire        quarter_b_pop;

  // record register and fifo under each slice
  genvar s;
  generate
    for (s = 0; s < SLICES; s = s + 1) begin : g_slice
      localparam [2:0] NUMBER = s;

      record_fifo u_fifo (
        .clk_pix    (clk_pix),
        .group_clk  (group_clk[s]),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .rec_valid  (rec_valid[s]),
        .rec_data   (rec_data[s*61 +: 61]),
        .pop        (pop[s]),
        .head_valid (head_valid[s]),
        .head_data  (head_data[s*61 +: 61]),
        .held       (record_held[s]),
        .drop       (drop[s])
      );

      assign numbered[s*64 +: 64] = {NUMBER, head_data[s*61 +: 61]};
    end
  endgenerate

  // quarter nodes
  merge_node #(
    .INPUTS     (4),
    .INDEX_BITS (2)
  ) u_node_a (
    .clk_pix   (clk_pix),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (head_valid[3:0]),
    .in_data   (numbered[255:0]),
    .in_pop    (pop[3:0]),
    .out_valid (quarter_a_valid),
    .out_data  (quarter_a_data),
    .out_ready (quarter_a_pop)
  );

  merge_node #(
    .INPUTS     (4),
    .INDEX_BITS (2)
  ) u_node_b (
    .clk_pix   (clk_pix),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (head_valid[7:4]),
    .in_data   (numbered[511:256]),
    .in_pop    (pop[7:4]),
    .out_valid (quarter_b_valid),
    .out_data  (quarter_b_data),
    .out_ready (quarter_b_pop)
  );

  // centre node
  merge_node #(
    .INPUTS     (2),
    .INDEX_BITS (1)
  ) u_node_c (
    .clk_pix   (clk_pix),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  ({quarter_b_valid, quarter_a_valid}),
    .in_data   ({quarter_b_data, quarter_a_data}),
    .in_pop    ({quarter_b_pop, quarter_a_pop}),
    .out_valid (defect_valid),
    .out_data  (defect_data),
    .out_ready (defect_ready)
  );

  always @(posedge clk_pix) begin
    if (!rst_n)
      merge_busy <= 1'b0;
    else
      merge_busy <= (|record_held) | quarter_a_valid | quarter_b_valid | defect_valid;
  end

endmodule
