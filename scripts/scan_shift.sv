`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  int longest = 0;
  initial foreach (LENGTH[chain]) if (LENGTH[chain] > longest) longest = LENGTH[chain];

  logic clock = 0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clock = ~clock;

`ifdef SCAN_TOP
  ccl_top dut (
    .clk_pix(clock), .reg_clk(clock), .rst_pix_n(1'b1), .rst_reg_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .stripe_valid('0), .stripe_sol('0), .stripe_dist('0), .stripe_diff('0), .defect_ready(1'b0),
    .patch_in_valid(1'b0), .patch_in_data('0), .host_req(1'b0), .host_write(1'b0), .host_addr('0),
    .host_wdata('0), .defect_valid(), .defect_data(), .patch_out_valid(), .patch_out_data(),
    .host_ack(), .host_rdata());
`else
  ccl_slice dut (
    .clk_pix(clock), .rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .ctl_refresh(1'b0), .ctl_swath(1'b0), .ctl_swath_id('0), .pix_valid(1'b0), .pix_sol(1'b0), .pix_dist('0),
    .pix_diff('0), .patch_in_valid(1'b0), .patch_in_data('0), .tab_req(1'b0), .tab_table(1'b0),
    .tab_write(1'b0), .tab_addr('0), .tab_wdata('0), .cfg_density_edges('0), .cfg_edge_level('0),
    .cfg_rows('0), .cfg_thr_default('0), .cfg_thr_gain('0), .cfg_thr_min('0), .cfg_thr_min_count('0),
    .cfg_weight_k('0), .patch_out_valid(), .patch_out_data(), .rec_valid(), .rec_data(), .sts_busy(),
    .sts_done(), .sts_refresh_busy(), .sts_sol_error(), .tab_ack(), .tab_rdata());
`endif

  // one 16-bit LFSR for each chain, seeded differently
  logic [15:0] lfsr [CHAINS];
  initial foreach (lfsr[chain]) lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h9e37);

  bit sent [CHAINS][$];
  int errors = 0;
  int checked [CHAINS];

  // scan_out is sampled and scan_in changes at the falling edge; scan_in starts unknown, so the first
  // rising edge shifts in an X like the start state
  initial begin
    int shifts;
    #1;
    shifts = 2 * longest + 16;
    $display("SCAN %0d chains, longest %0d, %0d shifts", CHAINS, longest, shifts);
    for (int cycle = 0; cycle <= shifts; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle == LENGTH[chain] - 1 && scan_out[chain] !== 1'bx) begin
          $display("SCAN chain %0d: %b after %0d shifts, before the start state has left the chain",
                   chain, scan_out[chain], cycle);
          errors++;
        end
        if (cycle >= LENGTH[chain]) begin
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 20)
              $display("SCAN chain %0d: %b after %0d shifts, %b expected", chain, scan_out[chain], cycle, expected);
            errors++;
          end
          checked[chain]++;
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    foreach (checked[chain])
      $display("SCAN chain %0d length %0d inverted %0d: %0d bits checked", chain, LENGTH[chain], INVERTED[chain],
               checked[chain]);
    if (errors > 0) begin
      $error("SCAN FAIL, %0d mismatches", errors);
      $finish;
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
