// Two-port 1024x32 SRAM with registered pins and a gated clock on each port.
module sram_dp_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_enable,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_data,
  input  logic [3:0]  a_lanes,  // byte lanes of A_DIN to load for a write
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic [9:0]  b_addr,
  output logic [31:0] b_dout
);

  // Functional and BIST pins of a port share one set of pin registers, so the BIST also
  // covers those registers and each pin pair needs its hold repair only once. Port B only
  // reads, so its write pins are tied off.

  // The address, data and DOUT registers of a port sit under gates of their own below the port
  // clock and load only for the access that uses them. Outside BIST they hold between accesses,
  // which the macro ignores while MEN is low. In BIST they load at every edge of the port clock.

  // PORT A

  logic        a_clk;
  logic        a_men_q;
  logic        a_wen_q;
  logic        a_ren_q;
  logic        a_read_q;  // read at the last edge, DOUT is captured at this one
  logic        a_bist_q;
  logic        a_bist_any;
  logic        a_request_clk;
  logic        a_read_clk;
  logic [9:0]  a_addr_q;
  logic [31:0] a_data_q;
  logic [31:0] a_dout_macro;

  assign a_bist_any = bist_enable | a_bist_q;

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (a_men | a_men_q | a_read_q | a_bist_any),
    .test_enable (test_mode),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
      a_read_q <= 1'b0;
      a_bist_q <= 1'b0;
    end else begin
      a_men_q <= a_men;
      a_wen_q <= a_wen;
      a_ren_q <= a_ren;
      a_read_q <= a_men_q & a_ren_q;
      a_bist_q <= bist_enable;
    end
  end

  clock_gate u_request_gate_a (
    .clk         (a_clk),
    .enable      (a_men | a_bist_any),
    .test_enable (test_mode),
    .gated_clk   (a_request_clk)
  );

  always_ff @(posedge a_request_clk) begin
    a_addr_q <= a_addr;
  end

  // A byte lane that no enabled stream uses keeps its last value and writes it again
  for (genvar lane = 0; lane < 4; lane++) begin : g_data
    logic       data_clk;
    logic [7:0] data_q;

    clock_gate u_gate (
      .clk         (a_clk),
      .enable      ((a_men & a_lanes[lane]) | a_bist_any),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= a_data[8 * lane +: 8];
    end

    assign a_data_q[8 * lane +: 8] = data_q;
  end

  // Port A reads only in BIST
  clock_gate u_read_gate_a (
    .clk         (a_clk),
    .enable      (a_read_q | a_bist_any),
    .test_enable (test_mode),
    .gated_clk   (a_read_clk)
  );

  always_ff @(posedge a_read_clk) begin
    a_dout <= a_dout_macro;
  end

  // PORT B

  logic        b_clk;
  logic        b_men_q;
  logic        b_read_q;
  logic        b_bist_q;
  logic        b_bist_any;
  logic        b_request_clk;
  logic        b_read_clk;
  logic [9:0]  b_addr_q;
  logic [31:0] b_dout_macro;

  assign b_bist_any = bist_enable | b_bist_q;

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (b_men | b_men_q | b_read_q | b_bist_any),
    .test_enable (test_mode),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_men_q <= 1'b0;
      b_read_q <= 1'b0;
      b_bist_q <= 1'b0;
    end else begin
      b_men_q <= b_men;
      b_read_q <= b_men_q;
      b_bist_q <= bist_enable;
    end
  end

  clock_gate u_request_gate_b (
    .clk         (b_clk),
    .enable      (b_men | b_bist_any),
    .test_enable (test_mode),
    .gated_clk   (b_request_clk)
  );

  always_ff @(posedge b_request_clk) begin
    b_addr_q <= b_addr;
  end

  clock_gate u_read_gate_b (
    .clk         (b_clk),
    .enable      (b_read_q | b_bist_any),
    .test_enable (test_mode),
    .gated_clk   (b_read_clk)
  );

  always_ff @(posedge b_read_clk) begin
    b_dout <= b_dout_macro;
  end

  // MACRO

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men_q),
    .A_WEN       (a_wen_q),
    .A_REN       (a_ren_q),
    .A_ADDR      (a_addr_q),
    .A_DIN       (a_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_macro),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (a_bist_q),
    .A_BIST_MEN  (a_men_q),
    .A_BIST_WEN  (a_wen_q),
    .A_BIST_REN  (a_ren_q),
    .A_BIST_ADDR (a_addr_q),
    .A_BIST_DIN  (a_data_q),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men_q),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr_q),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout_macro),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (b_bist_q),
    .B_BIST_MEN  (b_men_q),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (b_addr_q),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
