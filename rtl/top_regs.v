module top_regs #(
  parameter SLICES = 8
) (
  input                       clk_pix,
  input                       rst_n,
  input                       scan_en,

  input                       reg_clk,
  input                       reg_rst_n,
  input                       host_req,
  input                       host_write,
  input      [11:0]           host_addr,
  input      [31:0]           host_wdata,
  output reg                  host_ack,
  output reg [31:0]           host_rdata,

  input      [1:0]            state,
  input      [15:0]           swath_count,
  output reg                  start,
  output reg                  refresh,
  output     [SLICES-1:0]     slice_enable,

  output     [121:0]          cfg,
  output reg                  host_load,

  output reg [SLICES-1:0]     table_start,
  output                      table_write,
  output                      table_select,
  output     [6:0]            table_addr,
  output     [63:0]           table_wdata,
  input      [SLICES-1:0]     table_ack,
  input      [SLICES*64-1:0]  table_rdata,

  input      [SLICES-1:0]     sol_error,
  input      [SLICES-1:0]     drop
);

  localparam [31:0] ID_VALUE = 32'h0CC10108;

  localparam [1:0] R_IDLE    = 2'd0;
  localparam [1:0] R_REQUEST = 2'd1;
  localparam [1:0] R_CUT     = 2'd2;
  localparam [1:0] R_DONE    = 2'd3;

  localparam [2:0] P_IDLE   = 3'd0;
  localparam [2:0] P_ACCESS = 3'd1;
  localparam [2:0] P_ISSUE  = 3'd2;
  localparam [2:0] P_WAIT   = 3'd3;
  localparam [2:0] P_ACK    = 3'd4;

  // host side on reg_clk
  reg [1:0]  reg_state;
  reg        request;
  reg        performed;
  reg        released;
  reg        held_write;
  reg [11:0] held_addr;
  reg [31:0] held_wdata;

  // pixel side on clk_pix
  reg [2:0]  host_state;
  reg        acknowledge;
  reg        cap_write;
  reg [11:0] cap_addr;
  reg [31:0] cap_wdata;
  reg [31:0] return_data;

  wire pix_reset_released;
  wire ack_seen;
  wire request_seen;
  wire pix_in_reset = ~pix_reset_released;

  // synchronizers
  sync_2ff u_pix_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (rst_n),
    .q     (pix_reset_released)
  );

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  sync_2ff u_request_sync (
    .clk   (clk_pix),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // host handshake
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_state <= R_IDLE;
      request <= 1'b0;
      performed <= 1'b0;
      released <= 1'b0;
      host_ack <= 1'b0;
      host_rdata <= 32'd0;
    end else begin
      host_ack <= 1'b0;
      host_rdata <= 32'd0;

      case (reg_state)
        R_IDLE: begin
          if (host_req && !pix_in_reset && !ack_seen) begin
            request <= 1'b1;
            reg_state <= R_REQUEST;
          end
        end

        // a clk_pix reset cuts the transfer, which is answered once that reset has ended
        R_REQUEST: begin
          if (pix_in_reset) begin
            request <= 1'b0;
            performed <= ack_seen;
            reg_state <= R_CUT;
          end else if (ack_seen) begin
            request <= 1'b0;
            host_ack <= 1'b1;
            host_rdata <= return_data;
            released <= 1'b0;
            reg_state <= R_DONE;
          end
        end

        R_CUT: begin
          if (ack_seen)
            performed <= 1'b1;
          if (!pix_in_reset) begin
            host_ack <= 1'b1;
            host_rdata <= (performed || ack_seen) ? return_data : 32'd0;
            released <= 1'b0;
            reg_state <= R_DONE;
          end
        end

        default: begin
          if (!host_req)
            released <= 1'b1;
          if ((released || !host_req) && !ack_seen)
            reg_state <= R_IDLE;
        end
      endcase
    end
  end

  always @(posedge reg_clk) begin
    if (reg_state == R_IDLE) begin
      held_write <= host_write;
      held_addr <= host_addr;
      held_wdata <= host_wdata;
    end
  end

  // register file
  reg [SLICES-1:0]    slice_enable_reg;
  reg [15:0]          rows_reg;
  reg [15:0]          edge_level_reg;
  reg [34:0]          density_reg;
  reg [2:0]           weight_k_reg;
  reg [7:0]           thr_gain_reg;
  reg [15:0]          thr_min_count_reg;
  reg [13:0]          thr_min_reg;
  reg [13:0]          thr_default_reg;
  reg                 error_busy;
  reg                 error_table;
  reg                 error_rows;
  reg [SLICES-1:0]    error_frame;
  reg [SLICES-1:0]    overflow;
  reg [SLICES*16-1:0] drops;
  reg [31:0]          tab_wdata_lo;
  reg [31:0]          tab_wdata_hi;
  reg [13:0]          tab_cmd;
  reg [31:0]          tab_rdata_lo;
  reg [31:0]          tab_rdata_hi;
  reg [SLICES-1:0]    drop_q;
  reg [SLICES-1:0]    pending;

  wire regs_clk;

  wire access = (host_state == P_ACCESS);
  wire write_strobe = access && cap_write;
  wire idle = (state == 2'd0);

  wire select_ctrl = (cap_addr == 12'h001);
  wire select_error = (cap_addr == 12'h003);
  wire select_overflow = (cap_addr == 12'h00C);
  wire select_tab_cmd = (cap_addr == 12'h022);
  wire select_config = (cap_addr >= 12'h004) && (cap_addr <= 12'h00B);
  wire select_drops = (cap_addr[11:3] == 9'h002);

  wire rows_valid = (rows_reg >= 16'd5);
  wire config_write = write_strobe && select_config && idle;
  wire busy_set = write_strobe && (select_config || select_ctrl) && !idle;
  wire table_set = write_strobe && select_tab_cmd && !idle;
  wire rows_set = write_strobe && select_ctrl && idle && cap_wdata[0] && !rows_valid;
  wire table_go = write_strobe && select_tab_cmd && idle;
  wire error_clear = write_strobe && select_error;
  wire overflow_clear = write_strobe && select_overflow;

  wire table_remaining = |(pending & ~table_ack);
  wire table_done = (host_state == P_WAIT) && !table_remaining;
  wire table_read_done = table_done && !tab_cmd[9];
  wire [63:0] table_word = table_rdata[tab_cmd[12:10]*64 +: 64];

  // statistics words are 64 bits, threshold words 28
  wire [63:0] table_result = tab_cmd[8] ? {36'd0, table_word[27:0]} : table_word;

  always @(posedge clk_pix) begin
    if (!rst_n)
      drop_q <= {SLICES{1'b0}};
    else
      drop_q <= drop;
  end

  clock_gate u_regs_gate (
    .clk         (clk_pix),
    .enable      (write_strobe | table_read_done | (|drop_q) | (|sol_error) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // configuration
  always @(posedge regs_clk) begin
    if (!rst_n) begin
      slice_enable_reg <= {SLICES{1'b1}};
      rows_reg <= 16'd16;
      edge_level_reg <= 16'd64;
      density_reg <= {5'd18, 5'd13, 5'd9, 5'd6, 5'd4, 5'd2, 5'd1};
      weight_k_reg <= 3'd4;
      thr_gain_reg <= 8'h90;
      thr_min_count_reg <= 16'h0010;
      thr_min_reg <= 14'd4;
      thr_default_reg <= 14'h3FFF;
    end else if (config_write) begin
      case (cap_addr[3:0])
        4'h4: slice_enable_reg <= cap_wdata[SLICES-1:0];
        4'h5: rows_reg <= cap_wdata[15:0];
        4'h6: edge_level_reg <= cap_wdata[15:0];
        4'h7: density_reg[19:0] <= {cap_wdata[28:24], cap_wdata[20:16], cap_wdata[12:8], cap_wdata[4:0]};
        4'h8: density_reg[34:20] <= {cap_wdata[20:16], cap_wdata[12:8], cap_wdata[4:0]};
        4'h9: weight_k_reg <= cap_wdata[2:0];
        4'hA: begin
          thr_gain_reg <= cap_wdata[7:0];
          thr_min_count_reg <= cap_wdata[31:16];
        end
        default: begin
          thr_min_reg <= cap_wdata[13:0];
          thr_default_reg <= cap_wdata[29:16];
        end
      endcase
    end
  end

  // errors and overflow, a set in the cycle of a clear wins
  always @(posedge regs_clk) begin
    if (!rst_n) begin
      error_busy <= 1'b0;
      error_table <= 1'b0;
      error_rows <= 1'b0;
      error_frame <= {SLICES{1'b0}};
      overflow <= {SLICES{1'b0}};
    end else begin
      error_busy <= (error_busy && !(error_clear && cap_wdata[0])) || busy_set;
      error_table <= (error_table && !(error_clear && cap_wdata[1])) || table_set;
      error_rows <= (error_rows && !(error_clear && cap_wdata[2])) || rows_set;
      error_frame <= (error_frame & ~({SLICES{error_clear}} & cap_wdata[8 +: SLICES])) | sol_error;
      overflow <= (overflow & ~({SLICES{overflow_clear}} & cap_wdata[SLICES-1:0])) | drop_q;
    end
  end

  // drop counters, a write clears and a drop in the same cycle counts
  integer s;
  always @(posedge regs_clk) begin
    if (!rst_n) begin
      drops <= {(SLICES*16){1'b0}};
    end else begin
      for (s = 0; s < SLICES; s = s + 1) begin
        if (write_strobe && select_drops && cap_addr[2:0] == s[2:0])
          drops[s*16 +: 16] <= {15'd0, drop_q[s]};
        else if (drop_q[s] && drops[s*16 +: 16] != 16'hFFFF)
          drops[s*16 +: 16] <= drops[s*16 +: 16] + 16'd1;
      end
    end
  end

  // table registers
  always @(posedge regs_clk) begin
    if (!rst_n) begin
      tab_wdata_lo <= 32'd0;
      tab_wdata_hi <= 32'd0;
      tab_cmd <= 14'd0;
      tab_rdata_lo <= 32'd0;
      tab_rdata_hi <= 32'd0;
    end else begin
      if (write_strobe && cap_addr == 12'h020)
        tab_wdata_lo <= cap_wdata;
      if (write_strobe && cap_addr == 12'h021)
        tab_wdata_hi <= cap_wdata;
      if (write_strobe && select_tab_cmd)
        tab_cmd <= {cap_wdata[13:8], 1'b0, cap_wdata[6:0]};
      if (table_read_done) begin
        tab_rdata_lo <= table_result[31:0];
        tab_rdata_hi <= table_result[63:32];
      end
    end
  end

  // read data
  reg [31:0] read_value;

  always @(*) begin
    case (cap_addr)
      12'h000: read_value = ID_VALUE;
      12'h002: read_value = {30'd0, state};
      12'h003: read_value = {16'd0, error_frame, 5'd0, error_rows, error_table, error_busy};
      12'h004: read_value = {{(32-SLICES){1'b0}}, slice_enable_reg};
      12'h005: read_value = {16'd0, rows_reg};
      12'h006: read_value = {16'd0, edge_level_reg};
      12'h007: read_value = {3'd0, density_reg[19:15], 3'd0, density_reg[14:10], 3'd0, density_reg[9:5], 3'd0, density_reg[4:0]};
      12'h008: read_value = {11'd0, density_reg[34:30], 3'd0, density_reg[29:25], 3'd0, density_reg[24:20]};
      12'h009: read_value = {29'd0, weight_k_reg};
      12'h00A: read_value = {thr_min_count_reg, 8'd0, thr_gain_reg};
      12'h00B: read_value = {2'd0, thr_default_reg, 2'd0, thr_min_reg};
      12'h00C: read_value = {{(32-SLICES){1'b0}}, overflow};
      12'h00D: read_value = {16'd0, swath_count};
      12'h010, 12'h011, 12'h012, 12'h013,
      12'h014, 12'h015, 12'h016, 12'h017: read_value = {16'd0, drops[cap_addr[2:0]*16 +: 16]};
      12'h020: read_value = tab_wdata_lo;
      12'h021: read_value = tab_wdata_hi;
      12'h022: read_value = {18'd0, tab_cmd};
      12'h023: read_value = tab_rdata_lo;
      12'h024: read_value = tab_rdata_hi;
      default: read_value = 32'd0;
    endcase
  end

  // transfer on clk_pix
  always @(posedge clk_pix) begin
    if (!rst_n) begin
      host_state <= P_IDLE;
      start <= 1'b0;
      refresh <= 1'b0;
      host_load <= 1'b0;
      table_start <= {SLICES{1'b0}};
      pending <= {SLICES{1'b0}};
    end else begin
      start <= write_strobe && select_ctrl && idle && cap_wdata[0] && rows_valid;
      refresh <= write_strobe && select_ctrl && idle && !cap_wdata[0] && cap_wdata[1];
      host_load <= write_strobe;
      table_start <= {SLICES{1'b0}};

      case (host_state)
        P_IDLE: begin
          if (request_seen)
            host_state <= P_ACCESS;
        end

        P_ACCESS: begin
          if (table_go) begin
            host_state <= P_ISSUE;
          end else begin
            host_state <= P_ACK;
          end
        end

        // the slices take the request in the cycle after their table copies are loaded
        P_ISSUE: begin
          if (tab_cmd[9] && tab_cmd[13]) begin
            table_start <= {SLICES{1'b1}};
            pending <= {SLICES{1'b1}};
          end else begin
            table_start <= {{(SLICES-1){1'b0}}, 1'b1} << tab_cmd[12:10];
            pending <= {{(SLICES-1){1'b0}}, 1'b1} << tab_cmd[12:10];
          end
          host_state <= P_WAIT;
        end

        P_WAIT: begin
          pending <= pending & ~table_ack;
          if (!table_remaining)
            host_state <= P_ACK;
        end

        default: begin
          if (!request_seen)
            host_state <= P_IDLE;
        end
      endcase
    end
  end

  // the acknowledge holds through a clk_pix reset, so that reg_clk still sees a transfer that was
  // performed just before the reset, and falls once the request is seen low after it
  wire ack_set = (access && !table_go) || table_done;

  always @(posedge clk_pix) begin
    if (rst_n)
      acknowledge <= ack_set || (acknowledge && request_seen);
  end

  // held data, and the return register that no reset may disturb while reg_clk samples it
  always @(posedge clk_pix) begin
    if (host_state == P_IDLE && request_seen) begin
      cap_write <= held_write;
      cap_addr <= held_addr;
      cap_wdata <= held_wdata;
    end
  end

  always @(posedge clk_pix) begin
    if (access)
      return_data <= cap_write ? 32'd0 : read_value;
  end

  assign slice_enable = slice_enable_reg;
  assign cfg = {thr_default_reg, thr_min_reg, thr_min_count_reg, thr_gain_reg, rows_reg, weight_k_reg, density_reg, edge_level_reg};
  assign table_write = tab_cmd[9];
  assign table_select = tab_cmd[8];
  assign table_addr = tab_cmd[8] ? {1'b0, tab_cmd[5:0]} : tab_cmd[6:0];
  assign table_wdata = {tab_wdata_hi, tab_wdata_lo};

endmodule
