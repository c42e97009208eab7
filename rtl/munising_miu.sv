// ============================================================================
// munising_miu.sv  Munising-MIU top level
// ============================================================================

module munising_miu (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [383:0] job_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  input  logic         cfg_in_valid,
  input  logic         cfg_in_sop,
  input  logic [63:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic         cfg_out_sop,
  output logic [63:0]  cfg_out_data,

  input  logic         scan_en,
  input  logic [223:0] scan_in,
  output logic [223:0] scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic hub_reset;
  logic tile_rst_n;

  miu_reset_ctrl u_reset_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .hub_reset  (hub_reset),
    .tile_rst_n (tile_rst_n)
  );

  // ==========================================================================
  // Configuration chain
  // ==========================================================================
  logic [11:0]  tile_enable;
  logic         write_valid;
  logic [8:0]   write_address;
  logic [511:0] write_data;

  miu_cfg_decoder u_cfg_decoder (
    .clk           (clk),
    .reset         (hub_reset),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_sop    (cfg_in_sop),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_sop   (cfg_out_sop),
    .cfg_out_data  (cfg_out_data),
    .tile_enable   (tile_enable),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ==========================================================================
  // Job input and index unit
  // ==========================================================================
  logic         job_head_valid;
  logic         job_head_ready;
  logic [362:0] job_head;

  logic         head_valid;
  logic         head_take;
  logic [223:0] head_ray;
  logic [23:0]  head_tag;
  logic [31:0]  head_fraction;
  logic [7:0]   head_even_row;
  logic [7:0]   head_odd_row;
  logic         head_swap;

  miu_job_in u_job_in (
    .clk       (clk),
    .reset     (hub_reset),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job_data  (job_data),
    .out_valid (job_head_valid),
    .out_ready (job_head_ready),
    .out_job   (job_head)
  );

  miu_kf_index u_kf_index (
    .clk           (clk),
    .reset         (hub_reset),
    .in_valid      (job_head_valid),
    .in_ready      (job_head_ready),
    .in_job        (job_head),
    .head_valid    (head_valid),
    .head_take     (head_take),
    .head_ray      (head_ray),
    .head_tag      (head_tag),
    .head_fraction (head_fraction),
    .head_even_row (head_even_row),
    .head_odd_row  (head_odd_row),
    .head_swap     (head_swap)
  );

  // ==========================================================================
  // Keyframe store
  // ==========================================================================
  logic         read_valid;
  logic         read_ready;
  logic [7:0]   read_even_row;
  logic [7:0]   read_odd_row;
  logic         read_swap;
  logic [1:0]   read_lane;
  logic         record_valid;
  logic [1:0]   record_lane;
  logic [511:0] record_0;
  logic [511:0] record_1;

  miu_kf_store u_kf_store (
    .clk           (clk),
    .reset         (hub_reset),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_even_row (read_even_row),
    .read_odd_row  (read_odd_row),
    .read_swap     (read_swap),
    .read_lane     (read_lane),
    .record_valid  (record_valid),
    .record_lane   (record_lane),
    .record_0      (record_0),
    .record_1      (record_1)
  );

  // ==========================================================================
  // Dispatcher and collector
  // ==========================================================================
  logic [11:0]   dn_valid;
  logic [511:0]  dn_data;
  logic [11:0]   dn_credit;
  logic [11:0]   up_valid;
  logic [1535:0] up_data;
  logic [11:0]   up_grant;

  miu_dispatch u_dispatch (
    .clk           (clk),
    .reset         (hub_reset),
    .tile_enable   (tile_enable),
    .head_valid    (head_valid),
    .head_take     (head_take),
    .head_ray      (head_ray),
    .head_tag      (head_tag),
    .head_fraction (head_fraction),
    .head_even_row (head_even_row),
    .head_odd_row  (head_odd_row),
    .head_swap     (head_swap),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_even_row (read_even_row),
    .read_odd_row  (read_odd_row),
    .read_swap     (read_swap),
    .read_lane     (read_lane),
    .record_valid  (record_valid),
    .record_lane   (record_lane),
    .record_0      (record_0),
    .record_1      (record_1),
    .dn_valid      (dn_valid),
    .dn_data       (dn_data),
    .dn_credit     (dn_credit),
    .up_grant      (up_grant)
  );

  miu_collect u_collect (
    .clk       (clk),
    .reset     (hub_reset),
    .up_valid  (up_valid),
    .up_data   (up_data),
    .up_grant  (up_grant),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================
  // Tile t hangs on lane t / 3 and owns scan chains 16t to 16t + 15.

  miu_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[0]),
    .dn_data   (dn_data[127:0]),
    .dn_credit (dn_credit[0]),
    .up_valid  (up_valid[0]),
    .up_data   (up_data[127:0]),
    .up_grant  (up_grant[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:0]),
    .scan_out  (scan_out[15:0])
  );

  miu_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[1]),
    .dn_data   (dn_data[127:0]),
    .dn_credit (dn_credit[1]),
    .up_valid  (up_valid[1]),
    .up_data   (up_data[255:128]),
    .up_grant  (up_grant[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:16]),
    .scan_out  (scan_out[31:16])
  );

  miu_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[2]),
    .dn_data   (dn_data[127:0]),
    .dn_credit (dn_credit[2]),
    .up_valid  (up_valid[2]),
    .up_data   (up_data[383:256]),
    .up_grant  (up_grant[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[47:32]),
    .scan_out  (scan_out[47:32])
  );

  miu_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[3]),
    .dn_data   (dn_data[255:128]),
    .dn_credit (dn_credit[3]),
    .up_valid  (up_valid[3]),
    .up_data   (up_data[511:384]),
    .up_grant  (up_grant[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[63:48]),
    .scan_out  (scan_out[63:48])
  );

  miu_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[4]),
    .dn_data   (dn_data[255:128]),
    .dn_credit (dn_credit[4]),
    .up_valid  (up_valid[4]),
    .up_data   (up_data[639:512]),
    .up_grant  (up_grant[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[79:64]),
    .scan_out  (scan_out[79:64])
  );

  miu_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[5]),
    .dn_data   (dn_data[255:128]),
    .dn_credit (dn_credit[5]),
    .up_valid  (up_valid[5]),
    .up_data   (up_data[767:640]),
    .up_grant  (up_grant[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[95:80]),
    .scan_out  (scan_out[95:80])
  );

  miu_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[6]),
    .dn_data   (dn_data[383:256]),
    .dn_credit (dn_credit[6]),
    .up_valid  (up_valid[6]),
    .up_data   (up_data[895:768]),
    .up_grant  (up_grant[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[111:96]),
    .scan_out  (scan_out[111:96])
  );

  miu_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[7]),
    .dn_data   (dn_data[383:256]),
    .dn_credit (dn_credit[7]),
    .up_valid  (up_valid[7]),
    .up_data   (up_data[1023:896]),
    .up_grant  (up_grant[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[127:112]),
    .scan_out  (scan_out[127:112])
  );

  miu_tile u_tile_8 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[8]),
    .dn_data   (dn_data[383:256]),
    .dn_credit (dn_credit[8]),
    .up_valid  (up_valid[8]),
    .up_data   (up_data[1151:1024]),
    .up_grant  (up_grant[8]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[143:128]),
    .scan_out  (scan_out[143:128])
  );

  miu_tile u_tile_9 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[9]),
    .dn_data   (dn_data[511:384]),
    .dn_credit (dn_credit[9]),
    .up_valid  (up_valid[9]),
    .up_data   (up_data[1279:1152]),
    .up_grant  (up_grant[9]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[159:144]),
    .scan_out  (scan_out[159:144])
  );

  miu_tile u_tile_10 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[10]),
    .dn_data   (dn_data[511:384]),
    .dn_credit (dn_credit[10]),
    .up_valid  (up_valid[10]),
    .up_data   (up_data[1407:1280]),
    .up_grant  (up_grant[10]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[175:160]),
    .scan_out  (scan_out[175:160])
  );

  miu_tile u_tile_11 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .dn_valid  (dn_valid[11]),
    .dn_data   (dn_data[511:384]),
    .dn_credit (dn_credit[11]),
    .up_valid  (up_valid[11]),
    .up_data   (up_data[1535:1408]),
    .up_grant  (up_grant[11]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[191:176]),
    .scan_out  (scan_out[191:176])
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================
  // Chains 192 to 223 are stitched at scan insertion.
  assign scan_out[223:192] = '0;

endmodule
