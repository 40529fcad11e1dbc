// Output collector: forwards the lanes' output sweeps in sweep order.
module ixr_collect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // OUTPUT STREAMS (heads of the up-stream FIFOs, kind 1 only)
  input  logic [3:0]       sample_valid,
  input  logic [3:0][31:0] sample_data,
  input  logic [3:0]       sample_sof,
  input  logic [3:0]       sample_last,
  output logic [3:0]       sample_pop,

  // VIDEO OUTPUT
  output logic [31:0]      vid_data,
  output logic             vid_valid,
  output logic             vid_sof,
  input  logic             vid_ready,

  // EVENTS
  output logic [3:0]       released,
  output logic             sweep_sent
);

  // LANE ORDER
  logic [1:0] lane;
  logic pop;
  logic head_last;
  logic skid_valid;

  assign pop = sample_valid[lane] && !skid_valid;
  assign head_last = sample_last[lane];

  always_comb begin
    sample_pop = '0;
    sample_pop[lane] = pop;
    released = '0;
    released[lane] = pop && head_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
    end else if (pop && head_last) begin
      lane <= lane + 2'd1;
    end
  end

  // OUTPUT REGISTER AND SKID ENTRY
  // The FIFO is popped only while the skid entry is empty, so vid_ready
  // reaches no further than these two registers.
  logic [31:0] skid_data;
  logic skid_sof;
  logic skid_last;
  logic vid_last;
  logic taken;
  logic output_free;

  assign taken = vid_valid && vid_ready;
  assign output_free = !vid_valid || vid_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_valid <= 1'b0;
      vid_data <= '0;
      vid_sof <= 1'b0;
      vid_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        if (skid_valid) begin
          vid_valid <= 1'b1;
          vid_data <= skid_data;
          vid_sof <= skid_sof;
          vid_last <= skid_last;
          skid_valid <= 1'b0;
        end else if (pop) begin
          vid_valid <= 1'b1;
          vid_data <= sample_data[lane];
          vid_sof <= sample_sof[lane];
          vid_last <= head_last;
        end else begin
          vid_valid <= 1'b0;
        end
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  logic skid_clk;

  ixr_clock_gate u_skid_gate (
    .clk(clk),
    .enable(!output_free && pop),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_sof <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= sample_data[lane];
      skid_sof <= sample_sof[lane];
      skid_last <= head_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_sent <= 1'b0;
    end else begin
      sweep_sent <= taken && vid_last;
    end
  end

endmodule
