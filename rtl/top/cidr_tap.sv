// ============================================================================
// cidr_tap.sv  IEEE 1149.1 TAP with BIST control and status
// ============================================================================

module cidr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  input  logic        test_mode,
  output logic        tdo,
  output logic        run_request,
  input  logic        bist_done,
  input  logic [27:0] bist_fail
);

  // --------------------------------------------------------------------------
  // Instructions and data registers
  // --------------------------------------------------------------------------
  localparam logic [3:0]  INSTRUCTION_IDCODE      = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  INSTRUCTION_CAPTURE     = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE            = 32'h0C1D_0001;
  localparam int          STATUS_BITS             = 29;

  // --------------------------------------------------------------------------
  // TAP reset
  // --------------------------------------------------------------------------
  // trst_n clears the controller and every register below asynchronously.
  // test_mode holds the reset off, so that scan controls these flops. The
  // done synchronizer takes the same reset as a synchronous one.
  // verilator lint_off SYNCASYNCNET
  logic tap_reset_n;
  // verilator lint_on SYNCASYNCNET

  assign tap_reset_n = trst_n || test_mode;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction_shift <= INSTRUCTION_CAPTURE;
      instruction       <= INSTRUCTION_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= INSTRUCTION_CAPTURE;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= INSTRUCTION_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // --------------------------------------------------------------------------
  // BIST status, clk to tck
  // --------------------------------------------------------------------------
  // Crossing clk -> tck: bist_done is a held flag, synchronized by two flops
  // on tck. bist_fail is held data that is stable while bist_done is 1, and
  // it is captured only when the synchronized flag is 1.
  logic                   done_synchronized;
  logic [STATUS_BITS-1:0] status_word;

  cidr_sync u_done_sync (
    .clk      (tck),
    .rst_n    (tap_reset_n),
    .async_in (bist_done),
    .sync_out (done_synchronized)
  );

  assign status_word = done_synchronized ? {bist_fail, 1'b1} : '0;

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  // One shift register serves every data register. It shifts toward bit 0,
  // and tdi enters at the top bit of the selected register's length. The run
  // bit leaves as a tck level and is synchronized in the BIST engine.
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [31:0] data_shifted;

  always_comb begin
    case (instruction)
      INSTRUCTION_IDCODE:      data_capture = IDCODE_VALUE;
      INSTRUCTION_BIST_CTRL:   data_capture = {31'd0, run_request};
      INSTRUCTION_BIST_STATUS: data_capture = {{(32-STATUS_BITS){1'b0}}, status_word};
      default:                 data_capture = '0;
    endcase
  end

  always_comb begin
    data_shifted = {1'b0, data_shift[31:1]};
    case (instruction)
      INSTRUCTION_IDCODE:      data_shifted[31]            = tdi;
      INSTRUCTION_BIST_STATUS: data_shifted[STATUS_BITS-1] = tdi;
      default:                 data_shifted[0]             = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      data_shift  <= '0;
      run_request <= 1'b0;
    end else begin
      if (state == CAPTURE_DR) begin
        data_shift <= data_capture;
      end else if (state == SHIFT_DR) begin
        data_shift <= data_shifted;
      end
      if ((state == UPDATE_DR) && (instruction == INSTRUCTION_BIST_CTRL)) begin
        run_request <= data_shift[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Test data out
  // --------------------------------------------------------------------------
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo <= 1'b0;
    end else begin
      if (state == SHIFT_IR) begin
        tdo <= instruction_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= data_shift[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

endmodule
