`timescale 1ns / 1ps

module activity_dump;

  string saif_path;
  real stop_ns;
  bit stream_seen = 1'b0;

  initial begin
    if ($value$plusargs("saif=%s", saif_path)) begin
      $dumpfile(saif_path);
      $dumpvars(0, nerine_tb.dut);
    end
  end

  // a run cut short ends here, with every count up to this time in its file
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("ACTIVITY stop %0.3f", $realtime);
      $finish;
    end
  end

  // port events that bound the windows
  always @(posedge nerine_tb.rst_n) $display("ACTIVITY reset_release %0.3f", $realtime);
  always @(negedge nerine_tb.rst_n) $display("ACTIVITY reset_start %0.3f", $realtime);
  always @(posedge nerine_tb.ul_valid) $display("ACTIVITY packet_start %0.3f", $realtime);
  always @(negedge nerine_tb.ul_valid) $display("ACTIVITY packet_end %0.3f", $realtime);

  always @(posedge nerine_tb.adc_frame) begin
    if (!stream_seen) $display("ACTIVITY stream_start %0.3f", $realtime);
    stream_seen = 1'b1;
  end

  final $display("ACTIVITY end %0.3f", $realtime);

endmodule

bind nerine_tb activity_dump activity_dump ();
