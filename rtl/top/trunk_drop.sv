module trunk_drop (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         wb_valid_in,
  input  logic [4:0]   wb_row_in,
  input  logic [319:0] wb_weight_in,
  input  logic         seed_valid_in,
  input  logic [63:0]  seed_data_in,
  output logic         wb_valid,
  output logic [4:0]   wb_row,
  output logic [319:0] wb_weight,
  output logic         seed_valid,
  output logic [63:0]  seed_data
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb_valid <= 1'b0;
      seed_valid <= 1'b0;
    end else begin
      wb_valid <= wb_valid_in;
      seed_valid <= seed_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    wb_row <= wb_row_in;
    wb_weight <= wb_weight_in;
    seed_data <= seed_data_in;
  end

endmodule
