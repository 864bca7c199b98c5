// Feeders of release 1.1 and of the RTL, joined as in the top

module feeder_read_enable_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  input  logic        seg_valid,
  input  logic [31:0] seg_data,
  input  logic [1:0]  other_word_valid,
  input  logic [1:0]  other_word_separator,
  input  logic [2:0]  overflow,
  output logic        reference_word_valid,
  output logic        reference_word_separator,
  output logic [1:0]  reference_word_sector,
  output logic [23:0] reference_word_data,
  output logic [31:0] reference_table_read_data,
  output logic        design_word_valid,
  output logic        design_word_separator,
  output logic [1:0]  design_word_sector,
  output logic [23:0] design_word_data,
  output logic [31:0] design_table_read_data,
  output logic        table_sample_low,
  output logic        table_sample_high,
  output logic [49:0] reference_buffer_pins,
  output logic [49:0] design_buffer_pins,
  output logic [40:0] reference_table_write_pins,
  output logic [40:0] design_table_write_pins
);

  // Hold functional mode. In shift every register takes its chain neighbour, which the RTL does
  // not describe, and both copies keep their macros off.
  logic scan_en;
  assign scan_en = 1'b0;

  // Register block, which gives RUN, the depths and the table access to both feeders
  logic             run;
  logic             run_copy0;
  logic             run_copy1;
  logic [2:0][7:0]  depth;
  logic [7:0]       depth_max;
  logic [2:0][3:0]  quality_min;
  logic             busy;
  logic             events_increment;
  logic             overruns_increment;
  logic [1:0]       aligns_increment;
  logic [1:0]       overflows_increment;
  logic [3:0]       table_enable;
  logic             table_write;
  logic [7:0]       table_address;
  logic [31:0]      table_write_data;
  logic [3:0][31:0] table_read_data;
  assign table_read_data = {96'd0, design_table_read_data};

  pt_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .acknowledge         (),
    .acknowledge_data    (),
    .run                 (run),
    .run_copy0           (run_copy0),
    .run_copy1           (run_copy1),
    .depth               (depth),
    .depth_max           (depth_max),
    .quality_min         (quality_min),
    .busy                (busy),
    .events_increment    (events_increment),
    .overruns_increment  (overruns_increment),
    .aligns_increment    (aligns_increment),
    .overflows_increment (overflows_increment),
    .table_enable        (table_enable),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_data     (table_read_data)
  );

  // The register block takes the inner table's read data into its acknowledge data at the edge
  // that ends TABLE_READ, two edges after the edge that ends the table strobe. The two halves
  // are selected by separate copies of the table select.
  assign table_sample_low = u_regs.read_table & u_regs.select_table[0];
  assign table_sample_high = u_regs.read_table & u_regs.select_table_copy0[0];

  // Sequencer, which gives the fill mask and BUSY; the middle and outer streams are free
  logic       fill_open;
  logic [2:0] word_valid;
  logic [2:0] word_separator;
  assign word_valid = {other_word_valid, design_word_valid};
  assign word_separator = {other_word_separator, design_word_separator};

  pt_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .run                 (run_copy0),
    .run_fill            (run_copy1),
    .depth_max           (depth_max),
    .word_valid          (word_valid),
    .word_separator      (word_separator),
    .overflow            (overflow),
    .fill_open           (fill_open),
    .segment_take        (),
    .event_clear         (),
    .event_accept        (),
    .busy                (busy),
    .events_increment    (events_increment),
    .overruns_increment  (overruns_increment),
    .aligns_increment    (aligns_increment),
    .overflows_increment (overflows_increment)
  );

  // Both inner feeders, with the same inputs
  pt_feeder_release11 u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .seg_valid        (seg_valid),
    .seg_data         (seg_data),
    .depth            (depth[0]),
    .quality_min      (quality_min[0]),
    .run              (run),
    .fill_open        (fill_open),
    .table_enable     (table_enable[0]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (reference_table_read_data),
    .word_valid       (reference_word_valid),
    .word_separator   (reference_word_separator),
    .word_sector      (reference_word_sector),
    .word_data        (reference_word_data)
  );

  pt_feeder u_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .seg_valid        (seg_valid),
    .seg_data         (seg_data),
    .depth            (depth[0]),
    .quality_min      (quality_min[0]),
    .run              (run),
    .fill_open        (fill_open),
    .table_enable     (table_enable[0]),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (design_table_read_data),
    .word_valid       (design_word_valid),
    .word_separator   (design_word_separator),
    .word_sector      (design_word_sector),
    .word_data        (design_word_data)
  );

  // Bring out the macro inputs that both copies must drive alike
  assign reference_buffer_pins = {u_reference.u_buffer.write_on, u_reference.u_buffer.write_address,
                                  u_reference.u_buffer.write_data, u_reference.u_buffer.read_on,
                                  u_reference.u_buffer.read_address};
  assign design_buffer_pins = {u_design.u_buffer.write_on, u_design.u_buffer.write_address,
                               u_design.u_buffer.write_data, u_design.u_buffer.read_on,
                               u_design.u_buffer.read_address};
  assign reference_table_write_pins = {u_reference.u_offsets.write_on, u_reference.u_offsets.address,
                                       u_reference.u_offsets.write_data};
  assign design_table_write_pins = {u_design.u_offsets.write_on, u_design.u_offsets.address,
                                    u_design.u_offsets.write_data};

endmodule
