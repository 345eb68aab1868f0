// Job and round control

module sfe_round_ctrl
  import sfe_pkg::*;
#(
  parameter int MULTIPLIERS = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             stall,

  // Start command
  input  logic             start_command,
  input  logic [4:0]       start_log_length,
  input  logic [4:0]       start_rounds,

  // North challenge port
  input  logic             north_chal_valid,
  input  logic [127:0]     north_chal_data,
  output logic             north_chal_ready,
  output logic             north_link_up,

  // Polynomial port state
  input  logic             poly_valid,
  input  logic             poly_taken,

  // Challenge broadcast
  output logic [127:0]     challenge,
  output logic             challenge_load,

  // Link-up for the other edges
  output logic             link_up_next,

  // Round state
  output logic             round_start,
  output logic             next_streamed,
  output logic [30:0]      next_beats,
  output logic             round_clear,
  output logic             round_zero,
  output logic             round_fold,
  output logic             round_streamed,
  output logic             round_paced,
  output logic             round_poly,
  output logic             round_writes,
  output logic             round_half_leaf,
  output logic [4:0]       round_index,

  // Twiddle priming
  output logic             twiddle_prime_load,
  output logic             twiddle_prime_read,
  output logic [8:0]       twiddle_base,

  // Beat issue
  output logic             issue,
  output logic             issue_next,
  output logic             issue_load,
  output logic             buffer_expected_next,
  output logic [SELECT_COPIES-1:0] issue_odd_select,
  output logic [8:0]       issue_index,
  output logic             issue_done,
  output logic             credit_due,

  // On-chip reads
  output logic             capture_even,
  output logic             capture_odd,

  // On-chip memory control
  output logic [3:0]       memory_enable,
  output logic [3:0][7:0]  memory_address,
  output logic [3:0]       memory_write,

  // Fold results for streamed writes
  input  logic             result_valid,
  input  logic [8:0]       result_index,

  // Pipeline occupancy
  input  logic             pipeline_busy,

  // Status
  output logic             status_busy,
  output logic             status_awaiting,
  output logic [4:0]       status_round
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    RUN,
    POLY,
    CHALLENGE,
    DRAIN
  } state_t;

  localparam logic [5:0] ON_CHIP_BITS = 6'd8;

  state_t      state_q;
  state_t      state_d;
  logic [4:0]  log_length_q;
  logic [4:0]  rounds_q;
  logic [4:0]  round_q;
  logic        round_zero_q;
  logic        round_streamed_q;
  logic        round_poly_q;
  logic        round_writes_q;
  logic        round_half_leaf_q;
  logic [7:0]  last_frame_q;
  logic [7:0]  frame_count_q;
  logic [8:0]  base_sum_q;
  logic [8:0]  twiddle_base_q;
  logic        prime_load_q;
  logic        prime_read_q;
  logic        round_clear_q;
  logic        chal_ready_q;
  logic        chal_taken_q;
  logic        north_link_up_q;
  logic [3:0]  link_count_q;
  logic        poly_seen_q;

  logic        issue_q;
  logic        issue_d;
  wire  [SELECT_COPIES-1:0] odd_select_copies;
  logic [30:0] remaining_q;
  logic [30:0] remaining_after;
  logic        last_issued;
  logic [8:0]  index_q;
  logic [2:0]  slot_q;
  logic [2:0]  slot_after;
  logic [7:0]  frame_q;
  logic [1:0]  frame_slot_q;
  logic [7:0]  frame_after;
  logic [1:0]  frame_slot_after;
  logic        frames_done;
  logic        frame_issues_q;
  logic        next_frame_issues_q;
  logic        frame_last_q;
  logic        streamed_done;

  logic [3:0]       memory_enable_q;
  logic [3:0][7:0]  memory_address_q;
  logic [3:0]       memory_write_q;
  logic [3:0]       memory_enable_d;
  logic [3:0][7:0]  memory_address_d;
  logic [3:0]       memory_write_d;

  logic        advance;
  logic        chal_transfer;
  logic [4:0]  next_round;
  logic [5:0]  next_position_bits;
  logic [4:0]  next_beats_log;
  logic        next_zero;
  logic        next_on_chip;
  logic        next_writes;
  logic        next_poly;
  logic        next_half_leaf;
  logic [5:0]  remaining_rounds;

  logic [127:0] challenge_q;

  assign advance = !stall;

  // The challenge arrives late in the cycle, so its transfer is registered and starts the round
  // in the next cycle
  assign chal_transfer = chal_ready_q && north_chal_valid;
  assign round_start = (state_q == START) || chal_taken_q;

  // Parameters of the round that starts next
  assign next_round = (state_q == CHALLENGE) ? round_q + 5'd1 : 5'd0;
  assign next_position_bits = {1'b0, log_length_q} + 6'd1 - {1'b0, next_round};
  assign remaining_rounds = {1'b0, log_length_q} - {1'b0, next_round};
  assign next_zero = (next_round == 5'd0);
  assign next_beats_log = next_zero ? log_length_q : next_position_bits[4:0];
  assign next_beats = 31'd1 << next_beats_log;
  assign next_on_chip = (next_round >= 5'd2) && (next_position_bits <= ON_CHIP_BITS);
  assign next_streamed = !next_on_chip;
  assign next_writes = !next_zero && (next_round < rounds_q) && (remaining_rounds <= ON_CHIP_BITS);
  assign next_poly = (next_round < rounds_q);
  assign next_half_leaf = (next_round == log_length_q);

  // Streamed issue sequence. The end test avoids the decrement's borrow chain, because the
  // product choice of the next cycle waits for the issue decision.
  assign remaining_after = remaining_q - {30'd0, issue_q};
  assign last_issued = issue_q ? (remaining_q == 31'd1) : (remaining_q == 31'd0);
  assign slot_after = (slot_q == 3'd5) ? 3'd0 : slot_q + 3'd1;
  assign streamed_done = (remaining_q == 31'd0);

  // On-chip frame sequence
  assign frame_slot_after = (frame_slot_q == 2'd2) ? 2'd0 : frame_slot_q + 2'd1;
  assign frame_after = (frame_slot_q == 2'd2) ? frame_q + 8'd1 : frame_q;
  assign frames_done = (frame_slot_q == 2'd2) && frame_last_q;

  // Issue in the next cycle that moves
  always_comb begin
    issue_d = 1'b0;
    if (state_q == RUN && round_streamed_q) begin
      issue_d = !last_issued && (!round_paced || slot_after < 3'd4);
    end else if (state_q == RUN && !frames_done) begin
      issue_d = (frame_slot_q == 2'd2) ? next_frame_issues_q : ((frame_slot_q == 2'd0) && frame_issues_q);
    end
  end

  // Memory access in the next cycle that moves
  always_comb begin
    memory_enable_d = '0;
    memory_write_d = '0;
    memory_address_d = '0;
    if (state_q == RUN && !round_streamed_q && !frames_done) begin
      for (int unit = 0; unit < 4; unit++) begin
        if (frame_slot_after != 2'd2) begin
          memory_enable_d[unit] = (frame_after < frame_count_q);
          memory_address_d[unit] = {frame_after[6:0], frame_slot_after[0]};
        end else begin
          memory_enable_d[unit] = round_writes_q && (frame_after >= 8'd2);
          memory_write_d[unit] = 1'b1;
          memory_address_d[unit] = frame_after - 8'd2;
        end
      end
    end else if (round_writes_q && result_valid) begin
      memory_enable_d[MEMORY_CODE_EVEN] = !result_index[0];
      memory_enable_d[MEMORY_TABLE] = !result_index[0];
      memory_enable_d[MEMORY_CODE_ODD] = result_index[0];
      memory_enable_d[MEMORY_WEIGHT] = result_index[0];
      memory_write_d = '1;
      for (int unit = 0; unit < 4; unit++) begin
        memory_address_d[unit] = result_index[8:1];
      end
    end
  end

  // Next state
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (start_command) begin
          state_d = START;
        end
      end
      START: begin
        state_d = RUN;
      end
      RUN: begin
        if (round_streamed_q ? streamed_done : (advance && frames_done)) begin
          if (round_poly_q) begin
            state_d = POLY;
          end else begin
            state_d = DRAIN;
          end
        end
      end
      POLY: begin
        if (poly_seen_q || poly_taken) begin
          state_d = CHALLENGE;
        end
      end
      CHALLENGE: begin
        if (chal_taken_q) begin
          state_d = RUN;
        end
      end
      DRAIN: begin
        if (!pipeline_busy) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  // Job and round registers
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      log_length_q <= '0;
      rounds_q <= '0;
      round_q <= '0;
      round_zero_q <= 1'b1;
      round_streamed_q <= 1'b1;
      round_poly_q <= 1'b0;
      round_writes_q <= 1'b0;
      round_half_leaf_q <= 1'b0;
      last_frame_q <= '0;
      frame_count_q <= '0;
      base_sum_q <= '0;
      twiddle_base_q <= '0;
      poly_seen_q <= 1'b0;
    end else begin
      state_q <= state_d;
      if (state_q == IDLE && start_command) begin
        log_length_q <= start_log_length;
        rounds_q <= start_rounds;
      end
      if (state_d == IDLE) begin
        round_q <= '0;
      end else if (round_start) begin
        round_q <= next_round;
      end
      if (round_start) begin
        round_zero_q <= next_zero;
        round_streamed_q <= next_streamed;
        round_poly_q <= next_poly;
        round_writes_q <= next_writes;
        round_half_leaf_q <= next_half_leaf;
        frame_count_q <= next_beats[8:1];
        last_frame_q <= next_beats[8:1] + {7'd0, next_writes};
        poly_seen_q <= 1'b0;
        if (next_zero) begin
          base_sum_q <= '0;
        end else begin
          twiddle_base_q <= base_sum_q;
          base_sum_q <= base_sum_q + {3'd0, next_position_bits};
        end
      end else if (poly_taken) begin
        poly_seen_q <= 1'b1;
      end
    end
  end

  // Issue sequence registers, which hold in frozen cycles. The frame tests are registered with
  // the frame, because the product choice of the next cycle waits for the issue decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_q <= 1'b0;
      remaining_q <= '0;
      index_q <= '0;
      slot_q <= '0;
      frame_q <= '0;
      frame_slot_q <= '0;
      frame_issues_q <= 1'b0;
      next_frame_issues_q <= 1'b0;
      frame_last_q <= 1'b1;
      memory_enable_q <= '0;
      memory_write_q <= '0;
      memory_address_q <= '0;
    end else if (round_start) begin
      // Park the sequences one step before their first slot, so that the round's first cycle
      // sets up its first issue and memory access from registers alone
      issue_q <= 1'b0;
      remaining_q <= next_beats;
      index_q <= '0;
      slot_q <= 3'd5;
      frame_q <= 8'hFF;
      frame_slot_q <= 2'd2;
      frame_issues_q <= 1'b0;
      next_frame_issues_q <= 1'b0;
      frame_last_q <= 1'b0;
      memory_enable_q <= '0;
      memory_write_q <= '0;
      memory_address_q <= '0;
    end else if (advance) begin
      issue_q <= issue_d;
      remaining_q <= remaining_after;
      if (issue_q) begin
        index_q <= index_q + 9'd1;
      end
      slot_q <= slot_after;
      frame_q <= frame_after;
      frame_slot_q <= frame_slot_after;
      frame_issues_q <= (frame_after != 8'd0) && (frame_after <= frame_count_q);
      next_frame_issues_q <= (frame_after < frame_count_q);
      frame_last_q <= (frame_after == last_frame_q);
      memory_enable_q <= memory_enable_d;
      memory_write_q <= memory_write_d;
      memory_address_q <= memory_address_d;
    end
  end

  // On-chip beat half select, in registered copies. Each copy holds (frame_slot_q == 0): it
  // loads with frame_slot_q, from the same reset, round start and advance terms. An on-chip
  // beat loads the operand registers only on an issue in RUN on an on-chip round before the
  // last frame, and there the beat after slot 0 is the odd one, so the select needs no state
  // decode. The copies take the round control's decode off the 512-bit beat select.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : odd_select_copy
    logic odd_select_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        odd_select_q <= 1'b1;
      end else if (round_start) begin
        odd_select_q <= 1'b0;
      end else if (advance) begin
        odd_select_q <= (frame_slot_after == 2'd0);
      end
    end

    assign odd_select_copies[copy] = odd_select_q;
  end

  // Delayed round-start events
  always_ff @(posedge clk) begin
    if (reset) begin
      prime_load_q <= 1'b0;
      prime_read_q <= 1'b0;
      round_clear_q <= 1'b0;
    end else begin
      prime_load_q <= round_start && !next_zero;
      prime_read_q <= prime_load_q;
      round_clear_q <= round_start;
    end
  end

  // Link-up count after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      link_count_q <= '0;
    end else if (link_count_q != 4'd8) begin
      link_count_q <= link_count_q + 4'd1;
    end
  end

  assign link_up_next = !reset && (link_count_q >= 4'd7);

  // North handshake registers, next to the port
  always_ff @(posedge clk) begin
    if (reset) begin
      chal_ready_q <= 1'b0;
      chal_taken_q <= 1'b0;
    end else begin
      chal_ready_q <= (state_d == CHALLENGE) && north_link_up_q && !chal_transfer;
      chal_taken_q <= chal_transfer;
    end
  end

  // North link-up register, kept apart from its west and east twins
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      north_link_up_q <= 1'b0;
    end else begin
      north_link_up_q <= link_up_next;
    end
  end

  // Capture the challenge at the north edge. The transfer comes straight from the port, so it
  // selects the register's input rather than enabling a clock gate, whose clock pin sits ahead
  // of the tree's leaves and would leave the port's budget too little time.
  always_ff @(posedge clk) begin
    if (chal_transfer) begin
      challenge_q <= north_chal_data;
    end
  end

  // Outputs
  assign north_chal_ready = chal_ready_q;
  assign north_link_up = north_link_up_q;
  assign challenge = challenge_q;
  assign challenge_load = chal_taken_q;
  assign round_clear = round_clear_q;
  assign round_zero = round_zero_q;
  assign round_fold = !round_zero_q;
  assign round_streamed = round_streamed_q;
  assign round_paced = (MULTIPLIERS == 2) && !round_zero_q && round_streamed_q;
  assign round_poly = round_poly_q;
  assign round_writes = round_writes_q;
  assign round_half_leaf = round_half_leaf_q;
  assign round_index = round_q;
  assign twiddle_prime_load = prime_load_q;
  assign twiddle_prime_read = prime_read_q;
  assign twiddle_base = twiddle_base_q;
  assign issue = issue_q;
  assign issue_next = issue_d && !round_zero_q;
  assign buffer_expected_next = (advance ? issue_d : issue_q) && round_streamed_q;
  assign issue_odd_select = odd_select_copies;

  // Operand registers load in the cycle before an issue. A streamed beat can still arrive while
  // the issue is frozen, so they load again in every frozen cycle until it issues.
  assign issue_load = advance ? issue_d : (issue_q && round_streamed_q);
  assign issue_index = index_q;
  assign issue_done = (state_q == RUN || state_q == POLY || state_q == DRAIN) && streamed_done;
  assign credit_due = advance && (state_q == RUN) && round_paced && (slot_after >= 3'd2);
  assign capture_even = (state_q == RUN) && !round_streamed_q && (frame_slot_q == 2'd1) && (frame_q < frame_count_q);
  assign capture_odd = (state_q == RUN) && !round_streamed_q && (frame_slot_q == 2'd2) && (frame_q < frame_count_q);
  assign memory_enable = memory_enable_q;
  assign memory_address = memory_address_q;
  assign memory_write = memory_write_q;
  assign status_busy = (state_q != IDLE);
  assign status_awaiting = poly_valid || poly_taken || chal_ready_q;
  assign status_round = round_q;

endmodule
