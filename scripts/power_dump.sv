`timescale 1ns/1ps
module power_dump;
  string path;

  initial begin
    if (!$value$plusargs("dump_file=%s", path)) begin
      $fatal(1, "power_dump: no +dump_file");
    end
    $dumpfile(path);
    $dumpvars(1, bourne_avs_tb.dut);
  end

endmodule
