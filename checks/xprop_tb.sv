// Control outputs after reset

`timescale 1ns/1ps

module fup_xprop_tb;

  localparam int RESET_HCLK_CYCLES = 20;
  localparam int CHECK_LCLK_CYCLES = 2000;
  localparam int REPORT_LIMIT = 10;

  logic lclk = 1'b0;
  logic mclk = 1'b0;
  logic hclk = 1'b0;
  logic lrst_n = 1'b0;
  logic mrst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  wire lk_flit_ready;
  wire lk_credit_return;
  wire mc_cmd_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [2:0] mc_cmd_kind;
  wire [45:0] mc_cmd_addr;
  wire [15:0] mc_cmd_tag;
  wire [511:0] mc_wdata;
  wire [63:0] mc_wmask;
  wire [543:0] rr_out_data;
  wire [15:0] scan_out;
  wire [31:0] ahb_hrdata;

  // Take a half period in ns from a period in ps on the command line
  function automatic real half_period(input string clock);
    real period_ps;
    if (!$value$plusargs({clock, "_ps=%f"}, period_ps) || period_ps <= 0.0) begin
      $fatal(1, "xprop: +%s_ps gives no period", clock);
    end
    return period_ps / 2000.0;
  endfunction

  real lclk_half;
  real mclk_half;
  real hclk_half;

  // Clocks at their functional periods, out of phase
  initial begin
    lclk_half = half_period("lclk");
    forever #(lclk_half) lclk = ~lclk;
  end
  initial begin
    mclk_half = half_period("mclk");
    #0.3;
    forever #(mclk_half) mclk = ~mclk;
  end
  initial begin
    hclk_half = half_period("hclk");
    #0.7;
    forever #(hclk_half) hclk = ~hclk;
  end

  // Every other input idle
  fup dut (
    .lclk          (lclk),
    .lrst_n        (lrst_n),
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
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
    .scan_en       (1'b0),
    .scan_in       (16'd0),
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

  bit checking = 1'b0;
  int unknowns = 0;
  int samples = 0;

  // Count one unknown sample and report the first few
  task automatic judge(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("xprop: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Sample each output before the edges of its own clock
  always @(negedge lclk) begin
    if (checking) begin
      judge("lk_flit_ready", lk_flit_ready);
      judge("lk_credit_return", lk_credit_return);
    end
  end

  always @(negedge mclk) begin
    if (checking) begin
      judge("mc_cmd_valid", mc_cmd_valid);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      judge("ahb_hreadyout", ahb_hreadyout);
      judge("ahb_hresp", ahb_hresp);
    end
  end

  // Reset all domains, release them and watch the outputs
  initial begin
    $display("xprop: registers start unknown, resets asserted");
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    ahb_hresetn <= 1'b1;
    #1.1 lrst_n = 1'b1;
    #0.4 mrst_n = 1'b1;
    $display("xprop: resets released at %0.3f ns, checking %0d lclk cycles", $realtime, CHECK_LCLK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_LCLK_CYCLES) @(posedge lclk);
    checking = 1'b0;
    $display("xprop: %0d samples, %0d unknown", samples, unknowns);
    if (samples == 0) begin
      $error("xprop: no output was sampled");
      $display("XPROP FAIL");
    end else if (unknowns != 0) begin
      $error("xprop: control outputs are unknown after reset");
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
