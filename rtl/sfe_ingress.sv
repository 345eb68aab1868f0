// Operand ingress and stall register

module sfe_ingress
  import sfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // West port
  input  logic                    west_valid,
  input  logic [511:0]            west_data,
  output logic                    west_credit,
  output logic                    west_link_up,
  input  logic                    link_up_next,

  // Round state
  input  logic                    round_start,
  input  logic                    next_streamed,
  input  logic [30:0]             next_beats,
  input  logic                    round_streamed,
  input  logic                    round_paced,
  input  logic                    credit_due,

  // Beat issue, and the beat of the next issue
  input  logic                    issue,
  input  logic [SELECT_COPIES-1:0] issue_odd_select,
  input  logic                    buffer_expected_next,
  output logic [511:0]            next_beat,

  // On-chip reads
  input  logic                    capture_even,
  input  logic                    capture_odd,
  input  logic [127:0]            code_even_data,
  input  logic [127:0]            code_odd_data,
  input  logic [127:0]            table_data,
  input  logic [127:0]            weight_data,

  // East stall terms
  input  logic                    writeback_stall,
  input  logic                    leaf_stall,

  // Stall register and its copies
  output logic                    stall_next,
  output logic [STALL_COPIES-1:0] stall
);

  wire  [STALL_COPIES-1:0] stall_copies;
  logic                    advance;
  logic                    link_up_q;
  logic                    credit_q;
  logic                    credit_d;
  logic                    push;
  logic                    pop;
  logic [1:0]              write_pointer_q;
  logic [1:0]              read_pointer_q;
  logic [2:0]              count_q;
  logic [2:0]              count_after;
  logic [2:0]              free_q;
  logic [2:0]              free_after_pop;
  logic [30:0]             credits_left_q;
  logic                    credits_to_give;
  logic [2:0]              lead_q;
  logic [1:0]              phase_q;
  logic [2:0]              outstanding_q;
  logic [2:0]              free_now;
  logic [2:0]              outstanding_now;
  logic [1:0]              phase_now;
  logic [2:0]              lead_now;
  logic                    credits_remain;
  logic                    frame_arrived;
  logic                    east_stall_next;
  logic                    pacing_open;
  logic                    buffer_short;
  logic                    stored_left;
  logic [1:0]              head_pointer;
  logic                    from_port;

  wire  [2047:0]           entries;
  logic                    even_clk;
  logic                    odd_clk;
  logic [511:0]            even_q;
  logic [383:0]            odd_q;
  logic [511:0]            on_chip_next;
  logic [511:0]            on_chip_odd;
  logic [511:0]            on_chip_even;

  assign advance = !stall_copies[STALL_INGRESS];
  assign push = west_valid && link_up_q;
  assign pop = advance && issue && round_streamed;

  // Buffer entries, each written straight from the port
  for (genvar entry = 0; entry < 4; entry++) begin : buffer
    logic         entry_clk;
    logic [511:0] data_q;

