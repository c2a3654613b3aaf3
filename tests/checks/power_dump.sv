`timescale 1ns/1ps

// Dumps the nets of the testbench's design between two times, for power
module power_dump;

  longint start_ns;
  longint end_ns;
  string file_name;

  initial begin
    if (!$value$plusargs("dump_start_ns=%d", start_ns) || !$value$plusargs("dump_end_ns=%d", end_ns)
        || !$value$plusargs("dump_file=%s", file_name)) begin
      $fatal(1, "power_dump: +dump_start_ns, +dump_end_ns and +dump_file are needed");
    end
    #(start_ns * 1ns);
    $dumpfile(file_name);
    $dumpvars(1, bae_tb.dut);
    #((end_ns - start_ns) * 1ns);
    $dumpflush;
    $display("DUMP done %0d %0d", start_ns, end_ns);
    $finish;
  end

endmodule
