// Up stream queue and port registers of a lane.
module ixr_lane_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [34:0] push_entry,   // {kind, last, sof, data}
  input  logic [4:0]  reserve,
  output logic [4:0]  credits,
  output logic        queue_empty,
  input  logic        up_ready_in,
  output logic [31:0] up_data,
  output logic        up_valid,
  output logic        up_sof,
  output logic        up_kind,
  output logic        up_last
);

  localparam int DEPTH = 16;

  logic [34:0] entries [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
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
      .enable(push_valid && (write_pointer == 4'(i))),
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 5'(DEPTH);
      up_ready_copy <= 1'b0;
      up_valid <= 1'b0;
      up_data <= '0;
      up_sof <= 1'b0;
      up_kind <= 1'b0;
      up_last <= 1'b0;
    end else begin
      up_ready_copy <= up_ready_in;
      if (push_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, push_valid} - {4'd0, pop};
      credits <= credits - reserve + {4'd0, pop};
      up_valid <= pop;
      if (pop) begin
        {up_kind, up_last, up_sof, up_data} <= entries[read_pointer];
      end
    end
  end

  overflow_check: assert property (@(posedge clk) disable iff (!rst_n) push_valid |-> (count < 5'(DEPTH)) || pop)
    else $error("up queue overflow");

endmodule
