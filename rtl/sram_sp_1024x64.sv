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
  input  logic [3:0]  read_lanes,  // 16-bit quarters of DOUT wanted by a read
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
  logic        bist_any;
  logic [3:0]  lanes_q;
  logic [3:0]  lanes_read;
  logic [9:0]  addr_q;
  logic [63:0] data_q;
  logic [63:0] mask_q;
  logic [63:0] dout_macro;

  assign bist_any = bist_enable | bist_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (men | men_q | read_q | bist_any),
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
      lanes_read <= '0;
    end else begin
      men_q <= men;
      wen_q <= wen;
      ren_q <= ren;
      read_q <= men_q & ren_q;
      bist_q <= bist_enable;
      lanes_read <= (men_q & ren_q) ? lanes_q : '0;
    end
  end

  // The address, data and DOUT registers sit under gates of their own below the macro clock and
  // load only for the access that uses them. Outside BIST they hold between accesses, which the
  // macro ignores while MEN is low. In BIST every one loads at every edge, as the macro clock does.

  logic address_clk;
  logic write_clk;

  clock_gate u_address_gate (
    .clk         (macro_clk),
    .enable      (men | bist_any),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    addr_q <= addr;
    lanes_q <= read_lanes;
  end

  clock_gate u_write_gate (
    .clk         (macro_clk),
    .enable      ((men & wen) | bist_any),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    data_q <= data;
    mask_q <= mask;
  end

  // DOUT holds between reads, so a quarter that no read wants keeps its last value
  for (genvar lane = 0; lane < 4; lane++) begin : g_dout
    logic        read_clk;
    logic [15:0] dout_q;

    clock_gate u_read_gate (
      .clk         (macro_clk),
      .enable      (lanes_read[lane] | bist_any),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      dout_q <= dout_macro[16 * lane +: 16];
    end

    assign dout[16 * lane +: 16] = dout_q;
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
