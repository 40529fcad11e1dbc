`timescale 1ns/1ps

module port_digest (
  input logic        clk,
  input logic        hclk,
  input logic        tck,
  input logic        rx_ready,
  input logic [31:0] vid_data,
  input logic        vid_valid,
  input logic        vid_sof,
  input logic [31:0] hrdata,
  input logic        hreadyout,
  input logic        hresp,
  input logic        irq,
  input logic        tdo
);

  longint unsigned digest = 64'hCBF2_9CE4_8422_2325;
  longint unsigned edges = 0;

  function automatic void mix(logic [71:0] value);
    for (int i = 0; i < 72; i += 8) begin
      digest = (digest ^ 64'(value[i +: 8])) * 64'h0000_0100_0000_01B3;
    end
    edges++;
  endfunction

  // each output is taken half a period after the edge that changes it
  always @(negedge clk) mix({rx_ready, vid_valid, vid_sof, vid_data, 37'h0});
  always @(negedge hclk) mix({hreadyout, hresp, irq, hrdata, 37'h1});
  always @(posedge tck) mix({tdo, 71'h2});

  final $display("PORT DIGEST %016h over %0d edges", digest, edges);

endmodule

bind ixr port_digest u_port_digest (.*);
