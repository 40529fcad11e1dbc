`timescale 1ns/1ps

// LANE LINK MONITOR
// Bound into every lane for the project's own runs, and kept out of the sign-off bench,
// which must not reach inside the unit. Faults go to the bench through ixr_tb_sram_pkg.
module ixr_link_monitor (
  input logic clk,
  input logic rst_n,
  input logic down_valid,
  input logic down_sof,
  input logic down_kind,
  input logic down_last,
  input logic up_valid,
  input logic up_sof,
  input logic up_kind,
  input logic up_last
);

  localparam int SWEEP_WORDS = ixr_pkg::CELLS + 3;
  localparam int MAGNITUDE_WORDS = ixr_pkg::WORDS + 1;
  localparam int FAULTS_SHOWN = 8;

  int lane;
  bit armed = 1'b0;
  int faults = 0;
  int down_count = 0;         // words of the sequence in progress
  bit list_due = 1'b0;        // a sweep was sent and its list has not begun
  int up_count = 0;
  bit output_due = 1'b0;

  initial begin
    lane = ixr_tb_sram_pkg::lane_of($sformatf("%m"));
  end

  function automatic void fault(string message);
    faults++;
    if (faults <= FAULTS_SHOWN) begin
      ixr_tb_sram_pkg::bench_faults.push_back($sformatf("lane %0d %s", lane, message));
    end
  endfunction

  function automatic void clear();
    down_count = 0;
    list_due = 1'b0;
    up_count = 0;
    output_due = 1'b0;
  endfunction

  // DOWN LINK
  // A sweep is 1,024 samples and H0 to H2, sof on sample 0 and last on H2, and its
  // interval list follows it.
  function automatic void down_word();
    if (down_count == 0) begin
      if (down_kind == ixr_pkg::KIND_SWEEP && list_due) begin
        fault("down link: a sweep begins before the interval list of the sweep before");
      end else if (down_kind == ixr_pkg::KIND_INTERVALS && !list_due) begin
        fault("down link: an interval list with no sweep before it");
      end
      if (down_kind == ixr_pkg::KIND_SWEEP && !down_sof) begin
        fault("down link: sweep without sof on its first word");
      end
    end else if (down_sof) begin
      fault($sformatf("down link: sof on word %0d of a sequence", down_count));
    end
    down_count++;
    if (down_kind == ixr_pkg::KIND_SWEEP) begin
      if (down_last != (down_count == SWEEP_WORDS)) begin
        fault($sformatf("down link: last %0b on sweep word %0d, expected on word %0d (H2)",
                        down_last, down_count - 1, SWEEP_WORDS - 1));
      end
      if (down_count == SWEEP_WORDS || down_last) begin
        down_count = 0;
        list_due = 1'b1;
      end
    end else begin
      if (!down_last && down_count >= ixr_pkg::MAX_INTERVALS) begin
        fault($sformatf("down link: interval list longer than %0d words", ixr_pkg::MAX_INTERVALS));
      end
      if (down_last) begin
        down_count = 0;
        list_due = 1'b0;
      end
    end
  endfunction

  // UP LINK
  // The H0 echo and 512 magnitude words, then 1,024 output samples.
  function automatic void up_word();
    int length;
    if (up_count == 0) begin
      if (up_kind != output_due) begin
        fault($sformatf("up link: %s where %s was due", up_kind ? "output" : "magnitudes",
                        output_due ? "output" : "magnitudes"));
      end
      if (!up_sof) begin
        fault("up link: no sof on the first word");
      end
    end else if (up_sof) begin
      fault($sformatf("up link: sof on word %0d", up_count));
    end
    up_count++;
    length = (up_kind == ixr_pkg::KIND_OUTPUT) ? ixr_pkg::CELLS : MAGNITUDE_WORDS;
    if (up_last != (up_count == length)) begin
      fault($sformatf("up link: last %0b on %s word %0d, expected on word %0d",
                      up_last, up_kind ? "output" : "magnitude", up_count - 1, length - 1));
    end
    if (up_count == length || up_last) begin
      up_count = 0;
      output_due = !up_kind;
    end
  endfunction

  // Every port register changes on the rising edge, so the falling edge sees each word.
  always @(posedge rst_n) begin
    armed <= 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || !armed) begin
      clear();
    end else if ($isunknown({down_valid, up_valid})) begin
      fault("link valid unknown after reset");
    end else begin
      if (down_valid) begin
        down_word();
      end
      if (up_valid) begin
        up_word();
      end
    end
  end

endmodule

bind ixr_lane ixr_link_monitor u_link_monitor (.*);
