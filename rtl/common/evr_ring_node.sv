// Register ring node with configuration and status crossings into the core clock.
module evr_ring_node #(
  parameter int                       RW_COUNT     = 1,
  parameter int                       STATUS_COUNT = 1,
  parameter logic [16*RW_COUNT-1:0]   RW_RESET     = '0,
  parameter logic [16*RW_COUNT-1:0]   RW_MASK      = '1,
  parameter bit                       BROADCAST    = 1'b0
) (
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // RING BYTES
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_frame,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_frame,

  // WRITE VALUE
  output logic [6:0]                  write_address,
  output logic [15:0]                 write_word,
  input  logic [15:0]                 store_word,

  // CORE REGISTERS
  output logic [16*RW_COUNT-1:0]      config_value,
  output logic                        config_loaded,
  input  logic [16*STATUS_COUNT-1:0]  status_value
);

  logic [16*RW_COUNT-1:0]     config_shadow;
  logic                       config_written;
  logic [16*STATUS_COUNT-1:0] status_shadow;

  // RING SIDE
  evr_ring_link #(
    .RW_COUNT     (RW_COUNT),
    .STATUS_COUNT (STATUS_COUNT),
    .RW_RESET     (RW_RESET),
    .RW_MASK      (RW_MASK),
    .BROADCAST    (BROADCAST)
  ) u_link (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .write_address  (write_address),
    .write_word     (write_word),
    .store_word     (store_word),
    .config_shadow  (config_shadow),
    .config_written (config_written),
    .status_shadow  (status_shadow)
  );

  // CONFIGURATION CROSSING
  evr_config_crossing #(
    .WIDTH       (16 * RW_COUNT),
    .RESET_VALUE (RW_RESET & RW_MASK)
  ) u_config_crossing (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .config_shadow  (config_shadow),
    .config_written (config_written),
    .config_value   (config_value),
    .config_loaded  (config_loaded)
  );

  // STATUS CROSSING
  evr_status_crossing #(
    .WIDTH (16 * STATUS_COUNT)
  ) u_status_crossing (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .status_value  (status_value),
    .status_shadow (status_shadow)
  );

endmodule
