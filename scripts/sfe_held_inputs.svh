// Final netlist with its data inputs held low

  wire west_credit;
  wire west_link_up;
  wire east_wb_valid;
  wire [255:0] east_wb_data;
  wire east_leaf_valid;
  wire [511:0] east_leaf_data;
  wire [39:0] east_leaf_tag;
  wire east_link_up;
  wire north_poly_valid;
  wire [383:0] north_poly_data;
  wire north_chal_ready;
  wire north_link_up;
  wire ring_out_valid;
  wire [63:0] ring_out_data;

  sfe dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .west_valid       (1'b0),
    .west_data        (512'b0),
    .west_credit      (west_credit),
    .west_link_up     (west_link_up),
    .east_wb_valid    (east_wb_valid),
    .east_wb_data     (east_wb_data),
    .east_wb_credit   (1'b0),
    .east_leaf_valid  (east_leaf_valid),
    .east_leaf_data   (east_leaf_data),
    .east_leaf_tag    (east_leaf_tag),
    .east_leaf_credit (1'b0),
    .east_link_up     (east_link_up),
    .north_poly_valid (north_poly_valid),
    .north_poly_data  (north_poly_data),
    .north_poly_ready (1'b0),
    .north_chal_valid (1'b0),
    .north_chal_data  (128'b0),
    .north_chal_ready (north_chal_ready),
    .north_link_up    (north_link_up),
    .ring_node_id     (4'b0),
    .ring_in_valid    (1'b0),
    .ring_in_data     (64'b0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
