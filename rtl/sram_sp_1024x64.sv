// Single-port 1024x64 SRAM with registered pins and a gated clock.
module sram_sp_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_enable,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] data,
  input  logic [63:0] mask,
  output logic [63:0] dout
);

  // Functional and BIST pins share one set of pin registers, so the BIST also covers those
  // registers and each pin pair needs its hold repair only once.

  // PIN REGISTERS

  logic        macro_clk;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic        read_q;  // read at the last edge, DOUT is captured at this one
  logic        bist_q;
  logic [9:0]  addr_q;
  logic [63:0] data_q;
  logic [63:0] mask_q;
  logic [63:0] dout_macro;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (men | men_q | read_q | bist_enable | bist_q),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge macro_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      read_q <= 1'b0;
      bist_q <= 1'b0;
    end else begin
      men_q <= men;
      wen_q <= wen;
      ren_q <= ren;
      read_q <= men_q & ren_q;
      bist_q <= bist_enable;
    end
  end

  // DOUT holds between reads, so its register may load at every gated edge
  always_ff @(posedge macro_clk) begin
    addr_q <= addr;
    data_q <= data;
    mask_q <= mask;
    dout <= dout_macro;
  end

  // MACRO

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_macro),
    .A_BM        (mask_q),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_q),
    .A_BIST_MEN  (men_q),
    .A_BIST_WEN  (wen_q),
    .A_BIST_REN  (ren_q),
    .A_BIST_ADDR (addr_q),
    .A_BIST_DIN  (data_q),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
