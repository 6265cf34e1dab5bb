// First-line write probe

module fup_first_line_probe;

  longint cycle = 0;
  longint pushed[bit [15:0]];
  int skew = 0;
  int errors = 0;
  int narrow = 0;

  initial begin
    void'($value$plusargs("probe_skew=%d", skew));
  end

  // Note the lclk edge of every command FIFO write
  always @(posedge fup_tb.lclk) begin
    cycle++;
    if (fup_tb.dut.u_cmd_cdc.cmd_push === 1'b1)
      pushed[fup_tb.dut.u_cmd_cdc.cmd_tag] = cycle + skew;
  end

  // Compare every measured flit with the write seen here
  final begin
    longint written;
    int total;
    total = fup_tb.first_line_records.size();
    foreach (fup_tb.first_line_records[i]) begin
      if (!pushed.exists(fup_tb.first_line_records[i].tag)) begin
        $display("probe: tag %04h measured by the testbench was never written", fup_tb.first_line_records[i].tag);
        errors++;
        continue;
      end
      written = pushed[fup_tb.first_line_records[i].tag];
      if (fup_tb.first_line_records[i].earliest == fup_tb.first_line_records[i].latest)
        narrow++;
      if (written < fup_tb.first_line_records[i].earliest || written > fup_tb.first_line_records[i].latest) begin
        $display("probe: tag %04h written in lclk cycle %0d, outside cycles %0d to %0d derived from mc_",
                 fup_tb.first_line_records[i].tag, written, fup_tb.first_line_records[i].earliest,
                 fup_tb.first_line_records[i].latest);
        errors++;
      end
      if (written - fup_tb.first_line_records[i].last_beat_cycle != fup_tb.first_line_records[i].cycles) begin
        $display("probe: tag %04h written %0d lclk cycles after the last beat, the testbench gives %0d",
                 fup_tb.first_line_records[i].tag, written - fup_tb.first_line_records[i].last_beat_cycle,
                 fup_tb.first_line_records[i].cycles);
        errors++;
      end
    end
    $display("probe: %0d flits measured, %0d of them to one lclk edge by mc_ alone, %0d disagreements", total,
             narrow, errors);
    if (total == 0 || errors != 0)
      $display("PROBE FAIL");
    else
      $display("PROBE PASS");
  end

endmodule
