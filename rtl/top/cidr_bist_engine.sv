// ============================================================================
// cidr_bist_engine.sv  March C- memory BIST sequencer
// ============================================================================

module cidr_bist_engine
  import cidr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run_request,
  input  logic                     all_done,
  output logic                     bist_en,
  output logic [BIST_CMD_BITS-1:0] bist_cmd,
  output logic                     running,
  output logic                     done
);

  localparam int          ELEMENTS     = 6;
  localparam logic [6:0]  LAST_ADDRESS = 7'd127;

  // --------------------------------------------------------------------------
  // Run request, tck to clk
  // --------------------------------------------------------------------------
  // Crossing tck -> clk: the TAP's run bit is a level held for many clk
  // cycles, synchronized by two flops. Both the synchronizer and the edge
  // detector reset to 1, so a run bit left set through a reset starts no run.
  logic run_level;
  logic run_level_previous;
  logic start;

  cidr_sync #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (run_request),
    .sync_out (run_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_level_previous <= 1'b1;
    end else begin
      run_level_previous <= run_level;
    end
  end

  // A rising edge during a run is dropped
  assign start = run_level && !run_level_previous;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_MARCH,
    PHASE_END,
    PHASE_WAIT
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic       second;
  logic [6:0] address;

  // March C-: elements 1 to 4 read then write each word, 3 and 4 downward
  logic two_operations;
  logic last_operation;
  logic downward;
  logic next_downward;
  logic last_word;

  assign two_operations = (element >= 3'd1) && (element <= 3'd4);
  assign last_operation = !two_operations || second;
  assign downward       = (element == 3'd3) || (element == 3'd4);
  assign next_downward  = (element == 3'd2) || (element == 3'd3);
  assign last_word      = downward ? (address == '0) : (address == LAST_ADDRESS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= PHASE_IDLE;
      element <= '0;
      second  <= 1'b0;
      address <= '0;
      bist_en <= 1'b0;
      done    <= 1'b0;
    end else begin
      case (phase)

        PHASE_IDLE: begin
          if (start) begin
            phase   <= PHASE_CLEAR;
            bist_en <= 1'b1;
            done    <= 1'b0;
          end
        end

        PHASE_CLEAR: begin
          phase   <= PHASE_MARCH;
          element <= '0;
          second  <= 1'b0;
          address <= '0;
        end

        PHASE_MARCH: begin
          if (!last_operation) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_word) begin
              address <= downward ? address - 7'd1 : address + 7'd1;
            end else if (element == 3'(ELEMENTS - 1)) begin
              phase <= PHASE_END;
            end else begin
              element <= element + 3'd1;
              address <= next_downward ? LAST_ADDRESS : '0;
            end
          end
        end

        PHASE_END: begin
          phase <= PHASE_WAIT;
        end

        // The done flags of a previous run were cleared long before the end
        // command, so all_done here comes from this run.
        PHASE_WAIT: begin
          if (all_done) begin
            phase   <= PHASE_IDLE;
            bist_en <= 1'b0;
            done    <= 1'b1;
          end
        end

        default: begin
          phase   <= PHASE_IDLE;
          bist_en <= 1'b0;
        end

      endcase
    end
  end

  assign running = bist_en;

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------
  logic march_read;
  logic march_write;
  logic march_data;

  // Ones are written in elements 1 and 3 and read in elements 2 and 4
  assign march_read  = (element != '0) && !second;
  assign march_write = (element == '0) || second;
  assign march_data  = second ? (element == 3'd1) || (element == 3'd3)
                              : (element == 3'd2) || (element == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_cmd <= '0;
    end else begin
      bist_cmd <= '0;
      case (phase)
        PHASE_CLEAR: begin
          bist_cmd[BIST_CLEAR] <= 1'b1;
        end
        PHASE_MARCH: begin
          bist_cmd[BIST_READ]                   <= march_read;
          bist_cmd[BIST_WRITE]                  <= march_write;
          bist_cmd[BIST_ADDR_MSB:BIST_ADDR_LSB] <= address;
          bist_cmd[BIST_DATA]                   <= march_data;
        end
        PHASE_END: begin
          bist_cmd[BIST_END] <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
