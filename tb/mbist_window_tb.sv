module mbist_window_tb;

  timeunit 1ns;
  timeprecision 1ps;

  demod_tb bench ();

  // SELECT WINDOW
  // The window runs from the clk edge at which the self-test's select rises to
  // the edge at which it falls, for the first test of the run.
  realtime first_ns = -1.0;
  realtime last_ns = -1.0;
  logic    select_seen = 1'b0;

  always @(posedge bench.clk) begin
    if (bench.dut.u_mbist.bist_select === 1'b1 && first_ns < 0.0) begin
      first_ns = $realtime;
      select_seen = 1'b1;
    end
    if (select_seen && bench.dut.u_mbist.bist_select === 1'b0 && last_ns < 0.0) begin
      last_ns = $realtime;
    end
  end

  final begin
    if (first_ns < 0.0 || last_ns < 0.0) begin
      $display("mbist_window_tb: FAIL no whole self-test select window");
    end
    else begin
      $display("mbist_window_tb: select from %0.3f ns to %0.3f ns", first_ns, last_ns);
    end
  end

endmodule
