module wbus (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                wb_valid_in,
  input  logic [4:0]          wb_row_in,
  input  logic [319:0]        wb_weight_in,
  input  logic                seed_valid_in,
  input  logic [63:0]         seed_data_in,
  input  logic [7:0]          eng_start_in,
  input  logic                hist_valid_in,
  input  logic [191:0]        hist_data_in,
  output logic [2:0]          wb_valid,
  output logic [2:0][4:0]     wb_row,
  output logic [2:0][319:0]   wb_weight,
  output logic [2:0]          seed_valid,
  output logic [2:0][63:0]    seed_data,
  output logic [7:0]          eng_start,
  output logic                hist_valid,
  output logic [191:0]        hist_data
);

  logic         reset_n;
  logic         wb_valid_a;
  logic [4:0]   wb_row_a;
  logic [319:0] wb_weight_a;
  logic         seed_valid_a;
  logic [63:0]  seed_data_a;
  logic [7:0]   eng_start_a;
  logic         hist_clk;

  // local reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // trunk register a
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_valid_a <= 1'b0;
      seed_valid_a <= 1'b0;
      eng_start_a <= '0;
    end else begin
      wb_valid_a <= wb_valid_in;
      seed_valid_a <= seed_valid_in;
      eng_start_a <= eng_start_in;
    end
  end

  always_ff @(posedge clk) begin
    wb_row_a <= wb_row_in;
    wb_weight_a <= wb_weight_in;
    seed_data_a <= seed_data_in;
  end

  // trunk register b
  // One copy serves each pair column, indexed 0 west, 1 middle and 2 east,
  // so that every broadcast bit climbs straight from the trunk to its
  // channel. Synthesis keeps the copies apart.
  trunk_drop u_drop_west (
    .clk           (clk),
    .reset_n       (reset_n),
    .wb_valid_in   (wb_valid_a),
    .wb_row_in     (wb_row_a),
    .wb_weight_in  (wb_weight_a),
    .seed_valid_in (seed_valid_a),
    .seed_data_in  (seed_data_a),
    .wb_valid      (wb_valid[0]),
    .wb_row        (wb_row[0]),
    .wb_weight     (wb_weight[0]),
    .seed_valid    (seed_valid[0]),
    .seed_data     (seed_data[0])
  );

  trunk_drop u_drop_middle (
    .clk           (clk),
    .reset_n       (reset_n),
    .wb_valid_in   (wb_valid_a),
    .wb_row_in     (wb_row_a),
    .wb_weight_in  (wb_weight_a),
    .seed_valid_in (seed_valid_a),
    .seed_data_in  (seed_data_a),
    .wb_valid      (wb_valid[1]),
    .wb_row        (wb_row[1]),
    .wb_weight     (wb_weight[1]),
    .seed_valid    (seed_valid[1]),
    .seed_data     (seed_data[1])
  );

  trunk_drop u_drop_east (
    .clk           (clk),
    .reset_n       (reset_n),
    .wb_valid_in   (wb_valid_a),
    .wb_row_in     (wb_row_a),
    .wb_weight_in  (wb_weight_a),
    .seed_valid_in (seed_valid_a),
    .seed_data_in  (seed_data_a),
    .wb_valid      (wb_valid[2]),
    .wb_row        (wb_row[2]),
    .wb_weight     (wb_weight[2]),
    .seed_valid    (seed_valid[2]),
    .seed_data     (seed_data[2])
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eng_start <= '0;
    end else begin
      eng_start <= eng_start_a;
    end
  end

  // grant history register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hist_valid <= 1'b0;
    end else begin
      hist_valid <= hist_valid_in;
    end
  end

  clk_gate u_hist_gate (
    .clk      (clk),
    .enable   (hist_valid_in),
    .scan_en  (scan_en),
    .gated_clk(hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    hist_data <= hist_data_in;
  end

endmodule
