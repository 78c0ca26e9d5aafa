// ============================================================================
// cidr_host_free_half.sv  Free-tag queue staging of one tag half
// ============================================================================

module cidr_host_free_half
  import cidr_pkg::*;
#(
  parameter int HALF = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Pushes, the release first
  input  logic                  release_valid,
  input  logic [INDEX_BITS-1:0] release_index,
  input  logic                  internal_valid,
  input  logic [INDEX_BITS-1:0] internal_index,

  // Oldest free tag
  output logic                  tag_valid,
  output logic [INDEX_BITS-1:0] tag_index,
  input  logic                  pop,

  // Macro ports, used in this half's slot only
  input  logic                  slot,
  output logic                  write_enable,
  output logic [6:0]            write_address,
  output logic [63:0]           write_data,
  output logic                  read_enable,
  output logic [6:0]            read_address,
  // Seven tags of nine bits leave the top bit unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           read_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [INDEX_BITS:0]   free_count
);

  // --------------------------------------------------------------------------
  // Word layout
  // --------------------------------------------------------------------------
  localparam int TAGS_PER_WORD = 64 / INDEX_BITS;
  localparam int WORD_BITS     = TAGS_PER_WORD * INDEX_BITS;
  localparam int HALF_WORDS    = (HALF_TAGS + TAGS_PER_WORD - 1) / TAGS_PER_WORD;
  localparam int POSITION_BITS = $clog2(TAGS_PER_WORD);
  localparam int PENDING_BITS  = $clog2(HALF_WORDS + 1);

  localparam logic [6:0]               FIRST_WORD  = 7'(HALF * HALF_WORDS);
  localparam logic [6:0]               LAST_WORD   = 7'(HALF * HALF_WORDS + HALF_WORDS - 1);
  localparam logic [POSITION_BITS-1:0] LAST_SLOT   = POSITION_BITS'(TAGS_PER_WORD - 1);
  localparam logic [POSITION_BITS-1:0] SECOND_LAST = POSITION_BITS'(TAGS_PER_WORD - 2);
  localparam logic [INDEX_BITS:0]      FRESH_END   = (INDEX_BITS + 1)'(HALF_TAGS);

  typedef logic [TAGS_PER_WORD-1:0][INDEX_BITS-1:0]      word_t;
  typedef logic [2**POSITION_BITS-1:0][INDEX_BITS-1:0] padded_word_t;

  // The queue of a half runs, oldest first, through the pop staging words
  // (stage0 holds the head word), a read in flight, the words pending in the
  // macro or in the write register, and the tail word being filled. Word
  // addresses follow tag positions, so a word is always aligned and a head
  // inside the tail word pops straight from it.

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [INDEX_BITS:0]      fresh_count;
  word_t                    tail_word;
  logic [POSITION_BITS-1:0] tail_position;
  logic [6:0]               tail_address;
  logic                     write_valid;
  word_t                    write_word;
  logic [6:0]               write_word_address;
  logic [6:0]               load_address;
  logic [PENDING_BITS-1:0]  pending_words;
  logic                     read_pending;
  logic                     stage0_valid;
  word_t                    stage0_word;
  logic                     stage1_valid;
  word_t                    stage1_word;
  logic [POSITION_BITS-1:0] head_position;

  // --------------------------------------------------------------------------
  // Pushes into the tail word
  // --------------------------------------------------------------------------
  logic                     first_valid;
  logic [INDEX_BITS-1:0]    first_index;
  logic                     second_valid;
  logic [INDEX_BITS-1:0]    second_index;
  logic                     tail_last;
  logic                     tail_complete;
  logic                     tail_overflow;
  word_t                    tail_filled;
  word_t                    tail_word_next;
  logic [POSITION_BITS-1:0] tail_position_next;

  assign first_valid   = release_valid || internal_valid;
  assign first_index   = release_valid ? release_index : internal_index;
  assign second_valid  = release_valid && internal_valid;
  assign second_index  = internal_index;

  assign tail_last     = tail_position == LAST_SLOT;
  assign tail_complete = (first_valid && tail_last) || (second_valid && tail_position == SECOND_LAST);
  assign tail_overflow = second_valid && tail_last;

  always_comb begin
    tail_filled = tail_word;
    if (first_valid) begin
      tail_filled[tail_position] = first_index;
    end
    if (second_valid && !tail_last) begin
      tail_filled[POSITION_BITS'(tail_position + 1'b1)] = second_index;
    end
  end

  always_comb begin
    tail_word_next = tail_filled;
    if (tail_overflow) begin
      tail_word_next[0] = second_index;
    end
  end

  always_comb begin
    if (tail_complete) begin
      tail_position_next = tail_overflow ? POSITION_BITS'(1) : '0;
    end else begin
      tail_position_next = tail_position + POSITION_BITS'(first_valid) + POSITION_BITS'(second_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Pop
  // --------------------------------------------------------------------------
  logic         fresh_active;
  logic         head_in_tail;
  logic         tail_live;
  word_t        head_word;
  padded_word_t head_padded;
  logic         queue_pop;
  logic         head_last;
  logic         stage_shift;

  assign fresh_active = fresh_count != FRESH_END;
  assign head_in_tail = !stage0_valid && !read_pending && pending_words == '0;
  assign tail_live    = head_in_tail && tail_position != head_position;
  assign head_word    = stage0_valid ? stage0_word : tail_word;
  assign head_padded  = padded_word_t'(head_word);

  assign tag_valid    = fresh_active || stage0_valid || tail_live;
  assign tag_index    = fresh_active ? fresh_count[INDEX_BITS-1:0] : head_padded[head_position];

  assign queue_pop    = pop && !fresh_active;
  assign head_last    = head_position == LAST_SLOT;
  assign stage_shift  = queue_pop && stage0_valid && head_last;

  // --------------------------------------------------------------------------
  // Loads into the pop staging
  // --------------------------------------------------------------------------
  // A completed tail word next in line, or a write word next in line, skips
  // the macro. Only one word enters the staging in a cycle, so neither skip
  // is taken while a read is in flight.
  logic  stage_room;
  logic  direct_load;
  logic  queue_load;
  logic  read_request;
  logic  tail_to_write;
  logic  incoming_valid;
  word_t incoming_word;
  word_t read_word;
  logic  shifted_valid;
  logic  stage0_load;
  logic  stage1_load;

  assign read_word      = read_data[WORD_BITS-1:0];

  assign stage_room     = !stage1_valid && !read_pending;
  assign direct_load    = tail_complete && pending_words == '0 && stage_room;
  assign queue_load     = write_valid && pending_words == PENDING_BITS'(1) && stage_room;
  assign read_request   = slot && stage_room
                          && (pending_words > PENDING_BITS'(1)
                              || (pending_words == PENDING_BITS'(1) && !write_valid));
  assign tail_to_write  = tail_complete && !direct_load;

  assign incoming_valid = read_pending || direct_load || queue_load;

  always_comb begin
    if (read_pending) begin
      incoming_word = read_word;
    end else if (direct_load) begin
      incoming_word = tail_filled;
    end else begin
      incoming_word = write_word;
    end
  end

  assign shifted_valid  = stage_shift ? stage1_valid : stage0_valid;
  assign stage0_load    = stage_shift || (!stage0_valid && incoming_valid);
  assign stage1_load    = incoming_valid && shifted_valid;

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------
  assign write_enable  = slot && write_valid && !queue_load;
  assign write_address = write_word_address;
  assign read_enable   = read_request;
  assign read_address  = load_address;

  always_comb begin
    write_data                = '0;
    write_data[WORD_BITS-1:0] = write_word;
  end

  function automatic logic [6:0] next_address(input logic [6:0] address);
    return (address == LAST_WORD) ? FIRST_WORD : address + 7'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_count        <= '0;
      tail_position      <= '0;
      tail_address       <= FIRST_WORD;
      write_valid        <= 1'b0;
      write_word_address <= FIRST_WORD;
      load_address       <= FIRST_WORD;
      pending_words      <= '0;
      read_pending       <= 1'b0;
      stage0_valid       <= 1'b0;
      stage1_valid       <= 1'b0;
      head_position      <= '0;
      free_count         <= FRESH_END;
    end else begin
      if (pop && fresh_active) begin
        fresh_count <= fresh_count + 1'b1;
      end

      tail_position <= tail_position_next;
      if (tail_complete) begin
        tail_address <= next_address(tail_address);
      end

      if (tail_to_write) begin
        write_valid        <= 1'b1;
        write_word_address <= tail_address;
      end else if (write_enable || queue_load) begin
        write_valid <= 1'b0;
      end

      if (read_request || queue_load || direct_load) begin
        load_address <= next_address(load_address);
      end
      pending_words <= pending_words + PENDING_BITS'(tail_to_write)
                       - PENDING_BITS'(read_request || queue_load);
      read_pending  <= read_request;

      stage0_valid  <= shifted_valid || incoming_valid;
      stage1_valid  <= (stage1_valid && !stage_shift) || stage1_load;

      if (queue_pop) begin
        head_position <= head_last ? '0 : head_position + 1'b1;
      end

      free_count <= free_count + (INDEX_BITS + 1)'(first_valid) + (INDEX_BITS + 1)'(second_valid)
                    - (INDEX_BITS + 1)'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Word registers
  // --------------------------------------------------------------------------
  logic tail_clock;
  logic write_clock;
  logic stage0_clock;
  logic stage1_clock;

  cidr_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (first_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  cidr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (tail_to_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  cidr_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (stage0_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage0_clock)
  );

  cidr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge tail_clock) begin
    if (!rst_n) begin
      tail_word <= '0;
    end else begin
      tail_word <= tail_word_next;
    end
  end

  always_ff @(posedge write_clock) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      write_word <= tail_filled;
    end
  end

  always_ff @(posedge stage0_clock) begin
    if (!rst_n) begin
      stage0_word <= '0;
    end else begin
      stage0_word <= shifted_valid ? stage1_word : incoming_word;
    end
  end

  always_ff @(posedge stage1_clock) begin
    if (!rst_n) begin
      stage1_word <= '0;
    end else begin
      stage1_word <= incoming_word;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Completions come at least three cycles apart and the write word leaves
  // within two, so a completed word always finds the write register free.
  assert property (@(posedge clk) disable iff (!rst_n)
    tail_to_write |-> !write_valid || write_enable || queue_load);

  assert property (@(posedge clk) disable iff (!rst_n)
    stage1_load |-> !stage1_valid || stage_shift);

  assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> tag_valid);

endmodule