`ifdef SFE_SPEED_GRADE_1G2
    // Write the port into the next free entry in every cycle that expects a beat, whether it
    // comes or not, so that the late port valid stays off the gate's enable. A beat only
    // arrives on a credit, which holds an entry free, so the entry under the write pointer is
    // free whenever a beat is outstanding.
    sfe_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((outstanding_now != 3'd0) && (write_pointer_q == 2'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );
`else
    sfe_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && (write_pointer_q == 2'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );
`endif

    always_ff @(posedge entry_clk) begin
      data_q <= west_data;
    end

    assign entries[512*entry +: 512] = data_q;
  end

  // Buffer pointers
  assign count_after = count_q + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_after;
    end
  end

  // Credits of the round. The counts take in each credit one cycle after it is granted, so that
  // the late east credit inputs reach the credit register alone.
  assign free_now = free_q - {2'd0, credit_q};
  assign outstanding_now = outstanding_q + {2'd0, credit_q};
  assign phase_now = phase_q + {1'b0, credit_q};
  assign lead_now = lead_q - {2'd0, credit_q};
  assign credits_remain = (credits_left_q != {30'd0, credit_q});

  assign free_after_pop = free_now + {2'd0, pop};
  assign credits_to_give = round_start ? next_streamed : credits_remain;
  assign credit_d = link_up_q && credits_to_give && (free_after_pop != 3'd0) && !east_stall_next
                 && (round_start || pacing_open);

  // Hold a credit back while the next cycle is frozen for the east side. Its beat would arrive
  // on time but wait in the buffer for the frozen cycle, beyond the latency bounds.
  assign east_stall_next = writeback_stall || leaf_stall;

  // At two multipliers a leaf's four credits go out when its frame is due, so that its beats
  // arrive together. The first also waits until the previous frame's beats are all in, because
  // a late last beat would otherwise pull the next frame's first beat in ahead of the gap.
  assign frame_arrived = (outstanding_now == {2'd0, push});
  assign pacing_open = !round_paced || ((lead_now != 3'd0) && ((phase_now != 2'd0) || frame_arrived));

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      free_q <= 3'd4;
      credits_left_q <= '0;
      lead_q <= '0;
      phase_q <= '0;
      outstanding_q <= '0;
    end else begin
      credit_q <= credit_d;
      free_q <= free_after_pop;
      outstanding_q <= outstanding_now - {2'd0, push};
      if (round_start) begin
        credits_left_q <= next_streamed ? next_beats : 31'd0;
        lead_q <= 3'd4;
        phase_q <= 2'd0;
      end else begin
        credits_left_q <= credits_left_q - {30'd0, credit_q};
        lead_q <= lead_now + {2'd0, credit_due};
        phase_q <= phase_now;
      end
    end
  end

  // On-chip beat halves
  sfe_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (advance && capture_even),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  sfe_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (advance && capture_odd),
    .test_enable (test_enable),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_q <= {weight_data, table_data, code_odd_data, code_even_data};
  end

  always_ff @(posedge odd_clk) begin
    odd_q <= {weight_data, code_odd_data, code_even_data};
  end

  // Form beat 2j from the even reads and the odd table read on the memory output, and beat 2j+1
  // from the odd reads. Each copy of the select drives its own slice of the beat.
  assign on_chip_odd = {odd_q[383:256], even_q[511:384], odd_q[255:0]};
  assign on_chip_even = {table_data, even_q[383:256], even_q[255:0]};
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : beat_slice
    localparam int WIDTH = 512 / SELECT_COPIES;
    assign on_chip_next[WIDTH*copy +: WIDTH] = issue_odd_select[copy]
                                             ? on_chip_odd[WIDTH*copy +: WIDTH]
                                             : on_chip_even[WIDTH*copy +: WIDTH];
  end

  // Take the next streamed beat from the oldest entry left after this cycle's pop, or else from
  // the port. The port data passes only the last selection because it arrives late.
  assign stored_left = (count_q != {2'd0, pop});
  assign head_pointer = read_pointer_q + {1'b0, pop};
  assign from_port = round_streamed && !stored_left;
  assign next_beat = from_port ? west_data
                   : round_streamed ? entries[512*head_pointer +: 512] : on_chip_next;

  // Stall for the next cycle, with the port inputs in the last gates
  assign buffer_short = buffer_expected_next && !stored_left;
`ifdef SFE_SPEED_GRADE_1G2
  // The east stalls come late, so they meet the rest in the last gate
  sfe_stall_merge u_stall_merge (
    .early (buffer_short && !push),
    .east  ({writeback_stall, leaf_stall}),
    .stall (stall_next)
  );
`else
  assign stall_next = (buffer_short && !push) || writeback_stall || leaf_stall;
`endif

  // Copies stand side by side at the west edge to share the fan-out. Each is kept as a
  // register of its own, because synthesis merges registers that share their input.
  for (genvar copy = 0; copy < STALL_COPIES; copy++) begin : stall_copy
    logic stall_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        stall_q <= 1'b0;
      end else begin
        stall_q <= stall_next;
      end
    end

    assign stall_copies[copy] = stall_q;
  end

  // West link-up register, kept apart from its east and north twins
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= link_up_next;
    end
  end

  assign west_credit = credit_q;
  assign west_link_up = link_up_q;
  assign stall = stall_copies;

endmodule
