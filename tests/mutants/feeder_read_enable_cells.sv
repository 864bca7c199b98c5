// Formal SRAM models of the feeder proof

// Stored table word at the addressed location, free in every cycle. A miter merges the
// instances of its two copies only where both drive the same address, so the copies read one
// word exactly when they read one location in the same cycle.
(* blackbox *)
module feeder_formal_table_word (
  input         clk,
  input  [7:0]  address,
  output [31:0] word
);
endmodule

// Stored buffer word, free in every cycle and the same for both copies. The pointers hold a
// loop, which the merge cannot follow, so the miter checks instead that both copies write and
// read their buffers alike.
(* blackbox *)
module feeder_formal_buffer_word (
  input         clk,
  output [31:0] word
);
endmodule

// Single-port 256x32 macro: output register, read on REN, write-through on WEN with REN
module RM_IHPSG13_1P_256x32_c2_bm_bist (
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
  input  [31:0] A_BIST_BM
);
  wire [31:0] stored;
  reg  [31:0] read_register;

  feeder_formal_table_word u_word (
    .clk     (A_CLK),
    .address (A_ADDR),
    .word    (stored)
  );

  always @(posedge A_CLK)
    if (A_MEN && A_WEN && A_REN)
      read_register <= (stored & ~A_BM) | (A_DIN & A_BM);
    else if (A_MEN && A_REN && !A_WEN)
      read_register <= stored;

  assign A_DOUT = read_register;
endmodule

// Two-port 256x32 macro as the buffer uses it: writes on port A, reads on port B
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
  wire [31:0] stored;
  reg  [31:0] read_register;

  feeder_formal_buffer_word u_word (
    .clk  (B_CLK),
    .word (stored)
  );

  always @(posedge B_CLK)
    if (B_MEN && B_REN && !B_WEN)
      read_register <= stored;

  assign A_DOUT = 32'd0;
  assign B_DOUT = read_register;
endmodule
