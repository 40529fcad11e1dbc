// Receiver FIFO of a lane link, eight entries deep.
module ixr_link_fifo #(
  parameter int WIDTH = 36
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int DEPTH = 8;
  localparam int READY_LIMIT = 3;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [3:0] count_next;
  logic pop;

  assign pop = out_valid & out_ready;
  assign count_next = count + {3'b000, in_valid} - {3'b000, pop};

  // STORAGE
  // Each entry has a clock gate of its own that opens only in the cycle that
  // writes the entry, so an entry that holds draws no clock power.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    ixr_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid && (write_pointer == 3'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[i] <= '0;
      end else begin
        entries[i] <= in_data;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      out_valid <= (count_next != 4'd0);
    end
  end

  assign out_data = entries[read_pointer];

  // READY
  // Ready falls once four entries are taken. A word launched on a high ready
  // passes the sender's copy of ready, the sender's port register and our
  // port register, so at most four words are still in flight when the
  // sender sees ready low, and they fit in the four free entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (count_next <= 4'(READY_LIMIT));
    end
  end

  // OVERFLOW
  overflow_check: assert property (@(posedge clk) disable iff (!rst_n) (in_valid && !pop) |-> (count < 4'(DEPTH)))
    else $error("link FIFO overflow");

endmodule
