// Memory BIST: March C- on the BIST ports of all eight macros, then a port B read pass on the data banks.
module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [3:0]   inject,
  output logic         busy,
  output logic         done,
  output logic [7:0]   pass,
  output logic         bist_enable,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic         bist_port_b,
  output logic [9:0]   bist_addr,
  output logic [63:0]  bist_data,
  input  logic [127:0] data_dout,
  input  logic [255:0] conn_dout
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,  // quiet cycle before BIST_EN
    RUN,    // one operation per cycle
    FLUSH,  // last reads are compared
    LEAVE   // quiet cycle after BIST_EN
  } bist_state_t;

  logic        bist_clk;
  bist_state_t state;
  logic [2:0]  element;
  logic        second;     // second operation of a read-write element
  logic [9:0]  address;
  logic [1:0]  drain;
  logic        value;      // solid data of the operation on the bus
  logic        patterned;  // the operation on the bus carries the address pattern
  logic [3:0]  inject_q;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  // Every bit of the pattern is an address bit or its inverse, so the port B pass sees both
  // values on every data line and a word from a wrong address.
  function automatic logic [63:0] address_pattern(logic [9:0] location);
    return {~location[3:0], location, ~location, location, ~location, location, ~location};
  endfunction

  // MARCH SEQUENCE

  logic two_ops;
  logic downward;
  logic read_value;
  logic op_read;
  logic op_value;
  logic last_address;
  logic next_downward;

  // Elements 0 to 5 are March C- on port A: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  // Element 6 writes the address pattern on port A and element 7 reads it back on port B.
  assign two_ops = element >= 3'd1 && element <= 3'd4;
  assign downward = element == 3'd3 || element == 3'd4;
  assign next_downward = element == 3'd2 || element == 3'd3;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign op_read = two_ops ? !second : (element != 3'd0 && element != 3'd6);
  assign op_value = (two_ops && second) ? !read_value : read_value;
  assign last_address = downward ? address == 10'd0 : address == 10'd1023;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      inject_q <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      drain <= '0;
      bist_enable <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_port_b <= 1'b0;
      bist_addr <= '0;
      value <= 1'b0;
      patterned <= 1'b0;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            busy <= 1'b1;
            done <= 1'b0;
            inject_q <= inject;
            element <= '0;
            second <= 1'b0;
            address <= '0;
            bist_port_b <= 1'b0;
          end
        end
        ENTER: begin
          state <= RUN;
          bist_enable <= 1'b1;
        end
        RUN: begin
          bist_men <= 1'b1;
          bist_wen <= !op_read;
          bist_ren <= op_read;
          bist_addr <= address;
          value <= op_value;
          patterned <= element >= 3'd6;
          // Element 6 only writes, so no port A read is in flight when the port changes
          bist_port_b <= element == 3'd7;
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= downward ? address - 10'd1 : address + 10'd1;
            end else begin
              element <= element + 3'd1;
              address <= next_downward ? 10'd1023 : 10'd0;
              drain <= '0;
              if (element == 3'd7)
                state <= FLUSH;
            end
          end
        end
        FLUSH: begin
          drain <= drain + 2'd1;
          if (drain == 2'd3) begin
            state <= LEAVE;
            bist_enable <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
          bist_port_b <= 1'b0;
        end
      endcase
    end
  end

  assign bist_data = patterned ? address_pattern(bist_addr) : {64{value}};

  // COMPARE

  // Read data is registered at the macros three cycles after the operation leaves here
  logic [3:1]  check;
  logic [3:1]  expect_value;
  logic [3:1]  expect_pattern;
  logic [9:0]  expect_address [1:3];
  logic [63:0] expected;
  logic [7:0]  inject_hit;
  logic [7:0]  mismatch;
  logic [7:0]  fail;

  assign expected = expect_pattern[3] ? address_pattern(expect_address[3]) : {64{expect_value[3]}};

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      inject_hit[macro] = inject_q[3] && inject_q[2:0] == 3'(macro);
    end
    for (int bank = 0; bank < 4; bank++) begin
      mismatch[bank] = data_dout[32 * bank +: 32] != (expected[31:0] ^ {31'd0, inject_hit[bank]});
    end
    for (int macro = 0; macro < 4; macro++) begin
      mismatch[4 + macro] = conn_dout[64 * macro +: 64] != (expected ^ {63'd0, inject_hit[4 + macro]});
    end
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expect_value <= '0;
      expect_pattern <= '0;
      fail <= '0;
      pass <= '0;
    end else begin
      check <= {check[2:1], bist_men & bist_ren};
      expect_value <= {expect_value[2:1], value};
      expect_pattern <= {expect_pattern[2:1], patterned};
      if (state == IDLE && start) begin
        fail <= '0;
        pass <= '0;
      end else if (check[3]) begin
        fail <= fail | mismatch;
      end
      if (state == LEAVE)
        pass <= ~fail;
    end
  end

  always_ff @(posedge bist_clk) begin
    expect_address[1] <= bist_addr;
    expect_address[2] <= expect_address[1];
    expect_address[3] <= expect_address[2];
  end

endmodule
