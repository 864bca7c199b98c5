// Offset table read enable against the feeder of release 1.1

module feeder_read_enable (
  input logic        rst_n,
  input logic        request,
  input logic        request_write,
  input logic [15:0] request_address,
  input logic [31:0] request_write_data,
  input logic        seg_valid,
  input logic [31:0] seg_data,
  input logic [1:0]  other_word_valid,
  input logic [1:0]  other_word_separator,
  input logic [2:0]  overflow
);

  // Core clock, one edge every two formal steps. The other inputs are free in every step.
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Hold the core reset for the first four edges, the minimum length; later resets are free
  logic [2:0] edges = 3'd0;

  always @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  always @* begin
    if (edges < 3'd4) begin
      assume (!rst_n);
    end
  end

  logic        reference_word_valid;
  logic        reference_word_separator;
  logic [1:0]  reference_word_sector;
  logic [23:0] reference_word_data;
  logic [31:0] reference_table_read_data;
  logic        design_word_valid;
  logic        design_word_separator;
  logic [1:0]  design_word_sector;
  logic [23:0] design_word_data;
  logic [31:0] design_table_read_data;
  logic        table_sample_low;
  logic        table_sample_high;
  logic [49:0] reference_buffer_pins;
  logic [49:0] design_buffer_pins;
  logic [40:0] reference_table_write_pins;
  logic [40:0] design_table_write_pins;

  feeder_read_enable_pair pair (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .request                   (request),
    .request_write             (request_write),
    .request_address           (request_address),
    .request_write_data        (request_write_data),
    .seg_valid                 (seg_valid),
    .seg_data                  (seg_data),
    .other_word_valid          (other_word_valid),
    .other_word_separator      (other_word_separator),
    .overflow                  (overflow),
    .reference_word_valid      (reference_word_valid),
    .reference_word_separator  (reference_word_separator),
    .reference_word_sector     (reference_word_sector),
    .reference_word_data       (reference_word_data),
    .reference_table_read_data (reference_table_read_data),
    .design_word_valid         (design_word_valid),
    .design_word_separator     (design_word_separator),
    .design_word_sector        (design_word_sector),
    .design_word_data          (design_word_data),
    .design_table_read_data    (design_table_read_data),
    .table_sample_low          (table_sample_low),
    .table_sample_high         (table_sample_high),
    .reference_buffer_pins     (reference_buffer_pins),
    .design_buffer_pins        (design_buffer_pins),
    .reference_table_write_pins (reference_table_write_pins),
    .design_table_write_pins   (design_table_write_pins)
  );

  // Compare once the initial reset has passed the reset leaves. No register starts at a known
  // value, and the word data is used only with a valid segment.
  always @* begin
    if (edges > 3'd3) begin
      assert (design_word_valid == reference_word_valid);
      assert (design_word_separator == reference_word_separator);
      assert (design_word_sector == reference_word_sector);
      if (reference_word_valid && !reference_word_separator) begin
        assert (design_word_data == reference_word_data);
      end
      if (table_sample_low) begin
        assert (design_table_read_data[15:0] == reference_table_read_data[15:0]);
      end
      if (table_sample_high) begin
        assert (design_table_read_data[31:16] == reference_table_read_data[31:16]);
      end
    end
  end

  // Check the macro inputs on which the shared memory words rest. Both buffers are written and
  // read alike, and both tables take the same writes.
  always @* begin
    if (edges > 3'd3) begin
      assert (design_buffer_pins == reference_buffer_pins);
      assert (design_table_write_pins[40] == reference_table_write_pins[40]);
      if (reference_table_write_pins[40]) begin
        assert (design_table_write_pins[39:0] == reference_table_write_pins[39:0]);
      end
    end
  end

endmodule
