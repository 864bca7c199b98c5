// Ranks of the output stage, with and without the indices of absent candidates

module output_rank_order (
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
    .table_read_data  (),
    .trk_valid        (),
    .trk_data         (),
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
    .table_read_data  (),
    .trk_valid        (),
    .trk_data         (),
    .selecting        (gate_selecting),
    .rank             (gate_rank)
  );

  // Check that both copies hold the same ranks, each taken once, while either selects. Each
  // pair is its own assertion, because PDR proves them one by one far sooner than their conjunction.
  always @* begin
    if (gold_selecting || gate_selecting) begin
      assert (gold_rank == gate_rank);
      for (int low = 0; low < 16; low++) begin
        for (int high = low + 1; high < 16; high++) begin
          assert (gold_rank[4 * low +: 4] != gold_rank[4 * high +: 4]);
        end
      end
    end
  end

endmodule
