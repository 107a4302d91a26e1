// Register file, stream enables, connection writes, block fill, page swap and BIST start.
module registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // SPI bridge
  input  logic         register_write,
  input  logic [6:0]   register_address,
  input  logic [15:0]  register_write_data,
  output logic [15:0]  register_read_data,

  // Streams
  output logic [31:0]  rx_enable,            // applied at the engine frame boundary
  output logic [31:0]  tx_enable,
  output logic         enable_toggle,
  output logic [95:0]  bit_delay,            // stream i in bits 3i+2:3i
  output logic [31:0]  bit_delay_nonzero,
  input  logic         frame_boundary,
  input  logic         strobe_multiframe,
  input  logic         engine_busy,
  input  logic         writer_busy,
  input  logic         c16i_busy,            // raw, from the c16i side

  // Connection memory
  output logic         active_page,
  output logic         conn_write,
  output logic [7:0]   conn_write_slot,
  output logic [2:0]   conn_write_group,
  output logic [63:0]  conn_write_data,
  output logic [63:0]  conn_write_mask,      // 1 = bit written
  input  logic         conn_write_busy,

  // BIST
  output logic         bist_start,
  output logic [3:0]   bist_inject,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [7:0]   bist_pass
);

  // ADDRESSES

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h03;
  localparam logic [6:0] ADDR_BIST_CONFIG = 7'h04;
  localparam logic [6:0] ADDR_RX_ENABLE_L = 7'h08;
  localparam logic [6:0] ADDR_RX_ENABLE_H = 7'h09;
  localparam logic [6:0] ADDR_TX_ENABLE_L = 7'h0A;
  localparam logic [6:0] ADDR_TX_ENABLE_H = 7'h0B;
  localparam logic [3:0] ADDR_BIT_DELAY = 4'h2;        // 0x10 to 0x17, upper four bits
  localparam logic [6:0] ADDR_CONN_ADDR = 7'h20;
  localparam logic [6:0] ADDR_CONN_DATA = 7'h21;
  localparam logic [6:0] ADDR_FILL_DATA = 7'h22;
  localparam logic [6:0] ADDR_FILL_MODE = 7'h23;

  localparam logic [15:0] CHIP_ID = 16'h7510;
  localparam logic [10:0] FILL_LAST = 11'd2047;

  // STATE

  logic [31:0] rx_request;
  logic [31:0] tx_request;
  logic [4:0]  conn_stream;
  logic [7:0]  conn_slot;
  logic [15:0] fill_data;
  logic [1:0]  fill_mode;
  logic [3:0]  bist_config;
  logic        swap_pending;
  logic        fill_busy;
  logic [10:0] fill_count;            // {slot, group}
  logic [15:0] fill_entry;            // FILL_DATA and FILL_MODE taken at the start
  logic [1:0]  fill_xor;
  logic        write_refused;
  logic        bist_refused;
  logic        c16i_busy_sync;

  // C16I BUSY

  synchronizer #(.WIDTH(1)) u_c16i_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (c16i_busy),
    .q     (c16i_busy_sync)
  );

  // WRITE DECODE

  logic write_control;
  logic write_rx_low;
  logic write_rx_high;
  logic write_tx_low;
  logic write_tx_high;
  logic write_enables;
  logic write_bit_delay;
  logic write_conn_addr;
  logic write_conn_data;
  logic write_fill_data;
  logic write_fill_mode;
  logic write_bist_config;

  assign write_control = register_write & (register_address == ADDR_CONTROL);
  assign write_rx_low = register_write & (register_address == ADDR_RX_ENABLE_L);
  assign write_rx_high = register_write & (register_address == ADDR_RX_ENABLE_H);
  assign write_tx_low = register_write & (register_address == ADDR_TX_ENABLE_L);
  assign write_tx_high = register_write & (register_address == ADDR_TX_ENABLE_H);
  assign write_enables = write_rx_low | write_rx_high | write_tx_low | write_tx_high;
  assign write_bit_delay = register_write & (register_address[6:3] == ADDR_BIT_DELAY);
  assign write_conn_addr = register_write & (register_address == ADDR_CONN_ADDR);
  assign write_conn_data = register_write & (register_address == ADDR_CONN_DATA);
  assign write_fill_data = register_write & (register_address == ADDR_FILL_DATA);
  assign write_fill_mode = register_write & (register_address == ADDR_FILL_MODE);
  assign write_bist_config = register_write & (register_address == ADDR_BIST_CONFIG);

  logic request_swap;
  logic request_bist;
  logic request_fill;
  logic request_clear;

  assign request_swap = write_control & register_write_data[0];
  assign request_bist = write_control & register_write_data[1];
  assign request_fill = write_control & register_write_data[2];
  assign request_clear = write_control & register_write_data[8];

  // ACCEPT AND REFUSE

  logic bist_active;
  logic conn_blocked;
  logic conn_write_unfinished;
  logic bist_ready;

  assign bist_active = bist_start | bist_busy;
  assign conn_blocked = swap_pending | fill_busy | bist_active;
  assign conn_write_unfinished = conn_write | conn_write_busy;

  assign bist_ready = ~(|rx_request) & ~(|tx_request) & ~(|rx_enable) & ~(|tx_enable) & ~c16i_busy_sync
                    & ~fill_busy & ~conn_write_unfinished & ~swap_pending & ~engine_busy & ~writer_busy
                    & ~bist_active;

  logic conn_data_accept;
  logic fill_accept;
  logic swap_accept;
  logic bist_accept;

  assign conn_data_accept = write_conn_data & ~conn_blocked;
  assign fill_accept = request_fill & ~conn_blocked;
  assign swap_accept = request_swap & ~bist_active & ~swap_pending;

  // A start in the same write as a fill or swap is refused, because that work is pending from this cycle on
  assign bist_accept = request_bist & bist_ready & ~request_fill & ~request_swap;

  // Bit delays of streams whose requested or applied input enable is set are kept
  logic [2:0]  delay_group;
  logic [3:0]  delay_field_refused;
  logic [3:0]  delay_field_accept;

  assign delay_group = register_address[2:0];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      delay_field_refused[m] = rx_request[{delay_group, 2'(m)}] | rx_enable[{delay_group, 2'(m)}];
      delay_field_accept[m] = write_bit_delay & ~delay_field_refused[m];
    end
  end

  logic write_refuse_now;

  assign write_refuse_now = (write_conn_data & conn_blocked)
                          | (request_fill & conn_blocked)
                          | (request_swap & bist_active)
                          | (write_enables & bist_active)
                          | (write_bit_delay & (|delay_field_refused));

  // REGISTER FILE CLOCK

  logic file_clk;

  clock_gate u_file_gate (
    .clk         (clk),
    .enable      (register_write | frame_boundary | fill_busy | bist_start),
    .test_enable (test_mode),
    .gated_clk   (file_clk)
  );

  // SPI REGISTERS

  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_request <= '0;
      tx_request <= '0;
      bit_delay <= '0;
      conn_stream <= '0;
      conn_slot <= '0;
      fill_data <= '0;
      fill_mode <= '0;
      bist_config <= '0;
    end else begin
      if (write_rx_low & ~bist_active) begin
        rx_request[15:0] <= register_write_data;
      end
      if (write_rx_high & ~bist_active) begin
        rx_request[31:16] <= register_write_data;
      end
      if (write_tx_low & ~bist_active) begin
        tx_request[15:0] <= register_write_data;
      end
      if (write_tx_high & ~bist_active) begin
        tx_request[31:16] <= register_write_data;
      end
      // Every stream is written at a fixed slice. Synthesis writes a slice at a variable offset
      // out as a part-select from a negative base, which the simulator evaluates wrongly.
      for (int i = 0; i < 32; i++) begin
        if (delay_field_accept[i % 4] && delay_group == 3'(i / 4)) begin
          bit_delay[3 * i +: 3] <= register_write_data[4 * (i % 4) +: 3];
        end
      end
      if (write_conn_addr) begin
        {conn_stream, conn_slot} <= register_write_data[12:0];
      end else if (conn_data_accept) begin
        {conn_stream, conn_slot} <= {conn_stream, conn_slot} + 13'd1;
      end
      if (write_fill_data) begin
        fill_data <= register_write_data;
      end
      if (write_fill_mode) begin
        fill_mode <= register_write_data[1:0];
      end
      if (write_bist_config) begin
        bist_config <= register_write_data[3:0];
      end
    end
  end

  // APPLIED ENABLES

  logic enables_apply;
  logic enables_change;

  // A request written in the boundary cycle itself waits for the next boundary
  assign enables_apply = frame_boundary & ~bist_active;
  assign enables_change = (rx_request != rx_enable) | (tx_request != tx_enable);

  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= '0;
      tx_enable <= '0;
      enable_toggle <= 1'b0;
    end else if (enables_apply) begin
      rx_enable <= rx_request;
      tx_enable <= tx_request;
      if (enables_change) begin
        enable_toggle <= ~enable_toggle;
      end
    end
  end

  // PAGE SWAP

  logic swap_apply;

  assign swap_apply = frame_boundary & strobe_multiframe & swap_pending & ~fill_busy & ~conn_write_unfinished;

  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      active_page <= 1'b0;
    end else if (swap_apply) begin
      swap_pending <= 1'b0;
      active_page <= ~active_page;
    end else if (swap_accept) begin
      swap_pending <= 1'b1;
    end
  end

  // BLOCK FILL

  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_count <= '0;
      fill_entry <= '0;
      fill_xor <= '0;
    end else if (fill_accept) begin
      fill_busy <= 1'b1;
      fill_count <= '0;
      fill_entry <= fill_data;
      fill_xor <= fill_mode;
    end else if (fill_busy) begin
      fill_count <= fill_count + 11'd1;
      if (fill_count == FILL_LAST) begin
        fill_busy <= 1'b0;
      end
    end
  end

  logic [7:0]  fill_slot;
  logic [2:0]  fill_group;
  logic [63:0] fill_word;

  assign fill_slot = fill_count[10:3];
  assign fill_group = fill_count[2:0];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      fill_word[16 * m +: 16] = fill_entry
                              ^ {3'b000, fill_xor[0] ? {fill_group, 2'(m)} : 5'd0, fill_xor[1] ? fill_slot : 8'd0};
    end
  end

  // CONNECTION WRITE PORT

  assign conn_write = fill_busy | conn_data_accept;
  assign conn_write_slot = fill_busy ? fill_slot : conn_slot;
  assign conn_write_group = fill_busy ? fill_group : conn_stream[4:2];
  assign conn_write_data = fill_busy ? fill_word : {4{register_write_data}};
  assign conn_write_mask = fill_busy ? {64{1'b1}} : {48'd0, 16'hFFFF} << (16 * conn_stream[1:0]);

  // BIST START AND STICKY BITS

  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      write_refused <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_start <= bist_accept;
      write_refused <= (write_refused & ~request_clear) | write_refuse_now;
      bist_refused <= (bist_refused & ~request_clear) | (request_bist & ~bist_accept);
    end
  end

  assign bist_inject = bist_config;

  // STREAM OUTPUTS

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      bit_delay_nonzero[i] = |bit_delay[3 * i +: 3];
    end
  end

  // READ MUX

  logic [15:0] status;
  logic [15:0] delay_read;

  assign status = {8'd0,
                   (|rx_enable) | (|tx_enable) | c16i_busy_sync,
                   write_refused,
                   bist_refused,
                   bist_done,
                   bist_active,
                   fill_busy,
                   active_page,
                   swap_pending};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      delay_read[4 * m +: 4] = {1'b0, bit_delay[3 * {delay_group, 2'(m)} +: 3]};
    end
  end

  always_comb begin
    register_read_data = '0;
    if (register_address[6:3] == ADDR_BIT_DELAY) begin
      register_read_data = delay_read;
    end else begin
      case (register_address)
        ADDR_ID:          register_read_data = CHIP_ID;
        ADDR_STATUS:      register_read_data = status;
        ADDR_BIST_RESULT: register_read_data = {8'd0, bist_pass};
        ADDR_BIST_CONFIG: register_read_data = {12'd0, bist_config};
        ADDR_RX_ENABLE_L: register_read_data = rx_request[15:0];
        ADDR_RX_ENABLE_H: register_read_data = rx_request[31:16];
        ADDR_TX_ENABLE_L: register_read_data = tx_request[15:0];
        ADDR_TX_ENABLE_H: register_read_data = tx_request[31:16];
        ADDR_CONN_ADDR:   register_read_data = {3'd0, conn_stream, conn_slot};
        ADDR_FILL_DATA:   register_read_data = fill_data;
        ADDR_FILL_MODE:   register_read_data = {14'd0, fill_mode};
        default:          register_read_data = '0;
      endcase
    end
  end

endmodule
