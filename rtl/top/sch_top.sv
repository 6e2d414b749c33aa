module sch_top (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  input  logic         arr_strobe,
  input  logic         arr_flag,
  input  logic [191:0] arr_data,
  output logic         gnt_strobe,
  output logic         gnt_flag,
  output logic [191:0] gnt_data
);

  logic         clk_core;
  logic         rst_n_root;

  // arrival link
  logic         arrival_valid;
  logic [191:0] arrival_data;
  logic         packet_valid;
  logic [134:0] packet_data;
  logic         drop;

  // configuration
  logic         bist_start;
  logic         write_valid;
  logic [4:0]   write_row;
  logic [1:0]   write_group;
  logic [111:0] write_counts;
  logic         write_pending;
  logic         resp_valid;
  logic [191:0] resp_data;
  logic         resp_take;

  // self-test
  logic         bist_running;
  logic         bist_done;
  logic         bist_failed;
  logic [3:0]   bist_fail_macro;
  logic [4:0]   bist_fail_address;
  logic         bist_hold;
  logic         bist_clear;
  logic         test_enable;
  logic         test_read_enable;
  logic [4:0]   test_read_address;
  logic         test_write_enable;
  logic [4:0]   test_write_address;
  logic [45:0]  test_write_data;
  logic [459:0] test_read_data;

  // weight bus
  logic         ctr_wb_valid;
  logic [4:0]   ctr_wb_row;
  logic [319:0] ctr_wb_weight;
  logic [2:0]         wb_valid;
  logic [2:0][4:0]    wb_row;
  logic [2:0][319:0]  wb_weight;

  // slot timing
  logic         strobe_next;
  logic [7:0]   slot_eng_start;
  logic [7:0]   eng_start;

  // seed and grant history
  logic         sel_seed_valid;
  logic [63:0]  sel_seed_data;
  logic [2:0]         seed_valid;
  logic [2:0][63:0]   seed_data;
  logic         sel_hist_valid;
  logic [191:0] sel_hist_data;
  logic         hist_valid;
  logic [191:0] hist_data;

  // candidate bus
  logic [7:0]   tile_cand_valid;
  logic [207:0] tile_cand_data [8];
  logic [3:0]   pair_cand_valid;
  logic [207:0] pair_cand_data [4];
  logic [1:0]   column_cand_valid;
  logic [207:0] column_cand_data [2];
  logic         cand_valid;
  logic [207:0] cand_data;

  // clock and reset
  clk_mux u_clk_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  reset_pipe u_reset_pipe (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .rst_n_root (rst_n_root)
  );

  // counter side
  arr_rx u_arr_rx (
    .clk           (clk_core),
    .rst_n         (rst_n_root),
    .arr_strobe    (arr_strobe),
    .arr_flag      (arr_flag),
    .arr_data      (arr_data),
    .bist_hold     (bist_hold),
    .arrival_valid (arrival_valid),
    .arrival_data  (arrival_data),
    .packet_valid  (packet_valid),
    .packet_data   (packet_data),
    .drop          (drop)
  );

  voq_ctr u_voq_ctr (
    .clk                (clk_core),
    .rst_n              (rst_n_root),
    .scan_en            (scan_en),
    .arrival_valid      (arrival_valid),
    .arrival_data       (arrival_data),
    .hist_valid         (hist_valid),
    .hist_data          (hist_data),
    .write_valid        (write_valid),
    .write_row          (write_row),
    .write_group        (write_group),
    .write_counts       (write_counts),
    .write_pending      (write_pending),
    .bist_hold          (bist_hold),
    .bist_clear         (bist_clear),
    .test_enable        (test_enable),
    .test_read_enable   (test_read_enable),
    .test_read_address  (test_read_address),
    .test_write_enable  (test_write_enable),
    .test_write_address (test_write_address),
    .test_write_data    (test_write_data),
    .test_read_data     (test_read_data),
    .wb_valid           (ctr_wb_valid),
    .wb_row             (ctr_wb_row),
    .wb_weight          (ctr_wb_weight)
  );

  cfg u_cfg (
    .clk           (clk_core),
    .rst_n         (rst_n_root),
    .scan_en       (scan_en),
    .packet_valid  (packet_valid),
    .packet_data   (packet_data),
    .drop          (drop),
    .bist_running  (bist_running),
    .bist_status   ({bist_fail_address, bist_fail_macro, bist_failed, bist_done, bist_running}),
    .write_pending (write_pending),
    .bist_start    (bist_start),
    .write_valid   (write_valid),
    .write_row     (write_row),
    .write_group   (write_group),
    .write_counts  (write_counts),
    .resp_valid    (resp_valid),
    .resp_data     (resp_data),
    .resp_take     (resp_take)
  );

  mbist u_mbist (
    .clk                (clk_core),
    .rst_n              (rst_n_root),
    .start              (bist_start),
    .running            (bist_running),
    .done               (bist_done),
    .failed             (bist_failed),
    .fail_macro         (bist_fail_macro),
    .fail_address       (bist_fail_address),
    .bist_hold          (bist_hold),
    .bist_clear         (bist_clear),
    .test_enable        (test_enable),
    .test_read_enable   (test_read_enable),
    .test_read_address  (test_read_address),
    .test_write_enable  (test_write_enable),
    .test_write_address (test_write_address),
    .test_write_data    (test_write_data),
    .test_read_data     (test_read_data)
  );

  // trunk
  wbus u_wbus (
    .clk           (clk_core),
    .rst_n         (rst_n_root),
    .scan_en       (scan_en),
    .wb_valid_in   (ctr_wb_valid),
    .wb_row_in     (ctr_wb_row),
    .wb_weight_in  (ctr_wb_weight),
    .seed_valid_in (sel_seed_valid),
    .seed_data_in  (sel_seed_data),
    .eng_start_in  (slot_eng_start),
    .hist_valid_in (sel_hist_valid),
    .hist_data_in  (sel_hist_data),
    .wb_valid      (wb_valid),
    .wb_row        (wb_row),
    .wb_weight     (wb_weight),
    .seed_valid    (seed_valid),
    .seed_data     (seed_data),
    .eng_start     (eng_start),
    .hist_valid    (hist_valid),
    .hist_data     (hist_data)
  );

  slot_seq u_slot_seq (
    .clk         (clk_core),
    .rst_n       (rst_n_root),
    .strobe_next (strobe_next),
    .eng_start   (slot_eng_start)
  );

  // candidate bus
  // The tiles drive zeros outside their beats, so the bus is an OR. It is
  // built as the floorplan runs, one merge for each pair in its channel and
  // then one at each column's junction with the trunk, from west to east.
  cand_merge u_cand_pair0 (
    .first_valid  (tile_cand_valid[0]),
    .first_data   (tile_cand_data[0]),
    .second_valid (tile_cand_valid[1]),
    .second_data  (tile_cand_data[1]),
    .merged_valid (pair_cand_valid[0]),
    .merged_data  (pair_cand_data[0])
  );

  cand_merge u_cand_pair1 (
    .first_valid  (tile_cand_valid[2]),
    .first_data   (tile_cand_data[2]),
    .second_valid (tile_cand_valid[3]),
    .second_data  (tile_cand_data[3]),
    .merged_valid (pair_cand_valid[1]),
    .merged_data  (pair_cand_data[1])
  );

  cand_merge u_cand_pair2 (
    .first_valid  (tile_cand_valid[4]),
    .first_data   (tile_cand_data[4]),
    .second_valid (tile_cand_valid[5]),
    .second_data  (tile_cand_data[5]),
    .merged_valid (pair_cand_valid[2]),
    .merged_data  (pair_cand_data[2])
  );

  cand_merge u_cand_pair3 (
    .first_valid  (tile_cand_valid[6]),
    .first_data   (tile_cand_data[6]),
    .second_valid (tile_cand_valid[7]),
    .second_data  (tile_cand_data[7]),
    .merged_valid (pair_cand_valid[3]),
    .merged_data  (pair_cand_data[3])
  );

  cand_merge u_cand_west (
    .first_valid  (pair_cand_valid[0]),
    .first_data   (pair_cand_data[0]),
    .second_valid (pair_cand_valid[3]),
    .second_data  (pair_cand_data[3]),
    .merged_valid (column_cand_valid[0]),
    .merged_data  (column_cand_data[0])
  );

  cand_merge u_cand_middle (
    .first_valid  (column_cand_valid[0]),
    .first_data   (column_cand_data[0]),
    .second_valid (pair_cand_valid[1]),
    .second_data  (pair_cand_data[1]),
    .merged_valid (column_cand_valid[1]),
    .merged_data  (column_cand_data[1])
  );

  cand_merge u_cand_east (
    .first_valid  (column_cand_valid[1]),
    .first_data   (column_cand_data[1]),
    .second_valid (pair_cand_valid[2]),
    .second_data  (pair_cand_data[2]),
    .merged_valid (cand_valid),
    .merged_data  (cand_data)
  );

  selector u_selector (
    .clk         (clk_core),
    .rst_n       (rst_n_root),
    .scan_en     (scan_en),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .wb_valid    (wb_valid[2]),
    .wb_row      (wb_row[2]),
    .wb_weight   (wb_weight[2]),
    .strobe_next (strobe_next),
    .resp_valid  (resp_valid),
    .resp_data   (resp_data),
    .resp_take   (resp_take),
    .gnt_strobe  (gnt_strobe),
    .gnt_flag    (gnt_flag),
    .gnt_data    (gnt_data),
    .seed_valid  (sel_seed_valid),
    .seed_data   (sel_seed_data),
    .hist_valid  (sel_hist_valid),
    .hist_data   (sel_hist_data)
  );

  // matching engines
  sch_tile u_tile0 (
    .clk        (clk_core),
    .rst_n      (rst_n_root),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .wb_valid   (wb_valid[0]),
    .wb_row     (wb_row[0]),
    .wb_weight  (wb_weight[0]),
    .eng_start  (eng_start[0]),
    .seed_valid (seed_valid[0]),
    .seed_data  (seed_data[0]),
    .cand_valid (tile_cand_valid[0]),
    .cand_data  (tile_cand_data[0])
  );

  sch_tile u_tile1 (
    .clk        (clk_core),
    .rst_n      (rst_n_root),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .wb_valid   (wb_valid[0]),
    .wb_row     (wb_row[0]),
    .wb_weight  (wb_weight[0]),
    .eng_start  (eng_start[1]),
    .seed_valid (seed_valid[0]),
    .seed_data  (seed_data[0]),
    .cand_valid (tile_cand_valid[1]),
    .cand_data  (tile_cand_data[1])
  );

  sch_tile u_tile2 (
    .clk        (clk_core),
    .rst_n      (rst_n_root),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .wb_valid   (wb_valid[1]),
    .wb_row     (wb_row[1]),
    .wb_weight  (wb_weight[1]),
    .eng_start  (eng_start[2]),
    .seed_valid (seed_valid[1]),
    .seed_data  (seed_data[1]),
    .cand_valid (tile_cand_valid[2]),
    .cand_data  (tile_cand_data[2])
  );

  sch_tile u_tile3 (
    .clk        (clk_core),
    .rst_n      (rst_n_root),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .wb_valid   (wb_valid[1]),
    .wb_row     (wb_row[1]),
    .wb_weight  (wb_weight[1]),
    .eng_start  (eng_start[3]),
    .seed_valid (seed_valid[1]),
    .seed_data  (seed_data[1]),
    .cand_valid (tile_cand_valid[3]),
    .cand_data  (tile_cand_data[3])
  );

  sch_tile u_tile4 (
    .clk        (clk_core),
    .rst_n      (rst_n_root),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .wb_valid   (wb_valid[2]),
    .wb_row     (wb_row[2]),
    .wb_weight  (wb_weight[2]),
    .eng_start  (eng_start[4]),
    .seed_valid (seed_valid[2]),
    .seed_data  (seed_data[2]),
    .cand_valid (tile_cand_valid[4]),
    .cand_data  (tile_cand_data[4])
  );

  sch_tile u_tile5 (
    .clk        (clk_core),
    .rst_n      (rst_n_root),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .wb_valid   (wb_valid[2]),
    .wb_row     (wb_row[2]),
    .wb_weight  (wb_weight[2]),
    .eng_start  (eng_start[5]),
    .seed_valid (seed_valid[2]),
    .seed_data  (seed_data[2]),
    .cand_valid (tile_cand_valid[5]),
    .cand_data  (tile_cand_data[5])
  );

  sch_tile u_tile6 (
    .clk        (clk_core),
    .rst_n      (rst_n_root),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .wb_valid   (wb_valid[0]),
    .wb_row     (wb_row[0]),
    .wb_weight  (wb_weight[0]),
    .eng_start  (eng_start[6]),
    .seed_valid (seed_valid[0]),
    .seed_data  (seed_data[0]),
    .cand_valid (tile_cand_valid[6]),
    .cand_data  (tile_cand_data[6])
  );

  sch_tile u_tile7 (
    .clk        (clk_core),
    .rst_n      (rst_n_root),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .wb_valid   (wb_valid[0]),
    .wb_row     (wb_row[0]),
    .wb_weight  (wb_weight[0]),
    .eng_start  (eng_start[7]),
    .seed_valid (seed_valid[0]),
    .seed_data  (seed_data[0]),
    .cand_valid (tile_cand_valid[7]),
    .cand_data  (tile_cand_data[7])
  );

  // the top's own chains are stitched after placement
  assign scan_out[35:32] = 4'd0;

endmodule
