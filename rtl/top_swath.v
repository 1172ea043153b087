module top_swath #(
  parameter SLICES = 8
) (
  input                   clk_pix,
  input                   rst_n,
  input                   start,
  input                   refresh,
  input      [SLICES-1:0] slice_enable,
  input      [SLICES-1:0] slice_done,
  input      [SLICES-1:0] slice_busy,
  input      [SLICES-1:0] slice_refresh_busy,
  input                   merge_busy,
  output reg [1:0]        state,
  output reg [SLICES-1:0] swath_pulse,
  output reg [SLICES-1:0] refresh_pulse,
  output reg [15:0]       swath_count,
  output     [SLICES-1:0] slice_take,
  output     [SLICES-1:0] slice_active
);

  localparam IDLE    = 2'd0;
  localparam SWATH   = 2'd1;
  localparam DRAIN   = 2'd2;
  localparam REFRESH = 2'd3;

  reg [SLICES-1:0] run_slices;

  // commands reach the slices and their status returns through registers, so the first three
  // cycles of a state still show the status of the state before and are not judged
  reg [1:0] settle;

  wire settled = (settle == 2'd0);
  wire all_done = ((slice_done & run_slices) == run_slices);
  wire all_idle = ((slice_busy & run_slices) == {SLICES{1'b0}}) && !merge_busy;
  wire all_refreshed = ((slice_refresh_busy & run_slices) == {SLICES{1'b0}});

  always @(posedge clk_pix) begin
    if (!rst_n) begin
      state <= IDLE;
      run_slices <= {SLICES{1'b0}};
      swath_pulse <= {SLICES{1'b0}};
      refresh_pulse <= {SLICES{1'b0}};
      swath_count <= 16'd0;
      settle <= 2'd0;
    end else begin
      swath_pulse <= {SLICES{1'b0}};
      refresh_pulse <= {SLICES{1'b0}};
      if (!settled)
        settle <= settle - 2'd1;

      case (state)
        IDLE: begin
          if (start) begin
            state <= SWATH;
            run_slices <= slice_enable;
            swath_pulse <= slice_enable;
            swath_count <= swath_count + 16'd1;
            settle <= 2'd3;
          end else if (refresh) begin
            state <= REFRESH;
            run_slices <= slice_enable;
            refresh_pulse <= slice_enable;
            settle <= 2'd3;
          end
        end

        SWATH: begin
          if (settled && all_done) begin
            state <= DRAIN;
            settle <= 2'd3;
          end
        end

        DRAIN: begin
          if (settled && all_idle) begin
            state <= REFRESH;
            refresh_pulse <= run_slices;
            settle <= 2'd3;
          end
        end

        default: begin
          if (settled && all_refreshed)
            state <= IDLE;
        end
      endcase
    end
  end

  assign slice_take = (state == SWATH) ? run_slices : {SLICES{1'b0}};
  assign slice_active = (state == SWATH || state == DRAIN) ? run_slices : {SLICES{1'b0}};

endmodule
