`timescale 1ns/1ps

// SRAM MODELS OF THE TESTBENCH
// Each macro is the kit's behavioral core with two hooks that the bench reaches
// through this package: the functional writes of the lanes' measured SRAMs, and
// stuck cells planted in chosen instances for the BIST runs.
package ixr_tb_sram_pkg;

  typedef struct {
    int lane;
    int address;
    logic [63:0] data;
    logic [63:0] mask;
    realtime edge_ns;
  } lane_write_t;

  // functional writes of the lanes' measured and reconstructed SRAMs
  lane_write_t measured_writes[$];
  lane_write_t refill_writes[$];

  // first edge with any SRAM in BIST mode since the bench last cleared it
  realtime bist_mode_ns = -1.0;

  // Faults that the models and the lane link monitor find, for the bench to report.
  // The SRAM mode rule is not judged before mode_rule_from_ns, which the bench moves
  // past each core reset, because a reset drops the mode and the enables together.
  string bench_faults[$];
  realtime mode_rule_from_ns = 1.0e12;

  // A fault matches an instance whose path holds u_laneN (or no lane, for -1)
  // and the memory's name.
  typedef struct {
    int lane;
    string memory;
  } fault_t;

  fault_t faults[$];
  int fault_generation = 0;
  int fault_address = 77;
  int fault_bit = 5;
  bit fault_value = 1'b0;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int lane_of(string path);
    int position;
    position = find(path, "u_lane");
    if (position < 0 || position + 6 >= path.len()) begin
      return -1;
    end
    return path.getc(position + 6) - "0";
  endfunction

endpackage

module ixr_tb_sram_hooks #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             enable,
  input logic             write,
  input logic             bist_mode,
  input logic             bist_enable,
  input logic [8:0]       address,
  input logic [WIDTH-1:0] data,
  input logic [WIDTH-1:0] mask
);

  string path;
  int lane;
  bit measured;
  bit reconstructed;
  bit stuck = 1'b0;
  int generation = 0;

  // The instance path names the lane and the memory, in RTL and netlists alike.
  initial begin
    path = $sformatf("%m");
    lane = ixr_tb_sram_pkg::lane_of(path);
    measured = (WIDTH == 64) && (lane >= 0) && (lane < 4) && (ixr_tb_sram_pkg::find(path, "measured") >= 0);
    reconstructed = (WIDTH == 64) && (lane >= 0) && (lane < 4) && (ixr_tb_sram_pkg::find(path, "reconstructed") >= 0);
  end

  // MEASURED WRITES AND BIST MODE
  always @(posedge clk) begin
    if (bist_mode === 1'b1 && ixr_tb_sram_pkg::bist_mode_ns < 0.0) begin
      ixr_tb_sram_pkg::bist_mode_ns = $realtime;
    end
    if ((measured || reconstructed) && bist_mode !== 1'b1 && enable === 1'b1 && write === 1'b1) begin
      ixr_tb_sram_pkg::lane_write_t seen;
      seen.lane = lane;
      seen.address = int'(address);
      seen.data = 64'(data);
      seen.mask = 64'(mask);
      seen.edge_ns = $realtime;
      if (measured) begin
        ixr_tb_sram_pkg::measured_writes.push_back(seen);
      end else begin
        ixr_tb_sram_pkg::refill_writes.push_back(seen);
      end
    end
  end

  // BIST MODE CHANGE
  // The macro takes no access in the cycle before or after A_BIST_EN changes.
  logic mode_last = 1'b0;
  logic enables_last = 1'b0;
  bit pins_known_last = 1'b0;

  always @(posedge clk) begin
    bit pins_known;
    pins_known = !$isunknown({bist_mode, enable, bist_enable});
    if (pins_known && pins_known_last && $realtime >= ixr_tb_sram_pkg::mode_rule_from_ns
        && bist_mode !== mode_last && (enable || bist_enable || enables_last)) begin
      ixr_tb_sram_pkg::bench_faults.push_back($sformatf(
        "sram pins: A_BIST_EN went %0b with A_MEN or A_BIST_MEN high in the cycle before or after, %s",
        bist_mode, path));
    end
    mode_last = bist_mode;
    enables_last = enable | bist_enable;
    pins_known_last = pins_known;
  end

  // STUCK CELL
  // The cell is set again on every falling edge, after any write of the rising
  // edge, so each read returns the stuck value.
  always @(negedge clk) begin
    if (generation != ixr_tb_sram_pkg::fault_generation) begin
      generation = ixr_tb_sram_pkg::fault_generation;
      stuck = 1'b0;
      foreach (ixr_tb_sram_pkg::faults[i]) begin
        if (ixr_tb_sram_pkg::faults[i].lane == lane
            && ixr_tb_sram_pkg::find(path, ixr_tb_sram_pkg::faults[i].memory) >= 0) begin
          stuck = 1'b1;
        end
      end
      if (stuck) begin
        $display("sram model: cell %0d bit %0d stuck at %0b in %s", ixr_tb_sram_pkg::fault_address,
                 ixr_tb_sram_pkg::fault_bit, ixr_tb_sram_pkg::fault_value, path);
      end
    end
    if (stuck) begin
      i_core.memory[ixr_tb_sram_pkg::fault_address][ixr_tb_sram_pkg::fault_bit] = ixr_tb_sram_pkg::fault_value;
    end
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(9)
  ) i_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  ixr_tb_sram_hooks #(
    .WIDTH(64)
  ) u_hooks (
    .clk(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .bist_mode(A_BIST_EN),
    .bist_enable(A_BIST_MEN),
    .address(A_ADDR),
    .data(A_DIN),
    .mask(A_BM)
  );

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) i_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  ixr_tb_sram_hooks #(
    .WIDTH(32)
  ) u_hooks (
    .clk(A_CLK),
    .enable(A_MEN),
    .write(A_WEN),
    .bist_mode(A_BIST_EN),
    .bist_enable(A_BIST_MEN),
    .address(A_ADDR),
    .data(A_DIN),
    .mask(A_BM)
  );

endmodule
