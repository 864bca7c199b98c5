// Output stage with its ranks brought out

module output_ranks (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       cand_valid,
  input  logic [3:0][31:0] cand_data,
  input  logic             table_enable,
  input  logic             table_write,
  input  logic [7:0]       table_address,
  input  logic [31:0]      table_write_data,
  output logic [31:0]      table_read_data,
  output logic             trk_valid,
  output logic [31:0]      trk_data,
  output logic             selecting,
  output logic [15:0][3:0] rank
);

  pt_output u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .trk_valid        (trk_valid),
    .trk_data         (trk_data)
  );

  // Take the ranks where the selection reads them
  assign selecting = u_output.selecting;

  for (genvar index = 0; index < 16; index++) begin : gen_rank
    assign rank[index] = u_output.rank[index];
  end

endmodule
