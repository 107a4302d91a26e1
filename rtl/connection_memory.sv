// Connection memory: active and shadow pages of connection entries in four single-port macros.
module connection_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         active_page,
  input  logic         read,
  input  logic [7:0]   read_slot,
  input  logic [2:0]   read_group,
  input  logic [3:0]   read_lanes,  // entries of the read word that the engine will use
  output logic [63:0]  read_data,
  input  logic         write,
  input  logic [7:0]   write_slot,
  input  logic [2:0]   write_group,
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_mask,
  output logic         write_busy,
  input  logic         bist_enable,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [9:0]   bist_addr,
  input  logic [63:0]  bist_data,
  output logic [255:0] bist_dout
);

  // MACRO REQUESTS

  logic [1:0] read_macro;
  logic [1:0] write_macro;
  logic [9:0] read_addr;
  logic [9:0] write_addr;

  // Reads go to the active page and writes to the other one, so the two never meet on a macro
  assign read_macro = {active_page, read_slot[7]};
  assign write_macro = {!active_page, write_slot[7]};
  assign read_addr = {read_slot[6:0], read_group};
  assign write_addr = {write_slot[6:0], write_group};

  logic [3:0] men;
  logic [3:0] wen;
  logic [3:0] ren;
  logic [9:0] addr [4];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      if (bist_enable) begin
        men[macro] = bist_men;
        wen[macro] = bist_wen;
        ren[macro] = bist_ren;
        addr[macro] = bist_addr;
      end else begin
        wen[macro] = write & (write_macro == 2'(macro));
        ren[macro] = read & (read_macro == 2'(macro));
        men[macro] = wen[macro] | ren[macro];
        addr[macro] = wen[macro] ? write_addr : read_addr;
      end
    end
  end

  logic [63:0] data;

  assign data = bist_enable ? bist_data : write_data;

  // MACROS

  logic [63:0] dout [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sram_sp_1024x64 u_macro (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .bist_enable (bist_enable),
      .men         (men[macro]),
      .wen         (wen[macro]),
      .ren         (ren[macro]),
      .addr        (addr[macro]),
      .data        (data),
      .mask        (write_mask),
      .read_lanes  (read_lanes),
      .dout        (dout[macro])
    );

    assign bist_dout[64 * macro +: 64] = dout[macro];
  end

  // READ SELECT AND WRITE TRACKING

  logic       select_clk;
  logic       read_q1;
  logic       read_q2;
  logic [1:0] macro_q1;
  logic [1:0] macro_q2;
  logic [1:0] macro_out;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read | read_q1 | read_q2 | write | write_busy),
    .test_enable (test_mode),
    .gated_clk   (select_clk)
  );

  // write_busy covers the cycle in which an accepted write sits in the pin registers
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      macro_q1 <= '0;
      macro_q2 <= '0;
      macro_out <= '0;
      write_busy <= 1'b0;
    end else begin
      read_q1 <= read;
      read_q2 <= read_q1;
      macro_q1 <= read_macro;
      macro_q2 <= macro_q1;
      if (read_q2)
        macro_out <= macro_q2;
      write_busy <= write;
    end
  end

  assign read_data = dout[macro_out];

endmodule
