// Brookite-TSI chip: the pad ring around the core.
module brookite #(
  parameter int FIFO_DEPTH = 8
) (
  input  wire [31:0] sti,
  input  wire        c16i,
  input  wire        fpi,
  input  wire        mfi,
  input  wire        clk,
  input  wire        rst_n,
  output wire [31:0] sto,
  output wire        c16o,
  output wire        fpo,
  input  wire        sclk,
  input  wire        cs_n,
  input  wire        mosi,
  output wire        miso,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        ode
);

  // CORE SIDE OF THE PADS

  wire [31:0] core_sti;
  wire        core_c16i;
  wire        core_fpi;
  wire        core_mfi;
  wire        core_clk;
  wire        core_rst_n;
  wire        core_sclk;
  wire        core_cs_n;
  wire        core_mosi;
  wire        core_test_mode;
  wire        core_scan_en;
  wire        core_ode;
  wire [31:0] sto_data;
  wire [31:0] sto_enable;
  wire        c16o_data;
  wire        c16o_enable;
  wire        fpo_data;
  wire        fpo_enable;
  wire        miso_data;
  wire        miso_enable;

  // WEST

  pad_in u_pad_w_sti0 (.pad (sti[0]), .p2c (core_sti[0]));
  pad_in u_pad_w_sti1 (.pad (sti[1]), .p2c (core_sti[1]));
  pad_in u_pad_w_sti2 (.pad (sti[2]), .p2c (core_sti[2]));
  pad_in u_pad_w_sti3 (.pad (sti[3]), .p2c (core_sti[3]));
  pad_in u_pad_w_sti4 (.pad (sti[4]), .p2c (core_sti[4]));
  pad_in u_pad_w_sti5 (.pad (sti[5]), .p2c (core_sti[5]));
  pad_in u_pad_w_sti6 (.pad (sti[6]), .p2c (core_sti[6]));
  pad_in u_pad_w_sti7 (.pad (sti[7]), .p2c (core_sti[7]));
  pad_in u_pad_w_sti8 (.pad (sti[8]), .p2c (core_sti[8]));
  pad_in u_pad_w_sti9 (.pad (sti[9]), .p2c (core_sti[9]));
  (* keep *) pad_iovdd u_pad_w_iovdd ();
  (* keep *) pad_vdd u_pad_w_vdd ();
  (* keep *) pad_vss u_pad_w_vss ();
  (* keep *) pad_iovss u_pad_w_iovss ();
  pad_in u_pad_w_sti10 (.pad (sti[10]), .p2c (core_sti[10]));
  pad_in u_pad_w_sti11 (.pad (sti[11]), .p2c (core_sti[11]));
  pad_in u_pad_w_sti12 (.pad (sti[12]), .p2c (core_sti[12]));
  pad_in u_pad_w_sti13 (.pad (sti[13]), .p2c (core_sti[13]));
  pad_in u_pad_w_sti14 (.pad (sti[14]), .p2c (core_sti[14]));
  pad_in u_pad_w_sti15 (.pad (sti[15]), .p2c (core_sti[15]));
  pad_in u_pad_w_sti16 (.pad (sti[16]), .p2c (core_sti[16]));
  pad_in u_pad_w_sti17 (.pad (sti[17]), .p2c (core_sti[17]));
  pad_in u_pad_w_sti18 (.pad (sti[18]), .p2c (core_sti[18]));
  pad_in u_pad_w_sti19 (.pad (sti[19]), .p2c (core_sti[19]));

  // NORTH

  pad_in u_pad_n_sti20 (.pad (sti[20]), .p2c (core_sti[20]));
  pad_in u_pad_n_sti21 (.pad (sti[21]), .p2c (core_sti[21]));
  pad_in u_pad_n_sti22 (.pad (sti[22]), .p2c (core_sti[22]));
  pad_in u_pad_n_sti23 (.pad (sti[23]), .p2c (core_sti[23]));
  pad_in u_pad_n_sti24 (.pad (sti[24]), .p2c (core_sti[24]));
  pad_in u_pad_n_sti25 (.pad (sti[25]), .p2c (core_sti[25]));
  pad_in u_pad_n_fpi (.pad (fpi), .p2c (core_fpi));
  pad_in u_pad_n_mfi (.pad (mfi), .p2c (core_mfi));
  pad_in u_pad_n_c16i (.pad (c16i), .p2c (core_c16i));
  (* keep *) pad_iovdd u_pad_n_iovdd ();
  (* keep *) pad_vdd u_pad_n_vdd ();
  (* keep *) pad_vss u_pad_n_vss ();
  (* keep *) pad_iovss u_pad_n_iovss ();
  pad_in u_pad_n_clk (.pad (clk), .p2c (core_clk));
  pad_in u_pad_n_rst_n (.pad (rst_n), .p2c (core_rst_n));
  pad_in u_pad_n_sti26 (.pad (sti[26]), .p2c (core_sti[26]));
  pad_in u_pad_n_sti27 (.pad (sti[27]), .p2c (core_sti[27]));
  pad_in u_pad_n_sti28 (.pad (sti[28]), .p2c (core_sti[28]));
  pad_in u_pad_n_sti29 (.pad (sti[29]), .p2c (core_sti[29]));
  pad_in u_pad_n_sti30 (.pad (sti[30]), .p2c (core_sti[30]));
  pad_in u_pad_n_sti31 (.pad (sti[31]), .p2c (core_sti[31]));

  // EAST

  pad_tri u_pad_e_sto0 (.pad (sto[0]), .c2p (sto_data[0]), .c2p_en (sto_enable[0]));
  pad_tri u_pad_e_sto1 (.pad (sto[1]), .c2p (sto_data[1]), .c2p_en (sto_enable[1]));
  pad_tri u_pad_e_sto2 (.pad (sto[2]), .c2p (sto_data[2]), .c2p_en (sto_enable[2]));
  pad_tri u_pad_e_sto3 (.pad (sto[3]), .c2p (sto_data[3]), .c2p_en (sto_enable[3]));
  pad_tri u_pad_e_sto4 (.pad (sto[4]), .c2p (sto_data[4]), .c2p_en (sto_enable[4]));
  pad_tri u_pad_e_sto5 (.pad (sto[5]), .c2p (sto_data[5]), .c2p_en (sto_enable[5]));
  pad_tri u_pad_e_sto6 (.pad (sto[6]), .c2p (sto_data[6]), .c2p_en (sto_enable[6]));
  pad_tri u_pad_e_sto7 (.pad (sto[7]), .c2p (sto_data[7]), .c2p_en (sto_enable[7]));
  pad_tri u_pad_e_sto8 (.pad (sto[8]), .c2p (sto_data[8]), .c2p_en (sto_enable[8]));
  pad_tri u_pad_e_sto9 (.pad (sto[9]), .c2p (sto_data[9]), .c2p_en (sto_enable[9]));
  (* keep *) pad_iovdd u_pad_e_iovdd ();
  (* keep *) pad_vdd u_pad_e_vdd ();
  (* keep *) pad_vss u_pad_e_vss ();
  (* keep *) pad_iovss u_pad_e_iovss ();
  pad_tri u_pad_e_sto10 (.pad (sto[10]), .c2p (sto_data[10]), .c2p_en (sto_enable[10]));
  pad_tri u_pad_e_sto11 (.pad (sto[11]), .c2p (sto_data[11]), .c2p_en (sto_enable[11]));
  pad_tri u_pad_e_sto12 (.pad (sto[12]), .c2p (sto_data[12]), .c2p_en (sto_enable[12]));
  pad_tri u_pad_e_sto13 (.pad (sto[13]), .c2p (sto_data[13]), .c2p_en (sto_enable[13]));
  pad_tri u_pad_e_sto14 (.pad (sto[14]), .c2p (sto_data[14]), .c2p_en (sto_enable[14]));
  pad_tri u_pad_e_sto15 (.pad (sto[15]), .c2p (sto_data[15]), .c2p_en (sto_enable[15]));
  pad_tri u_pad_e_sto16 (.pad (sto[16]), .c2p (sto_data[16]), .c2p_en (sto_enable[16]));
  pad_tri u_pad_e_sto17 (.pad (sto[17]), .c2p (sto_data[17]), .c2p_en (sto_enable[17]));
  pad_tri u_pad_e_sto18 (.pad (sto[18]), .c2p (sto_data[18]), .c2p_en (sto_enable[18]));
  pad_tri u_pad_e_sto19 (.pad (sto[19]), .c2p (sto_data[19]), .c2p_en (sto_enable[19]));

  // SOUTH

  pad_in u_pad_s_sclk (.pad (sclk), .p2c (core_sclk));
  pad_in u_pad_s_cs_n (.pad (cs_n), .p2c (core_cs_n));
  pad_in u_pad_s_mosi (.pad (mosi), .p2c (core_mosi));
  pad_tri u_pad_s_miso (.pad (miso), .c2p (miso_data), .c2p_en (miso_enable));
  pad_in u_pad_s_test_mode (.pad (test_mode), .p2c (core_test_mode));
  pad_in u_pad_s_scan_en (.pad (scan_en), .p2c (core_scan_en));
  pad_in u_pad_s_ode (.pad (ode), .p2c (core_ode));
  pad_tri u_pad_s_c16o (.pad (c16o), .c2p (c16o_data), .c2p_en (c16o_enable));
  pad_tri u_pad_s_fpo (.pad (fpo), .c2p (fpo_data), .c2p_en (fpo_enable));
  (* keep *) pad_iovdd u_pad_s_iovdd ();
  (* keep *) pad_vdd u_pad_s_vdd ();
  (* keep *) pad_vss u_pad_s_vss ();
  (* keep *) pad_iovss u_pad_s_iovss ();
  pad_tri u_pad_s_sto20 (.pad (sto[20]), .c2p (sto_data[20]), .c2p_en (sto_enable[20]));
  pad_tri u_pad_s_sto21 (.pad (sto[21]), .c2p (sto_data[21]), .c2p_en (sto_enable[21]));
  pad_tri u_pad_s_sto22 (.pad (sto[22]), .c2p (sto_data[22]), .c2p_en (sto_enable[22]));
  pad_tri u_pad_s_sto23 (.pad (sto[23]), .c2p (sto_data[23]), .c2p_en (sto_enable[23]));
  pad_tri u_pad_s_sto24 (.pad (sto[24]), .c2p (sto_data[24]), .c2p_en (sto_enable[24]));
  pad_tri u_pad_s_sto25 (.pad (sto[25]), .c2p (sto_data[25]), .c2p_en (sto_enable[25]));
  pad_tri u_pad_s_sto26 (.pad (sto[26]), .c2p (sto_data[26]), .c2p_en (sto_enable[26]));
  pad_tri u_pad_s_sto27 (.pad (sto[27]), .c2p (sto_data[27]), .c2p_en (sto_enable[27]));
  pad_tri u_pad_s_sto28 (.pad (sto[28]), .c2p (sto_data[28]), .c2p_en (sto_enable[28]));
  pad_tri u_pad_s_sto29 (.pad (sto[29]), .c2p (sto_data[29]), .c2p_en (sto_enable[29]));
  pad_tri u_pad_s_sto30 (.pad (sto[30]), .c2p (sto_data[30]), .c2p_en (sto_enable[30]));
  pad_tri u_pad_s_sto31 (.pad (sto[31]), .c2p (sto_data[31]), .c2p_en (sto_enable[31]));

  // CORE

  brookite_core #(.FIFO_DEPTH(FIFO_DEPTH)) u_core (
    .clk         (core_clk),
    .c16i        (core_c16i),
    .rst_n       (core_rst_n),
    .sti         (core_sti),
    .fpi         (core_fpi),
    .mfi         (core_mfi),
    .sclk        (core_sclk),
    .cs_n        (core_cs_n),
    .mosi        (core_mosi),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .ode         (core_ode),
    .sto_data    (sto_data),
    .sto_enable  (sto_enable),
    .c16o_data   (c16o_data),
    .c16o_enable (c16o_enable),
    .fpo_data    (fpo_data),
    .fpo_enable  (fpo_enable),
    .miso_data   (miso_data),
    .miso_enable (miso_enable)
  );

endmodule
