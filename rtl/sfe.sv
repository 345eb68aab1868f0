// Hoopoe-SFE sumcheck and code-folding engine

// The derivative sfe3 sets the pool size by this define, since its design
// description and the sign-off bench cannot override a parameter
`ifndef SFE_MULTIPLIERS
`define SFE_MULTIPLIERS 2
`endif

module sfe
  import sfe_pkg::*;
#(
  parameter int MULTIPLIERS = `SFE_MULTIPLIERS
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // West operand stream
  input  logic         west_valid,
  input  logic [511:0] west_data,
  output logic         west_credit,
  output logic         west_link_up,

  // East write-back stream
  output logic         east_wb_valid,
  output logic [255:0] east_wb_data,
  input  logic         east_wb_credit,

  // East leaf stream
  output logic         east_leaf_valid,
  output logic [511:0] east_leaf_data,
  output logic [39:0]  east_leaf_tag,
  input  logic         east_leaf_credit,
  output logic         east_link_up,

  // North polynomial and challenge
  output logic         north_poly_valid,
  output logic [383:0] north_poly_data,
  input  logic         north_poly_ready,
  input  logic         north_chal_valid,
  input  logic [127:0] north_chal_data,
  output logic         north_chal_ready,
  output logic         north_link_up,

  // Register ring
  input  logic [3:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // Scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan inputs are stitched to the chains after synthesis
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  // Resets
  logic core_reset_n_sync;
  logic ring_reset_n_sync;
  logic core_reset;
  logic ring_reset;

  // Stall copies
  logic [STALL_COPIES-1:0] stall;
  logic                    stall_next;

  // Round control
  logic         start_command;
  logic [4:0]   start_log_length;
  logic [4:0]   start_rounds;
  logic         increment_write;
  logic [8:0]   increment_address;
  logic [127:0] increment_data;
  logic [127:0] challenge;
  logic         challenge_load;
  logic         link_up_next;
  logic         round_start;
  logic         next_streamed;
  logic [30:0]  next_beats;
  logic         round_clear;
  logic         round_zero;
  logic         round_fold;
  logic         round_streamed;
  logic         round_paced;
  logic         round_poly;
  logic         round_writes;
  logic         round_half_leaf;
  logic [4:0]   round_index;
  logic         twiddle_prime_load;
  logic         twiddle_prime_read;
  logic [8:0]   twiddle_base;
  logic         issue;
  logic         issue_next;
  logic         issue_load;
  logic         buffer_expected_next;
  logic [SELECT_COPIES-1:0] issue_odd_select;
  logic [8:0]   issue_index;
  logic         issue_done;
  logic         credit_due;
  logic         capture_even;
  logic         capture_odd;
  logic [3:0]       memory_enable;
  logic [3:0][7:0]  memory_address;
  logic [3:0]       memory_write;
  logic [3:0][127:0] memory_write_data;
  logic [3:0][127:0] memory_read_data;
  logic         status_busy;
  logic         status_awaiting;
  logic [4:0]   status_round;
  logic         pipeline_busy;

  // Datapath
  logic [511:0] next_beat;
  logic [255:0] issued_pair;
  logic [127:0] twiddle_plus_challenge_next;
  logic [127:0] code_sum_next;
  logic [127:0] table_challenge;
  logic [127:0] table_sum_next;
  logic         result_valid;
  logic [8:0]   result_index;
  logic [127:0] code_result;
  logic [127:0] table_result;
  logic         fold_busy;
  logic [383:0]                 product_a_next;
  logic [383:0]                 product_b_next;
  logic [3*MULTIPLIERS-1:0]     product_select_next;
  logic [3*MULTIPLIERS-1:0]     product_select;
  wire  [128*MULTIPLIERS-1:0]   product;
  logic         poly_taken;
  logic         writeback_stall;
  logic         writeback_full;
  logic         leaf_stall;
  logic         leaf_full;

  // Basis store
  logic [1:0]   basis_enable;
  logic [7:0]   basis_address;
  logic         basis_write;
  logic [127:0] basis_write_data;
  logic [127:0] basis_low_data;
  logic [127:0] basis_high_data;

  // Synchronize each reset in its own domain
  sfe_sync u_sync_core_reset (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_reset_n_sync)
  );

  sfe_sync u_sync_ring_reset (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_n_sync)
  );

  assign core_reset = !core_reset_n_sync;
  assign ring_reset = !ring_reset_n_sync;

  // Ring node
  sfe_ring_node #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_node_id      (ring_node_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .core_link_up      (north_link_up),
    .core_busy         (status_busy),
    .core_awaiting     (status_awaiting),
    .core_round        (status_round),
    .start_command     (start_command),
    .start_log_length  (start_log_length),
    .start_rounds      (start_rounds),
    .increment_write   (increment_write),
    .increment_address (increment_address),
    .increment_data    (increment_data)
  );

  // Round control
  sfe_round_ctrl #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_round_ctrl (
    .clk                  (core_clk),
    .reset                (core_reset),
    .stall                (stall[STALL_CONTROL]),
    .start_command        (start_command),
    .start_log_length     (start_log_length),
    .start_rounds         (start_rounds),
    .north_chal_valid     (north_chal_valid),
    .north_chal_data      (north_chal_data),
    .north_chal_ready     (north_chal_ready),
    .north_link_up        (north_link_up),
    .poly_valid           (north_poly_valid),
    .poly_taken           (poly_taken),
    .challenge            (challenge),
    .challenge_load       (challenge_load),
    .link_up_next         (link_up_next),
    .round_start          (round_start),
    .next_streamed        (next_streamed),
    .next_beats           (next_beats),
    .round_clear          (round_clear),
    .round_zero           (round_zero),
    .round_fold           (round_fold),
    .round_streamed       (round_streamed),
    .round_paced          (round_paced),
    .round_poly           (round_poly),
    .round_writes         (round_writes),
    .round_half_leaf      (round_half_leaf),
    .round_index          (round_index),
    .twiddle_prime_load   (twiddle_prime_load),
    .twiddle_prime_read   (twiddle_prime_read),
    .twiddle_base         (twiddle_base),
    .issue                (issue),
    .issue_next           (issue_next),
    .issue_load           (issue_load),
    .buffer_expected_next (buffer_expected_next),
    .issue_odd_select     (issue_odd_select),
    .issue_index          (issue_index),
    .issue_done           (issue_done),
    .credit_due           (credit_due),
    .capture_even         (capture_even),
    .capture_odd          (capture_odd),
    .memory_enable        (memory_enable),
    .memory_address       (memory_address),
    .memory_write         (memory_write),
    .result_valid         (result_valid),
    .result_index         (result_index),
    .pipeline_busy        (pipeline_busy),
    .status_busy          (status_busy),
    .status_awaiting      (status_awaiting),
    .status_round         (status_round)
  );

  assign pipeline_busy = fold_busy || writeback_full || leaf_full;

  // Operand ingress and stall register
  sfe_ingress u_ingress (
    .clk                  (core_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .west_valid           (west_valid),
    .west_data            (west_data),
    .west_credit          (west_credit),
    .west_link_up         (west_link_up),
    .link_up_next         (link_up_next),
    .round_start          (round_start),
    .next_streamed        (next_streamed),
    .next_beats           (next_beats),
    .round_streamed       (round_streamed),
    .round_paced          (round_paced),
    .credit_due           (credit_due),
    .issue                (issue),
    .issue_odd_select     (issue_odd_select),
    .buffer_expected_next (buffer_expected_next),
    .next_beat            (next_beat),
    .capture_even         (capture_even),
    .capture_odd          (capture_odd),
    .code_even_data       (memory_read_data[MEMORY_CODE_EVEN]),
    .code_odd_data        (memory_read_data[MEMORY_CODE_ODD]),
    .table_data           (memory_read_data[MEMORY_TABLE]),
    .weight_data          (memory_read_data[MEMORY_WEIGHT]),
    .writeback_stall      (writeback_stall),
    .leaf_stall           (leaf_stall),
    .stall_next           (stall_next),
    .stall                (stall)
  );

  // Twiddle generator
  sfe_twiddle u_twiddle (
    .clk                         (core_clk),
    .reset                       (core_reset),
    .test_enable                 (scan_en),
    .stall                       (stall[STALL_TWIDDLE]),
    .prime_load                  (twiddle_prime_load),
    .prime_read                  (twiddle_prime_read),
    .base                        (twiddle_base),
    .challenge                   (challenge),
    .challenge_load              (challenge_load),
    .issue                       (issue && round_fold),
    .increment_write             (increment_write && !status_busy),
    .increment_address           (increment_address),
    .increment_data              (increment_data),
    .basis_enable                (basis_enable),
    .basis_address               (basis_address),
    .basis_write                 (basis_write),
    .basis_write_data            (basis_write_data),
    .basis_low_data              (basis_low_data),
    .basis_high_data             (basis_high_data),
    .twiddle_plus_challenge_next (twiddle_plus_challenge_next)
  );

  // Folds
  sfe_fold u_fold (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .stall           (stall[STALL_FOLD]),
    .issue_load      (issue_load),
    .next_beat       (next_beat),
    .issue           (issue),
    .round_fold      (round_fold),
    .issue_index     (issue_index),
    .challenge       (challenge),
    .challenge_load  (challenge_load),
    .code_sum_next   (code_sum_next),
    .table_challenge (table_challenge),
    .table_sum_next  (table_sum_next),
    .code_product    (product[127:0]),
    .table_product   (product[255:128]),
    .issued_pair     (issued_pair),
    .result_valid    (result_valid),
    .result_index    (result_index),
    .code_result     (code_result),
    .table_result    (table_result),
    .busy            (fold_busy)
  );

  // Multiplier pool
  sfe_mul_pool #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_mul_pool (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .stall               (stall[STALL_POOL]),
    .fold_load           (issue_load && round_fold),
    .code_a_next         (twiddle_plus_challenge_next),
    .code_b_next         (code_sum_next),
    .table_a_next        (table_challenge),
    .table_b_next        (table_sum_next),
    .fold_select         (issue && round_fold),
    .product_a_next      (product_a_next),
    .product_b_next      (product_b_next),
    .product_select_next (product_select_next),
    .product_select      (product_select),
    .product             (product)
  );

  // Round polynomial
  sfe_round_poly #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_round_poly (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .stall               (stall[STALL_POLY]),
    .round_clear         (round_clear),
    .round_zero          (round_zero),
    .round_poly          (round_poly),
    .issue_done          (issue_done),
    .issue               (issue),
    .issue_parity        (issue_index[0]),
    .beat_pair           (issued_pair),
    .result_valid        (result_valid),
    .result_position     (result_index[1:0]),
    .table_result        (table_result),
    .fold_busy           (fold_busy),
    .fold_next           (issue_next),
    .product_a_next      (product_a_next),
    .product_b_next      (product_b_next),
    .product_select_next (product_select_next),
    .product_select      (product_select),
    .product             (product),
    .north_poly_valid    (north_poly_valid),
    .north_poly_data     (north_poly_data),
    .north_poly_ready    (north_poly_ready),
    .poly_taken          (poly_taken)
  );

  // Leaf packer
  sfe_leaf_packer u_leaf_packer (
    .clk              (core_clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .stall            (stall[STALL_LEAF]),
    .stall_next       (stall_next),
    .link_up          (east_link_up),
    .round_clear      (round_clear),
    .round_index      (round_index),
    .round_half_leaf  (round_half_leaf),
    .result_valid     (result_valid),
    .result_position  (result_index[1:0]),
    .code_result      (code_result),
    .east_leaf_valid  (east_leaf_valid),
    .east_leaf_data   (east_leaf_data),
    .east_leaf_tag    (east_leaf_tag),
    .east_leaf_credit (east_leaf_credit),
    .leaf_stall       (leaf_stall),
    .full             (leaf_full)
  );

  // Write-back
  sfe_writeback u_writeback (
    .clk               (core_clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .stall             (stall[STALL_WRITEBACK]),
    .stall_next        (stall_next),
    .link_up_next      (link_up_next),
    .result_valid      (result_valid),
    .result_parity     (result_index[0]),
    .code_result       (code_result),
    .table_result      (table_result),
    .round_writes      (round_writes),
    .east_wb_valid     (east_wb_valid),
    .east_wb_data      (east_wb_data),
    .east_wb_credit    (east_wb_credit),
    .east_link_up      (east_link_up),
    .writeback_stall   (writeback_stall),
    .full              (writeback_full),
    .memory_write_data (memory_write_data)
  );

  // Twiddle increments, one 512-word store in two macros
  sfe_sram u_basis_lo (
    .clk          (core_clk),
    .enable       (basis_enable[0]),
    .test_enable  (scan_en),
    .address      (basis_address),
    .write_enable (basis_write),
    .write_data   (basis_write_data),
    .read_data    (basis_low_data)
  );

  sfe_sram u_basis_hi (
    .clk          (core_clk),
    .enable       (basis_enable[1]),
    .test_enable  (scan_en),
    .address      (basis_address),
    .write_enable (basis_write),
    .write_data   (basis_write_data),
    .read_data    (basis_high_data)
  );

  // On-chip codeword, table and weights, frozen with the pipeline
  sfe_sram u_code_even (
    .clk          (core_clk),
    .enable       (memory_enable[MEMORY_CODE_EVEN] && !stall[STALL_CONTROL]),
    .test_enable  (scan_en),
    .address      (memory_address[MEMORY_CODE_EVEN]),
    .write_enable (memory_write[MEMORY_CODE_EVEN]),
    .write_data   (memory_write_data[MEMORY_CODE_EVEN]),
    .read_data    (memory_read_data[MEMORY_CODE_EVEN])
  );

  sfe_sram u_code_odd (
    .clk          (core_clk),
    .enable       (memory_enable[MEMORY_CODE_ODD] && !stall[STALL_CONTROL]),
    .test_enable  (scan_en),
    .address      (memory_address[MEMORY_CODE_ODD]),
    .write_enable (memory_write[MEMORY_CODE_ODD]),
    .write_data   (memory_write_data[MEMORY_CODE_ODD]),
    .read_data    (memory_read_data[MEMORY_CODE_ODD])
  );

  sfe_sram u_table (
    .clk          (core_clk),
    .enable       (memory_enable[MEMORY_TABLE] && !stall[STALL_CONTROL]),
    .test_enable  (scan_en),
    .address      (memory_address[MEMORY_TABLE]),
    .write_enable (memory_write[MEMORY_TABLE]),
    .write_data   (memory_write_data[MEMORY_TABLE]),
    .read_data    (memory_read_data[MEMORY_TABLE])
  );

  sfe_sram u_weight (
    .clk          (core_clk),
    .enable       (memory_enable[MEMORY_WEIGHT] && !stall[STALL_CONTROL]),
    .test_enable  (scan_en),
    .address      (memory_address[MEMORY_WEIGHT]),
    .write_enable (memory_write[MEMORY_WEIGHT]),
    .write_data   (memory_write_data[MEMORY_WEIGHT]),
    .read_data    (memory_read_data[MEMORY_WEIGHT])
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
