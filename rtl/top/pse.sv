// Poisson solver engine top level: spine logic and the eight partitions
module pse (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chg_valid,
  output logic         chg_ready,
  input  logic [255:0] chg_data,

  output logic         pot_valid,
  input  logic         pot_ready,
  output logic [255:0] pot_data,

  input  logic [511:0] pass_in,
  output logic [511:0] pass_out,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic             core_rst_n;
  logic             port_rst_n;

  logic [7:0]       part_out_valid;
  logic [7:0][63:0] part_out_data;
  logic [7:0][3:0]  part_out_dest;
  logic [7:0][10:0] part_out_index;
  logic [7:0]       part_in_valid;
  logic [7:0][63:0] part_in_data;
  logic [7:0][10:0] part_in_index;
  logic [7:0]       part_done;

  logic             load_start;
  logic             lane_valid;
  logic             lane_upper;
  logic [3:0][63:0] lane_data;
  logic [10:0]      lane_index;
  logic             first_beat;

  logic [7:0]       port_valid;
  logic [7:0][63:0] port_data;
  logic             credit_return;

  logic [3:0]       seq_phase;
  logic             seq_start;
  logic             seq_hold;
  logic             seq_wall;
  logic             seq_green_bank;

  logic             refill_start;
  logic             refill_abort;
  logic             refill_bank;
  logic             refill_done;
  logic [7:0]       green_valid;
  logic             green_bank;
  logic [10:0]      green_index;
  logic [15:0]      green_factor;

  logic             access_valid;
  logic             access_write;
  logic [15:0]      access_addr;
  logic [31:0]      access_wdata;
  logic [31:0]      access_rdata;

  logic             start_solve;
  logic             start_refill;
  logic             config_write;
  logic             wall;
  logic [7:0]       status;
  logic [31:0]      solve_cycles;
  logic [31:0]      solve_count;

  logic             table_write;
  logic [1:0]       table_select;
  logic [4:0]       table_index;
  logic [15:0]      table_wdata;
  logic [15:0]      table_rdata;
  logic [4:0]       x_index;
  logic [4:0]       y_index;
  logic [3:0]       z_index;
  logic [15:0]      x_value;
  logic [15:0]      y_value;
  logic [15:0]      z_value;

  logic [7:0][3:0]  part_scan_in;
  logic [7:0][3:0]  part_scan_out;

  // Scan chains
  // Each chain of clk enters two or three of the partitions' chains first, west to east with the
  // two partitions of a column together, and the flow then stitches the top's own flops from the
  // last partition's scan_out to scan_out. Chain 15 (reg_clk) holds only the top's flops.
  assign scan_out = '0;

  assign part_scan_in[0] = {scan_in[1],  part_scan_out[0][1], part_scan_out[0][0], scan_in[0]};
  assign part_scan_in[4] = {part_scan_out[4][2], scan_in[2], part_scan_out[4][0], part_scan_out[0][3]};
  assign part_scan_in[1] = {part_scan_out[1][2], scan_in[4],  part_scan_out[1][0], scan_in[3]};
  assign part_scan_in[5] = {part_scan_out[5][2], scan_in[6],  part_scan_out[5][0], scan_in[5]};
  assign part_scan_in[2] = {part_scan_out[2][2], scan_in[8],  part_scan_out[2][0], scan_in[7]};
  assign part_scan_in[6] = {part_scan_out[6][2], scan_in[10], part_scan_out[6][0], scan_in[9]};
  assign part_scan_in[3] = {part_scan_out[3][2], scan_in[12], part_scan_out[3][0], scan_in[11]};
  assign part_scan_in[7] = {part_scan_out[7][2], scan_in[14], part_scan_out[7][0], scan_in[13]};

  // resets
  pse_reset_distribution u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n)
  );

  // streams
  pse_charge_port u_charge_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .load_start (load_start),
    .chg_valid  (chg_valid),
    .chg_ready  (chg_ready),
    .chg_data   (chg_data),
    .lane_valid (lane_valid),
    .lane_upper (lane_upper),
    .lane_data  (lane_data),
    .lane_index (lane_index),
    .first_beat (first_beat)
  );

  pse_potential_port u_potential_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .word_valid    (port_valid),
    .word_data     (port_data),
    .pot_valid     (pot_valid),
    .pot_ready     (pot_ready),
    .pot_data      (pot_data),
    .credit_return (credit_return)
  );

  // exchange crossbar
  pse_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .source_valid (part_out_valid),
    .source_dest  (part_out_dest),
    .source_data  (part_out_data),
    .source_index (part_out_index),
    .load_valid   (lane_valid),
    .load_upper   (lane_upper),
    .load_data    (lane_data),
    .load_index   (lane_index),
    .dest_valid   (part_in_valid),
    .dest_data    (part_in_data),
    .dest_index   (part_in_index),
    .port_valid   (port_valid),
    .port_data    (port_data)
  );

  // control
  pse_register_port u_register_port (
    .reg_clk      (reg_clk),
    .port_rst_n   (port_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  pse_register_file u_register_file (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .start_solve  (start_solve),
    .start_refill (start_refill),
    .config_write (config_write),
    .wall         (wall),
    .table_write  (table_write),
    .table_select (table_select),
    .table_index  (table_index),
    .table_wdata  (table_wdata),
    .table_rdata  (table_rdata),
    .status       (status),
    .solve_cycles (solve_cycles),
    .solve_count  (solve_count)
  );

  pse_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start_solve    (start_solve),
    .start_refill   (start_refill),
    .config_write   (config_write),
    .wall           (wall),
    .seq_phase      (seq_phase),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_wall       (seq_wall),
    .seq_green_bank (seq_green_bank),
    .seq_done       (part_done),
    .load_start     (load_start),
    .first_beat     (first_beat),
    .credit_return  (credit_return),
    .refill_start   (refill_start),
    .refill_abort   (refill_abort),
    .refill_bank    (refill_bank),
    .refill_done    (refill_done),
    .status         (status),
    .solve_cycles   (solve_cycles),
    .solve_count    (solve_count)
  );

  // Green factors
  pse_eigen_tables u_eigen_tables (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (table_write),
    .write_table  (table_select),
    .write_index  (table_index),
    .write_data   (table_wdata),
    .read_table   (table_select),
    .read_index   (table_index),
    .read_data    (table_rdata),
    .x_index      (x_index),
    .y_index      (y_index),
    .z_index      (z_index),
    .x_value      (x_value),
    .y_value      (y_value),
    .z_value      (z_value)
  );

  pse_refill u_refill (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (refill_start),
    .bank         (refill_bank),
    .abort        (refill_abort),
    .x_index      (x_index),
    .y_index      (y_index),
    .z_index      (z_index),
    .x_value      (x_value),
    .y_value      (y_value),
    .z_value      (z_value),
    .green_valid  (green_valid),
    .green_bank   (green_bank),
    .green_index  (green_index),
    .green_factor (green_factor),
    .done         (refill_done)
  );

  // particle bus
  pse_pass_through u_pass_through (
    .clk      (clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // partitions
  pse_partition u_part0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (3'd0),
    .xbar_in_valid  (part_in_valid[0]),
    .xbar_in_data   (part_in_data[0]),
    .xbar_in_index  (part_in_index[0]),
    .xbar_out_valid (part_out_valid[0]),
    .xbar_out_data  (part_out_data[0]),
    .xbar_out_dest  (part_out_dest[0]),
    .xbar_out_index (part_out_index[0]),
    .green_valid    (green_valid[0]),
    .green_bank     (green_bank),
    .green_index    (green_index),
    .green_factor   (green_factor),
    .seq_phase      (seq_phase),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_wall       (seq_wall),
    .seq_green_bank (seq_green_bank),
    .seq_done       (part_done[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[0]),
    .scan_out       (part_scan_out[0])
  );

  pse_partition u_part1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (3'd1),
    .xbar_in_valid  (part_in_valid[1]),
    .xbar_in_data   (part_in_data[1]),
    .xbar_in_index  (part_in_index[1]),
    .xbar_out_valid (part_out_valid[1]),
    .xbar_out_data  (part_out_data[1]),
    .xbar_out_dest  (part_out_dest[1]),
    .xbar_out_index (part_out_index[1]),
    .green_valid    (green_valid[1]),
    .green_bank     (green_bank),
    .green_index    (green_index),
    .green_factor   (green_factor),
    .seq_phase      (seq_phase),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_wall       (seq_wall),
    .seq_green_bank (seq_green_bank),
    .seq_done       (part_done[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[1]),
    .scan_out       (part_scan_out[1])
  );

  pse_partition u_part2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (3'd2),
    .xbar_in_valid  (part_in_valid[2]),
    .xbar_in_data   (part_in_data[2]),
    .xbar_in_index  (part_in_index[2]),
    .xbar_out_valid (part_out_valid[2]),
    .xbar_out_data  (part_out_data[2]),
    .xbar_out_dest  (part_out_dest[2]),
    .xbar_out_index (part_out_index[2]),
    .green_valid    (green_valid[2]),
    .green_bank     (green_bank),
    .green_index    (green_index),
    .green_factor   (green_factor),
    .seq_phase      (seq_phase),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_wall       (seq_wall),
    .seq_green_bank (seq_green_bank),
    .seq_done       (part_done[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[2]),
    .scan_out       (part_scan_out[2])
  );

  pse_partition u_part3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (3'd3),
    .xbar_in_valid  (part_in_valid[3]),
    .xbar_in_data   (part_in_data[3]),
    .xbar_in_index  (part_in_index[3]),
    .xbar_out_valid (part_out_valid[3]),
    .xbar_out_data  (part_out_data[3]),
    .xbar_out_dest  (part_out_dest[3]),
    .xbar_out_index (part_out_index[3]),
    .green_valid    (green_valid[3]),
    .green_bank     (green_bank),
    .green_index    (green_index),
    .green_factor   (green_factor),
    .seq_phase      (seq_phase),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_wall       (seq_wall),
    .seq_green_bank (seq_green_bank),
    .seq_done       (part_done[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[3]),
    .scan_out       (part_scan_out[3])
  );

  pse_partition u_part4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (3'd4),
    .xbar_in_valid  (part_in_valid[4]),
    .xbar_in_data   (part_in_data[4]),
    .xbar_in_index  (part_in_index[4]),
    .xbar_out_valid (part_out_valid[4]),
    .xbar_out_data  (part_out_data[4]),
    .xbar_out_dest  (part_out_dest[4]),
    .xbar_out_index (part_out_index[4]),
    .green_valid    (green_valid[4]),
    .green_bank     (green_bank),
    .green_index    (green_index),
    .green_factor   (green_factor),
    .seq_phase      (seq_phase),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_wall       (seq_wall),
    .seq_green_bank (seq_green_bank),
    .seq_done       (part_done[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[4]),
    .scan_out       (part_scan_out[4])
  );

  pse_partition u_part5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (3'd5),
    .xbar_in_valid  (part_in_valid[5]),
    .xbar_in_data   (part_in_data[5]),
    .xbar_in_index  (part_in_index[5]),
    .xbar_out_valid (part_out_valid[5]),
    .xbar_out_data  (part_out_data[5]),
    .xbar_out_dest  (part_out_dest[5]),
    .xbar_out_index (part_out_index[5]),
    .green_valid    (green_valid[5]),
    .green_bank     (green_bank),
    .green_index    (green_index),
    .green_factor   (green_factor),
    .seq_phase      (seq_phase),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_wall       (seq_wall),
    .seq_green_bank (seq_green_bank),
    .seq_done       (part_done[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[5]),
    .scan_out       (part_scan_out[5])
  );

  pse_partition u_part6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (3'd6),
    .xbar_in_valid  (part_in_valid[6]),
    .xbar_in_data   (part_in_data[6]),
    .xbar_in_index  (part_in_index[6]),
    .xbar_out_valid (part_out_valid[6]),
    .xbar_out_data  (part_out_data[6]),
    .xbar_out_dest  (part_out_dest[6]),
    .xbar_out_index (part_out_index[6]),
    .green_valid    (green_valid[6]),
    .green_bank     (green_bank),
    .green_index    (green_index),
    .green_factor   (green_factor),
    .seq_phase      (seq_phase),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_wall       (seq_wall),
    .seq_green_bank (seq_green_bank),
    .seq_done       (part_done[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[6]),
    .scan_out       (part_scan_out[6])
  );

  pse_partition u_part7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_id        (3'd7),
    .xbar_in_valid  (part_in_valid[7]),
    .xbar_in_data   (part_in_data[7]),
    .xbar_in_index  (part_in_index[7]),
    .xbar_out_valid (part_out_valid[7]),
    .xbar_out_data  (part_out_data[7]),
    .xbar_out_dest  (part_out_dest[7]),
    .xbar_out_index (part_out_index[7]),
    .green_valid    (green_valid[7]),
    .green_bank     (green_bank),
    .green_index    (green_index),
    .green_factor   (green_factor),
    .seq_phase      (seq_phase),
    .seq_start      (seq_start),
    .seq_hold       (seq_hold),
    .seq_wall       (seq_wall),
    .seq_green_bank (seq_green_bank),
    .seq_done       (part_done[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (part_scan_in[7]),
    .scan_out       (part_scan_out[7])
  );

endmodule
