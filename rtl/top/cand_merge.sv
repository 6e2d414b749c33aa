module cand_merge (
  input  logic         first_valid,
  input  logic [207:0] first_data,
  input  logic         second_valid,
  input  logic [207:0] second_data,
  output logic         merged_valid,
  output logic [207:0] merged_data
);

  assign merged_valid = first_valid | second_valid;
  assign merged_data = first_data | second_data;

endmodule
