// Dump of the block's ports over the first cycles of the workload test, which
// the layout uses to price the power of its steps (Makefile, Workload of the
// ports). It runs beside the testbench as a second top and ends the run.
module workload_ports;

  timeunit 1ns;
  timeprecision 1ps;

  string dump_file;
  real dump_ns;

  initial begin
    if (!$value$plusargs("ports_vcd=%s", dump_file)) begin
      $fatal(1, "workload_ports: no +ports_vcd");
    end
    if (!$value$plusargs("ports_ns=%f", dump_ns)) begin
      $fatal(1, "workload_ports: no +ports_ns");
    end
    $dumpfile(dump_file);
    $dumpvars(1, demod_tb.dut);
    #(dump_ns);
    $display("workload_ports: %0.1f ns of the ports dumped to %s", dump_ns, dump_file);
    $finish;
  end

endmodule
