// Scan shift through every chain

`timescale 1ns/1ps

module fup_scan_shift_tb;

  // CHAIN_COUNT and CHAIN_LENGTH, written from the chain list
  `include "scan_chains.svh"

  localparam int EXTRA_CYCLES = 256;
  localparam int REPORT_LIMIT = 3;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire lk_flit_ready;
  wire lk_credit_return;
  wire mc_cmd_valid;
  wire [2:0] mc_cmd_kind;
  wire [45:0] mc_cmd_addr;
  wire [15:0] mc_cmd_tag;
  wire [511:0] mc_wdata;
  wire [63:0] mc_wmask;
  wire [543:0] rr_out_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // Shift clock at 100 MHz on all three clock pins
  // Chains never mix clocks, so one waveform serves every chain.
  always #5 clk = ~clk;

  fup dut (
    .lclk          (clk),
    .lrst_n        (1'b1),
    .mclk          (clk),
    .mrst_n        (1'b1),
    .hclk          (clk),
    .ahb_hresetn   (1'b1),
    .lk_flit_valid (1'b0),
    .lk_flit_ready (lk_flit_ready),
    .lk_flit_data  (512'd0),
    .lk_flit_last  (1'b0),
    .lk_credit_return (lk_credit_return),
    .mc_cmd_valid  (mc_cmd_valid),
    .mc_cmd_ready  (1'b0),
    .mc_cmd_kind   (mc_cmd_kind),
    .mc_cmd_addr   (mc_cmd_addr),
    .mc_cmd_tag    (mc_cmd_tag),
    .mc_wdata      (mc_wdata),
    .mc_wmask      (mc_wmask),
    .rr_in_data    (544'd0),
    .rr_out_data   (rr_out_data),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  bit sent [CHAIN_COUNT][$];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int longest = 0;
  int failed = 0;

  // Shift random bits in and compare what leaves each chain
  // Every SDFH stage drives QN alone, so a chain of odd length delivers its input inverted.
  initial begin
    bit value;
    bit expected;
    int length;

    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    $display("scan_shift: %0d chains, the longest %0d flip-flops, shifting %0d cycles",
      CHAIN_COUNT, longest, longest + EXTRA_CYCLES);

    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        value = 1'($urandom);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end

      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        length = CHAIN_LENGTH[chain];
        if (cycle >= length - 1) begin
          expected = sent[chain][cycle - length + 1] ^ 1'(length % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("scan_shift: chain %0d gave %b after cycle %0d, %b expected",
                chain, scan_out[chain], cycle, expected);
            end
          end
        end
      end
      if (cycle % 256 == 255) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_CYCLES) begin
        failed++;
        $display("scan_shift: FAIL chain %0d, %0d flip-flops, %0d of %0d bits wrong",
          chain, CHAIN_LENGTH[chain], mismatches[chain], compared[chain]);
      end else begin
        $display("scan_shift: chain %0d, %0d flip-flops, %0d bits right",
          chain, CHAIN_LENGTH[chain], compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
