// Up stream queue and port registers of a lane.
module ixr_lane_output #(
  parameter int DEPTH = 19,
  parameter int CREDIT_BITS = $clog2(DEPTH + 1)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [34:0] push_entry,   // {kind, last, sof, data}
  input  logic [CREDIT_BITS-1:0] reserve,
  output logic [CREDIT_BITS-1:0] credits,
  output logic        queue_empty,
  input  logic        up_ready_in,
  output logic [31:0] up_data,
  output logic        up_valid,
  output logic        up_sof,
  output logic        up_kind,
  output logic        up_last
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [34:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0]  count;
  logic        up_ready_copy;
  logic        pop;

  // The queue never overflows because every push was reserved beforehand
  // and a reservation is returned only when its entry leaves.
  assign pop = up_ready_copy && (count != '0);
  assign queue_empty = (count == '0);

  // STORAGE
  // Each entry has a clock gate that opens only in the cycle that writes it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    ixr_clock_gate u_gate (
      .clk(clk),
      .enable(push_valid && (write_pointer == POINTER_BITS'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[i] <= '0;
      end else begin
        entries[i] <= push_entry;
      end
    end
  end

  // POINTERS AND PORT REGISTERS
  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= CREDIT_BITS'(DEPTH);
      up_ready_copy <= 1'b0;
      up_valid <= 1'b0;
      up_data <= '0;
      up_sof <= 1'b0;
      up_kind <= 1'b0;
      up_last <= 1'b0;
    end else begin
      up_ready_copy <= up_ready_in;
      if (push_valid) begin
        write_pointer <= following(write_pointer);
      end
      if (pop) begin
        read_pointer <= following(read_pointer);
      end
      count <= count + CREDIT_BITS'(push_valid) - CREDIT_BITS'(pop);
      credits <= credits - reserve + CREDIT_BITS'(pop);
      up_valid <= pop;
      if (pop) begin
        {up_kind, up_last, up_sof, up_data} <= entries[read_pointer];
      end
    end
  end

  overflow_check: assert property (@(posedge clk) disable iff (!rst_n) push_valid |-> (count < CREDIT_BITS'(DEPTH)) || pop)
    else $error("up queue overflow");

endmodule
