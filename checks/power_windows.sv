module power_windows;

  timeunit 1ns;
  timeprecision 1ps;

  // the gated branches close within a few hundred core cycles of the last read-out
  localparam real SETTLE_NS = 2000.0;

  realtime first_burst = -1.0;
  realtime stream_end = -1.0;
  realtime last_burst_end = -1.0;
  realtime idle_end = -1.0;
  realtime burst_starts[$];
  real window_end_ns;
  bit stop_at_end = 1'b0;
  int load_bursts;

  initial begin
    stop_at_end = $value$plusargs("window_end_ns=%f", window_end_ns);
    if (stop_at_end) begin
      #(window_end_ns);
      $display("WINDOW end at %0.1f ns", $realtime);
      $finish;
    end
  end

  always @(posedge atyrau_fdeq_tb.llr_valid) begin
    if (first_burst < 0.0) begin
      first_burst = $realtime;
    end
    burst_starts.push_back($realtime);
  end

  always @(negedge atyrau_fdeq_tb.llr_valid) begin
    last_burst_end = $realtime;
    idle_end = -1.0;
  end

  always @(negedge atyrau_fdeq_tb.sym_valid) begin
    stream_end = $realtime;
  end

  // the first register access after the last read-out ends the idle window
  always @(negedge atyrau_fdeq_tb.spi_csn) begin
    if (last_burst_end >= 0.0 && idle_end < 0.0) begin
      idle_end = $realtime;
    end
  end

  final begin
    if (!stop_at_end) begin
      load_bursts = 0;
      foreach (burst_starts[index]) begin
        if (burst_starts[index] >= first_burst && burst_starts[index] < stream_end) begin
          load_bursts++;
        end
      end
      $display("WINDOW load %0.1f %0.1f %0d", first_burst, stream_end, load_bursts);
      $display("WINDOW idle %0.1f %0.1f %0d", last_burst_end + SETTLE_NS, idle_end, 0);
    end
  end

endmodule
