// Data memory: two frame pages of received bytes in four two-port banks.
module data_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         write,
  input  logic [11:0]  write_addr,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_lanes,  // byte lanes of the word that carry enabled streams
  input  logic         read,
  input  logic [11:0]  read_addr,
  output logic [31:0]  read_data,
  input  logic         bist_enable,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic         bist_port_b,
  input  logic [9:0]   bist_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  bist_data,  // upper half serves the connection macros only
  // verilator lint_on UNUSEDSIGNAL
  output logic [127:0] bist_dout
);

  // BANK REQUESTS

  logic [3:0]  a_men;
  logic [3:0]  b_men;
  logic        a_wen;
  logic        a_ren;
  logic [9:0]  a_addr;
  logic [9:0]  b_addr;
  logic [31:0] a_data;

  // Port B takes reads only, so a BIST write aimed at it reaches no bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bist_enable) begin
        a_men[bank] = bist_men & !bist_port_b;
        b_men[bank] = bist_men & bist_ren & bist_port_b;
      end else begin
        a_men[bank] = write & (write_addr[11:10] == 2'(bank));
        b_men[bank] = read & (read_addr[11:10] == 2'(bank));
      end
    end
  end

  assign a_wen = bist_enable ? bist_wen : 1'b1;
  assign a_ren = bist_enable & bist_ren;
  assign a_addr = bist_enable ? bist_addr : write_addr[9:0];
  assign a_data = bist_enable ? bist_data[31:0] : write_data;
  assign b_addr = bist_enable ? bist_addr : read_addr[9:0];

  // BANKS

  logic [31:0] a_dout [4];
  logic [31:0] b_dout [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_dp_1024x32 u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .bist_enable (bist_enable),
      .a_men       (a_men[bank]),
      .a_wen       (a_wen),
      .a_ren       (a_ren),
      .a_addr      (a_addr),
      .a_data      (a_data),
      .a_lanes     (write_lanes),
      .a_dout      (a_dout[bank]),
      .b_men       (b_men[bank]),
      .b_addr      (b_addr),
      .b_dout      (b_dout[bank])
    );

    assign bist_dout[32 * bank +: 32] = bist_port_b ? b_dout[bank] : a_dout[bank];
  end

  // READ SELECT

  logic       select_clk;
  logic       read_q1;
  logic       read_q2;
  logic [1:0] bank_q1;
  logic [1:0] bank_q2;
  logic [1:0] bank_out;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read | read_q1 | read_q2),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      bank_q1 <= '0;
      bank_q2 <= '0;
      bank_out <= '0;
    end else begin
      read_q1 <= read;
      read_q2 <= read_q1;
      bank_q1 <= read_addr[11:10];
      bank_q2 <= bank_q1;
      if (read_q2)
        bank_out <= bank_q2;
    end
  end

  assign read_data = b_dout[bank_out];

  // CHECKS

  always_ff @(posedge clk) begin
    if (write && read) begin
      assert (write_addr != read_addr)
        else $error("data_memory: port A and port B on word %h in one cycle", write_addr);
    end
  end

endmodule
