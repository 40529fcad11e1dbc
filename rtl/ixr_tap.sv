// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST registers.
module ixr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request,   // level, four-phase with bist_done
  input  logic        bist_done,      // from the core clock domain
  input  logic [15:0] bist_fail       // from the core clock domain
);

  import ixr_pkg::*;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b0101;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [31:0] dr_shift;
  logic done_sync;
  logic [15:0] fail_sync;
  logic [15:0] fail_held;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  // Every action of Test-Logic-Reset is taken on the edge that enters the state, because
  // tck may stop there and no later edge is owed.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      instruction <= INSTR_IDCODE;
    end else if (state_next == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else begin
      case (state)
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // BIST RESULTS FROM THE CORE
  ixr_sync #(.WIDTH(1)) u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .async_in(bist_done),
    .sync_out(done_sync)
  );

  ixr_sync #(.WIDTH(16)) u_fail_sync (
    .clk(tck),
    .rst_n(trst_n),
    .async_in(bist_fail),
    .sync_out(fail_sync)
  );

  // The core changes fail only while done is low, so the copy is taken
  // only while the synchronized done is high.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      fail_held <= '0;
    end else if (done_sync) begin
      fail_held <= fail_sync;
    end
  end

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
      bist_request <= 1'b0;
    end else if (state_next == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            INSTR_IDCODE:       dr_shift <= IDCODE;
            INSTR_MBIST_CTRL:   dr_shift <= {31'b0, bist_request};
            INSTR_MBIST_STATUS: dr_shift <= {15'b0, done_sync, fail_held};
            default:            dr_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            INSTR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
            INSTR_MBIST_STATUS: dr_shift <= {15'b0, tdi, dr_shift[16:1]};
            default:            dr_shift <= {31'b0, tdi};
          endcase
        end
        UPDATE_DR: begin
          if (instruction == INSTR_MBIST_CTRL) begin
            bist_request <= dr_shift[0];
          end
        end
        default: ;
      endcase
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
