`timescale 1ns/1ps

// A second top for the hub's activity runs only: the sign-off bench writes no file.
module ixr_tb_hub_trace;

  string path;

  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars;
    end
  end

endmodule
