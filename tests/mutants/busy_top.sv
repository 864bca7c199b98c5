// Top with the BUSY rule's signals brought out

module busy_top (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        seg_inner_valid,
  input  logic [31:0] seg_inner_data,
  input  logic        seg_middle_valid,
  input  logic [31:0] seg_middle_data,
  input  logic        seg_outer_valid,
  input  logic [31:0] seg_outer_data,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        busy,
  output logic        candidate,
  output logic        core_rst_n
);

  pt_top u_top (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .seg_inner_valid  (seg_inner_valid),
    .seg_inner_data   (seg_inner_data),
    .seg_middle_valid (seg_middle_valid),
    .seg_middle_data  (seg_middle_data),
    .seg_outer_valid  (seg_outer_valid),
    .seg_outer_data   (seg_outer_data),
    .trk_valid        (),
    .trk_data         (),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (),
    .reg_rdata        (),
    .scan_en          (1'b0),
    .scan_in          (17'd0),
    .scan_out         ()
  );

  // Take the rule's signals where the register block and the output stage read them
  assign busy = u_top.busy;
  assign candidate = u_top.cand_valid[0];
  assign core_rst_n = u_top.core_branch_n[4];

endmodule

// Two-port macro, with its read data free in every cycle
(* blackbox *)
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);
endmodule
