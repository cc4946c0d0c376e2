`timescale 1ns/1ps

// Activity of the netlist over one window of the workload run, as a VCD
module power_dump;

  string file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $display("DUMP FAIL no window");
        $finish;
      end
      $dumpfile(file);
      #(from_ns);
      $dumpvars(0, cloister_srp_tb.dut);
      #(to_ns - from_ns);
      $display("DUMP window %0.3f to %0.3f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
