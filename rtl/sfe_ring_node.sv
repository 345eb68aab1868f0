// Register ring node and command crossing

module sfe_ring_node #(
  parameter int MULTIPLIERS = 3
) (
  // Ring side
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic [3:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // Core side
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_link_up,
  input  logic         core_busy,
  input  logic         core_awaiting,
  input  logic [4:0]   core_round,

  // Commands, with data held steady while open
  output logic         start_command,
  output logic [4:0]   start_log_length,
  output logic [4:0]   start_rounds,
  output logic         increment_write,
  output logic [8:0]   increment_address,
  output logic [127:0] increment_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ROUNDS = 8'h03;
  localparam logic [7:0] ADDRESS_LOG_LENGTH = 8'h04;
  localparam logic [7:0] ADDRESS_INC_ADDR = 8'h05;
  localparam logic [7:0] ADDRESS_INC_DATA0 = 8'h06;
  localparam logic [7:0] ADDRESS_INC_DATA3 = 8'h09;
  localparam logic [7:0] ADDRESS_INC_WRITE = 8'h0A;

  localparam logic KIND_START = 1'b0;
  localparam logic KIND_INCREMENT = 1'b1;

  // Ring registers
  logic [4:0]       rounds_q;
  logic [4:0]       log_length_q;
  logic [8:0]       inc_address_q;
  logic [3:0][31:0] inc_data_q;
  logic             overrun_q;
  logic             error_q;
  logic             request_q;
  logic             kind_q;
  logic             start_pending_q;
  logic             ack_seen_q;
  logic             second_snapshot_q;
  logic             snapshot_seen_q;
  logic             snapshot_discard_q;
  logic             snapshot_ack_q;
  logic             snapshot_busy_q;
  logic             snapshot_link_q;
  logic             snapshot_awaiting_q;
  logic [4:0]       snapshot_round_q;
  logic             out_valid_q;
  logic [63:0]      out_data_q;

  logic             ack_sync;
  logic             snapshot_request_sync;
  logic             snapshot_arrives;
  logic             command_open;
  logic             busy;
  logic [31:0]      status;

  logic [1:0]       packet_kind;
  logic [3:0]       packet_node;
  logic [7:0]       packet_address;
  logic [31:0]      packet_data;
  logic             addressed;
  logic             write;
  logic             read;
  logic             unknown_address;
  logic             held_register;
  logic             start_write;
  logic             command_write;
  logic             start_legal;
  logic             write_error;
  logic             write_overrun;
  logic             write_takes_effect;
  logic             read_error;
  logic             issue_start;
  logic             issue_increment;
  logic [31:0]      read_value;

  // Core registers
  logic             request_sync;
  logic             armed_q;
  logic             core_ack_q;
  logic             execute;
  logic             snapshot_ack_sync;
  logic             snapshot_request_q;
  logic [7:0]       held_status_q;

  // Packet fields
  assign packet_kind = ring_in_data[63:62];
  assign packet_node = ring_in_data[61:58];
  assign packet_address = ring_in_data[55:48];
  assign packet_data = ring_in_data[31:0];
  assign addressed = ring_in_valid && !packet_kind[1] && (packet_node == ring_node_id);
  assign write = addressed && (packet_kind == 2'd0);
  assign read = addressed && (packet_kind == 2'd1);

  // Status as the ring sees it
  assign command_open = request_q || ack_sync;
  assign busy = snapshot_busy_q || start_pending_q || !snapshot_seen_q;
  assign status = {19'd0, snapshot_round_q, 2'd0, snapshot_awaiting_q, snapshot_link_q,
                   error_q, overrun_q, command_open, busy};

  // Write rules, first match decides
  assign unknown_address = (packet_address > ADDRESS_INC_WRITE);
  assign held_register = (packet_address == ADDRESS_CONTROL)
                      || ((packet_address >= ADDRESS_ROUNDS) && (packet_address <= ADDRESS_INC_WRITE));
  assign start_write = (packet_address == ADDRESS_CONTROL) && packet_data[0];
  assign command_write = start_write || (packet_address == ADDRESS_INC_WRITE);
  assign start_legal = (log_length_q >= 5'd3) && (log_length_q <= 5'd30)
                    && (rounds_q >= 5'd1) && (rounds_q <= log_length_q);
  assign write_error = write && (unknown_address || (packet_address == ADDRESS_ID)
                    || (!command_open && !(busy && command_write) && start_write && !start_legal));
  assign write_overrun = write && !unknown_address
                      && ((command_open && held_register) || (busy && command_write));
  assign write_takes_effect = write && !write_error && !write_overrun;
  assign issue_start = write_takes_effect && start_write;
  assign issue_increment = write_takes_effect && (packet_address == ADDRESS_INC_WRITE);
  assign read_error = read && unknown_address;

  // Register read
  always_comb begin
    read_value = 32'd0;
    case (packet_address)
      ADDRESS_ID: read_value = 32'(MULTIPLIERS);
      ADDRESS_STATUS: read_value = status;
      ADDRESS_ROUNDS: read_value = {27'd0, rounds_q};
      ADDRESS_LOG_LENGTH: read_value = {27'd0, log_length_q};
      ADDRESS_INC_ADDR: read_value = {23'd0, inc_address_q};
      default: begin
        if (packet_address >= ADDRESS_INC_DATA0 && packet_address <= ADDRESS_INC_DATA3) begin
          read_value = inc_data_q[packet_address[1:0] - 2'd2];
        end
      end
    endcase
  end

  // Acknowledge and snapshot request from the core
  sfe_sync u_sync_ack (
    .clk (ring_clk),
    .d   (core_ack_q),
    .q   (ack_sync)
  );

  sfe_sync u_sync_snapshot_request (
    .clk (ring_clk),
    .d   (snapshot_request_q),
    .q   (snapshot_request_sync)
  );

  assign snapshot_arrives = (snapshot_request_sync != snapshot_ack_q);

  // Configuration registers and sticky bits
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      rounds_q <= '0;
      log_length_q <= '0;
      inc_address_q <= '0;
      inc_data_q <= '0;
      overrun_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      if (write_takes_effect) begin
        case (packet_address)
          ADDRESS_ROUNDS: rounds_q <= packet_data[4:0];
          ADDRESS_LOG_LENGTH: log_length_q <= packet_data[4:0];
          ADDRESS_INC_ADDR: inc_address_q <= packet_data[8:0];
          ADDRESS_STATUS: begin
            if (packet_data[2]) begin
              overrun_q <= 1'b0;
            end
            if (packet_data[3]) begin
              error_q <= 1'b0;
            end
          end
          default: begin
            if (packet_address >= ADDRESS_INC_DATA0 && packet_address <= ADDRESS_INC_DATA3) begin
              inc_data_q[packet_address[1:0] - 2'd2] <= packet_data;
            end
          end
        endcase
      end
      if (request_q && ack_sync && kind_q == KIND_INCREMENT) begin
        inc_address_q <= inc_address_q + 9'd1;
      end
      if (write_overrun) begin
        overrun_q <= 1'b1;
      end
      if (write_error || read_error) begin
        error_q <= 1'b1;
      end
    end
  end

  // Command request, lowered on the acknowledge
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_q <= 1'b0;
      kind_q <= KIND_START;
    end else if (issue_start || issue_increment) begin
      request_q <= 1'b1;
      kind_q <= issue_increment ? KIND_INCREMENT : KIND_START;
    end else if (ack_sync) begin
      request_q <= 1'b0;
    end
  end

  // Busy covers a start until a snapshot taken after its acceptance arrives
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      start_pending_q <= 1'b0;
      ack_seen_q <= 1'b0;
      second_snapshot_q <= 1'b0;
    end else if (issue_start) begin
      start_pending_q <= 1'b1;
      ack_seen_q <= 1'b0;
      second_snapshot_q <= 1'b0;
    end else if (start_pending_q) begin
      if (!ack_seen_q) begin
        ack_seen_q <= request_q && ack_sync;
      end else if (snapshot_arrives) begin
        second_snapshot_q <= 1'b1;
        if (second_snapshot_q) begin
          start_pending_q <= 1'b0;
        end
      end
    end
  end

  // Status snapshot from the core. The first snapshot to arrive after a ring
  // reset may have been captured before or during the reset, so it only
  // acknowledges; the next one is captured after the reset has ended.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_ack_q <= 1'b0;
      snapshot_discard_q <= 1'b1;
      snapshot_seen_q <= 1'b0;
      snapshot_busy_q <= 1'b0;
      snapshot_link_q <= 1'b0;
      snapshot_awaiting_q <= 1'b0;
      snapshot_round_q <= '0;
    end else if (snapshot_arrives && snapshot_discard_q) begin
      snapshot_ack_q <= snapshot_request_sync;
      snapshot_discard_q <= 1'b0;
    end else if (snapshot_arrives) begin
      snapshot_ack_q <= snapshot_request_sync;
      snapshot_seen_q <= 1'b1;
      snapshot_busy_q <= held_status_q[0];
      snapshot_link_q <= held_status_q[1];
      snapshot_awaiting_q <= held_status_q[2];
      snapshot_round_q <= held_status_q[7:3];
    end
  end

  // Ring output, one ring cycle after the packet
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
    end else begin
      out_valid_q <= ring_in_valid && !write;
      out_data_q <= read ? {2'd2, ring_in_data[61:32], read_value} : ring_in_data;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

  // Core side of the command handshake
  sfe_sync u_sync_request (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_sync)
  );

  // A request already open when the core leaves reset is acknowledged without running
  assign execute = request_sync && !core_ack_q && armed_q && core_link_up;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed_q <= 1'b0;
      core_ack_q <= 1'b0;
    end else begin
      armed_q <= armed_q || !request_sync;
      core_ack_q <= request_sync && core_link_up;
    end
  end

  assign start_command = execute && (kind_q == KIND_START);
  assign start_log_length = log_length_q;
  assign start_rounds = rounds_q;
  assign increment_write = execute && (kind_q == KIND_INCREMENT);
  assign increment_address = inc_address_q;
  assign increment_data = inc_data_q;

  // Core side of the status snapshot
  sfe_sync u_sync_snapshot_ack (
    .clk (core_clk),
    .d   (snapshot_ack_q),
    .q   (snapshot_ack_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      snapshot_request_q <= 1'b0;
      held_status_q <= '0;
    end else if (snapshot_ack_sync == snapshot_request_q) begin
      snapshot_request_q <= !snapshot_request_q;
      held_status_q <= {core_round, core_awaiting, core_link_up, core_busy};
    end
  end

endmodule
