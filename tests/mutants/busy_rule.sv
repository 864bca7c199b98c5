// BUSY rule of the interface on the top

module busy_rule (
  input logic        rst_core_n,
  input logic        clk_reg,
  input logic        rst_reg_n,
  input logic [2:0]  seg_valid,
  input logic [95:0] seg_data,
  input logic        reg_req,
  input logic        reg_we,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata
);

  // Core clock, one edge every two formal steps. The other inputs, clk_reg among them, are free in every step.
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
      assume (!rst_core_n);
    end
  end

  logic busy;
  logic candidate;
  logic core_rst_n;

  busy_top top (
    .clk_core         (clk),
    .rst_core_n       (rst_core_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .seg_inner_valid  (seg_valid[0]),
    .seg_inner_data   (seg_data[31:0]),
    .seg_middle_valid (seg_valid[1]),
    .seg_middle_data  (seg_data[63:32]),
    .seg_outer_valid  (seg_valid[2]),
    .seg_outer_data   (seg_data[95:64]),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .busy             (busy),
    .candidate        (candidate),
    .core_rst_n       (core_rst_n)
  );

  // Count the edges since the last candidate of tile 0, as the calibration proof does
  logic [4:0] since_candidate = 5'd31;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      since_candidate <= 5'd31;
    end else if (candidate) begin
      since_candidate <= 5'd0;
    end else if (since_candidate != 5'd31) begin
      since_candidate <= since_candidate + 5'd1;
    end
  end

  // Check once the initial reset has passed the three-deep tree. Every register of the top starts
  // free, and the copies of one tree level do not agree before then.
  always @* begin
    if (edges > 3'd3 && core_rst_n && (candidate || since_candidate < 5'd14)) begin
      assert (busy);
    end
  end

endmodule
