`timescale 1ns/1ps

module reset_x_tb;

  localparam real PIX_PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real CHECK_NS = 400.0;

  logic clk_pix = 0;
  logic reg_clk = 0;
  real reg_phase_ns = 2.3;

  always #(PIX_PERIOD_NS / 2) clk_pix = ~clk_pix;
  initial begin
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // control inputs idle, data inputs unknown
`ifdef RESET_SLICE
  logic rst_n = 0;
  wire rec_valid, patch_out_valid, tab_ack, sts_done, sts_busy, sts_refresh_busy, sts_sol_error;
  wire [3:0] scan_out;

  ccl_slice dut (
    .clk_pix(clk_pix), .rst_n(rst_n), .pix_valid(1'b0), .pix_sol(1'b0), .pix_dist('x), .pix_diff('x),
    .rec_valid(rec_valid), .rec_data(), .patch_in_valid(1'b0), .patch_in_data('x),
    .patch_out_valid(patch_out_valid), .patch_out_data(), .cfg_edge_level('x), .cfg_density_edges('x),
    .cfg_weight_k('x), .cfg_rows('x), .cfg_thr_gain('x), .cfg_thr_min_count('x), .cfg_thr_min('x),
    .cfg_thr_default('x), .ctl_swath(1'b0), .ctl_refresh(1'b0), .ctl_swath_id('x), .sts_done(sts_done),
    .sts_busy(sts_busy), .sts_refresh_busy(sts_refresh_busy), .sts_sol_error(sts_sol_error), .tab_req(1'b0),
    .tab_write(1'bx), .tab_table(1'bx), .tab_addr('x), .tab_wdata('x), .tab_ack(tab_ack), .tab_rdata(),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('x), .scan_out(scan_out));

  wire [10:0] watched = {rec_valid, patch_out_valid, tab_ack, sts_done, sts_busy, sts_refresh_busy,
                         sts_sol_error, scan_out};
  localparam string NAMES [11] = '{"rec_valid", "patch_out_valid", "tab_ack", "sts_done", "sts_busy",
                                   "sts_refresh_busy", "sts_sol_error", "scan_out[3]", "scan_out[2]",
                                   "scan_out[1]", "scan_out[0]"};

  // the slice's reset comes from a clk_pix register, so it is held for whole cycles
  int reset_cycles = 1;
  realtime released;
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (reset_cycles) @(posedge clk_pix);
    #(PIX_PERIOD_NS / 10) rst_n = 1;
    released = $realtime;
    $display("RESET rst_n low for %0d clk_pix cycles, released at %0.1f ns", reset_cycles, released);
  end
`else
  logic rst_pix_n = 0;
  logic rst_reg_n = 0;
  wire defect_valid, patch_out_valid, host_ack;
  wire [31:0] host_rdata;
  wire [35:0] scan_out;

  ccl_top dut (
    .clk_pix(clk_pix), .reg_clk(reg_clk), .rst_pix_n(rst_pix_n), .rst_reg_n(rst_reg_n),
    .stripe_valid('0), .stripe_sol('0), .stripe_dist('x), .stripe_diff('x), .defect_valid(defect_valid),
    .defect_data(), .defect_ready(1'b1), .patch_in_valid(1'b0), .patch_in_data('x),
    .patch_out_valid(patch_out_valid), .patch_out_data(), .host_req(1'b0), .host_write(1'bx),
    .host_addr('x), .host_wdata('x), .host_ack(host_ack), .host_rdata(host_rdata), .scan_en(1'b0),
    .test_mode(1'b0), .scan_in('x), .scan_out(scan_out));

  wire [70:0] watched = {defect_valid, patch_out_valid, host_ack, host_rdata, scan_out};
  string NAMES [71];
  initial begin
    NAMES[0] = "defect_valid";
    NAMES[1] = "patch_out_valid";
    NAMES[2] = "host_ack";
    for (int bit_index = 31; bit_index >= 0; bit_index--) NAMES[34 - bit_index] = $sformatf("host_rdata[%0d]", bit_index);
    for (int bit_index = 35; bit_index >= 0; bit_index--) NAMES[70 - bit_index] = $sformatf("scan_out[%0d]", bit_index);
  end

  // minimum low times, both from the start
  real pix_low_ns = 40.0;
  real reg_low_ns = 30.0;
  realtime released;
  initial begin
    void'($value$plusargs("pix_low_ns=%f", pix_low_ns));
    void'($value$plusargs("reg_low_ns=%f", reg_low_ns));
    fork
      #(pix_low_ns) rst_pix_n = 1;
      #(reg_low_ns) rst_reg_n = 1;
    join
    released = $realtime;
    $display("RESET rst_pix_n low for %0.1f ns, rst_reg_n for %0.1f ns, reg_clk phase %0.1f ns", pix_low_ns,
             reg_low_ns, reg_phase_ns);
  end
`endif

  // every output in the list is sampled at each clk_pix falling edge after the last release; in a
  // stitched netlist scan_out shows the last flop of its chain, which has no reset, so it is left out
  int unknown [$bits(watched)];
  int high [$bits(watched)];
  int samples = 0;
  bit stitched = $test$plusargs("stitched");
  initial begin
    int errors = 0;
    int outputs = 0;
    wait (released > 0);
    while ($realtime < released + CHECK_NS) begin
      @(negedge clk_pix);
      samples++;
      outputs = 0;
      for (int index = 0; index < $bits(watched); index++) begin
        logic value = watched[$bits(watched) - 1 - index];
        if (stitched && NAMES[index].substr(0, 7) == "scan_out")
          continue;
        outputs++;
        if ($isunknown(value)) begin
          if (unknown[index] == 0)
            $display("RESET %s is %b at %0.1f ns, %0.1f ns after the release", NAMES[index], value, $realtime,
                     $realtime - released);
          unknown[index]++;
          errors++;
        end
        high[index] += value === 1'b1;
      end
    end

    for (int index = 0; index < $bits(watched); index++)
      if (high[index] > 0)
        $display("RESET %s high in %0d of %0d samples", NAMES[index], high[index], samples);
    $display("RESET %0d outputs sampled %0d times over %0.0f ns", outputs, samples, CHECK_NS);
    if (errors > 0) begin
      $error("RESET FAIL, %0d unknown samples", errors);
      $finish;
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
