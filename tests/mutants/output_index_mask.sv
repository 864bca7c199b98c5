// Output stage, with and without the segment indices of absent candidates

module output_index_mask (
  input logic             rst_n_next,
  input logic [3:0]       cand_valid_next,
  input logic [3:0][31:0] cand_data_next,
  input logic             table_enable_next,
  input logic             table_write_next,
  input logic [7:0]       table_address_next,
  input logic [31:0]      table_write_data_next
);

  // Core clock, one edge every two formal steps
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Launch every input from a register, as the top does
  logic             rst_n;
  logic [3:0]       cand_valid;
  logic [3:0][31:0] cand_data;
  logic             table_enable;
  logic             table_write;
  logic [7:0]       table_address;
  logic [31:0]      table_write_data;

  always @(posedge clk) begin
    rst_n <= rst_n_next;
    cand_valid <= cand_valid_next;
    cand_data <= cand_data_next;
    table_enable <= table_enable_next;
    table_write <= table_write_next;
    table_address <= table_address_next;
    table_write_data <= table_write_data_next;
  end

  // Hold the reset for the first four edges, the minimum length; later resets are free
  logic [2:0] edges = 3'd0;

  always @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  always @* begin
    if (edges < 3'd5) begin
      assume (!rst_n);
    end
  end

  // Clear the inner and outer indices of every candidate without a triplet
  logic [3:0][31:0] masked;

  always @* begin
    masked = cand_data;
    for (int tile = 0; tile < 4; tile++) begin
      if (!cand_data[tile][28]) begin
        masked[tile][27:24] = 4'd0;
      end
    end
  end

  logic [31:0] gold_read_data;
  logic        gold_trk_valid;
  logic [31:0] gold_trk_data;
  logic [31:0] gate_read_data;
  logic        gate_trk_valid;
  logic [31:0] gate_trk_data;
  logic        gold_selecting;
  logic [63:0] gold_rank;
  logic        gate_selecting;
  logic [63:0] gate_rank;

  output_ranks gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (gold_read_data),
    .trk_valid        (gold_trk_valid),
    .trk_data         (gold_trk_data),
    .selecting        (gold_selecting),
    .rank             (gold_rank)
  );

  output_ranks gate (
    .clk              (clk),
    .rst_n            (rst_n),
    .cand_valid       (cand_valid),
    .cand_data        (masked),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (gate_read_data),
    .trk_valid        (gate_trk_valid),
    .trk_data         (gate_trk_data),
    .selecting        (gate_selecting),
    .rank             (gate_rank)
  );

  // Assume the order that output_rank_order proves on the whole stage: equal ranks in both
  // copies, each taken once, while either copy selects. The .sby cuts the rank registers free,
  // so that the search never has to rebuild that order from the comparators.
  logic ranks_distinct;

  always @* begin
    ranks_distinct = 1'b1;
    for (int low = 0; low < 16; low++) begin
      for (int high = low + 1; high < 16; high++) begin
        if (gold_rank[4 * low +: 4] == gold_rank[4 * high +: 4]) begin
          ranks_distinct = 1'b0;
        end
      end
    end
  end

  always @* begin
    if (gold_selecting || gate_selecting) begin
      assume (gold_rank == gate_rank && ranks_distinct);
    end
  end

  always @* begin
    assert (gold_read_data == gate_read_data);
    assert (gold_trk_valid == gate_trk_valid);
    assert (gold_trk_data == gate_trk_data);
  end

endmodule
