// Segment feeder of release 1.1, the reference of the read-enable proof

module pt_feeder_release11 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seg_valid,
  input  logic [31:0] seg_data,
  input  logic [7:0]  depth,
  input  logic [3:0]  quality_min,
  input  logic        run,
  input  logic        fill_open,
  input  logic        table_enable,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic [31:0] table_read_data,
  output logic        word_valid,
  output logic        word_separator,
  output logic [1:0]  word_sector,
  output logic [23:0] word_data
);

  // Local reset leaf
  logic rst_leaf_n;

  reset_stage #(
    .COPIES (1)
  ) u_reset_leaf (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_leaf_n)
  );

  // Capture the port with no logic in front, because the input budget is short
  logic        in_valid;
  logic        in_segment;
  logic [3:0]  in_quality;
  logic [23:0] in_data;

  always_ff @(posedge clk or negedge rst_leaf_n) begin
    if (!rst_leaf_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_segment <= seg_data[29];
    in_quality <= seg_data[28:25];
    in_data <= seg_data[23:0];
  end

  // Step the buffer pointers, the read pointer trailing by the depth
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;

  always_ff @(posedge clk or negedge rst_leaf_n) begin
    if (!rst_leaf_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'hFF;
    end else begin
      write_pointer <= write_pointer + 8'd1;
      read_pointer <= write_pointer + 8'd1 - depth;
    end
  end

  // Store a segment below the quality threshold as an idle cycle
  logic in_kept;
  assign in_kept = in_valid & ~(in_segment & (in_quality < quality_min));

  // Alignment buffer, with the kept valid stored in bit 31 and the unused fields cleared
  logic [31:0] buffer_write_data;
  logic [31:0] buffer_read_data;
  assign buffer_write_data = {in_kept, 1'b0, in_segment, 5'd0, in_data};

  sram_2p_256x32 u_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (1'b1),
    .write_address (write_pointer),
    .write_data    (buffer_write_data),
    .read_enable   (1'b1),
    .read_address  (read_pointer),
    .read_data     (buffer_read_data)
  );

  // Capture the delayed word at the macro pins
  logic        delayed_valid;
  logic        delayed_segment;
  logic [23:0] delayed_data;

  always_ff @(posedge clk) begin
    delayed_valid <= buffer_read_data[31];
    delayed_segment <= buffer_read_data[29];
    delayed_data <= buffer_read_data[23:0];
  end

  // Look up the drift cell, or serve a register access while RUN is 0
  logic [7:0]  offset_address;
  logic        offset_enable;
  logic        offset_write;
  logic [31:0] offset_read_data;
  assign offset_address = table_enable ? table_address : {~delayed_data[13], delayed_data[12:6]};
  assign offset_enable = run | table_enable;
  assign offset_write = table_enable & table_write;

  sram_1p_256x32 u_offsets (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (offset_enable),
    .write      (offset_write),
    .address    (offset_address),
    .write_data (table_write_data),
    .read_data  (offset_read_data)
  );

  // Carry the raw word beside the lookup
  logic        lookup_valid;
  logic        lookup_separator;
  logic [23:0] lookup_data;
  logic        offset_valid;
  logic        offset_separator;
  logic [23:0] offset_data;

  always_ff @(posedge clk or negedge rst_leaf_n) begin
    if (!rst_leaf_n) begin
      lookup_valid <= 1'b0;
      offset_valid <= 1'b0;
    end else begin
      lookup_valid <= delayed_valid;
      offset_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_separator <= ~delayed_segment;
    lookup_data <= delayed_data;
    offset_separator <= lookup_separator;
    offset_data <= lookup_data;
  end

  // Capture the offset entry at the macro pins
  logic [31:0] offset_entry;

  always_ff @(posedge clk) begin
    offset_entry <= offset_read_data;
  end

  assign table_read_data = offset_entry;

  // Add the offsets and saturate
  logic signed [14:0] phi_sum;
  logic signed [10:0] slope_sum;
  logic        [13:0] phi_corrected;
  logic        [9:0]  slope_corrected;
  assign phi_sum = $signed({offset_data[13], offset_data[13:0]}) + $signed({offset_entry[13], offset_entry[13:0]});
  assign slope_sum = $signed({offset_data[23], offset_data[23:14]}) + $signed({offset_entry[23], offset_entry[23:14]});

  assign phi_corrected = (phi_sum[14] != phi_sum[13]) ? {phi_sum[14], {13{~phi_sum[14]}}} : phi_sum[13:0];
  assign slope_corrected = (slope_sum[10] != slope_sum[9]) ? {slope_sum[10], {9{~slope_sum[10]}}} : slope_sum[9:0];

  // Discard up to and including the first separator after the fill mask
  logic synced;
  logic pass;
  assign pass = offset_valid & fill_open & synced;

  always_ff @(posedge clk or negedge rst_leaf_n) begin
    if (!rst_leaf_n) begin
      synced <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (!fill_open) begin
        synced <= 1'b0;
      end else if (offset_valid && offset_separator) begin
        synced <= 1'b1;
      end
      word_valid <= pass;
    end
  end

  // Present the corrected word at its aligned edge
  always_ff @(posedge clk) begin
    word_separator <= offset_separator;
    word_sector <= {~offset_data[13], offset_data[12]};
    word_data <= {slope_corrected, phi_corrected};
  end

endmodule
