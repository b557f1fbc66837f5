module octa_chip #(
  parameter int LAGS = 13
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ring_clk,
  input  logic        ring_sel,
  input  logic        ring_in,
  input  logic        link_clk,
  input  logic        link_valid,
  input  logic        link_start,
  input  logic [23:0] link_data,
  output logic        ring_out,
  output logic        link_stall,
  output logic [7:0]  map_data,
  output logic        map_valid
);

  logic        pad_core_clk;
  logic        pad_rst_n;
  logic        pad_test_mode;
  logic        pad_scan_en;
  logic        pad_ring_clk;
  logic        pad_ring_sel;
  logic        pad_ring_in;
  logic        pad_link_clk;
  logic        pad_link_valid;
  logic        pad_link_start;
  logic [23:0] pad_link_data;
  logic        pad_ring_out;
  logic        pad_link_stall;
  logic [7:0]  pad_map_data;
  logic        pad_map_valid;

  // south inputs
  (* keep *) sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(pad_core_clk));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(pad_rst_n));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(pad_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(pad_scan_en));
  (* keep *) sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(pad_ring_clk));
  (* keep *) sg13g2_IOPadIn u_pad_ring_sel (.pad(ring_sel), .p2c(pad_ring_sel));
  (* keep *) sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(pad_ring_in));

  // link inputs
  (* keep *) sg13g2_IOPadIn u_pad_link_clk (.pad(link_clk), .p2c(pad_link_clk));
  (* keep *) sg13g2_IOPadIn u_pad_link_valid (.pad(link_valid), .p2c(pad_link_valid));
  (* keep *) sg13g2_IOPadIn u_pad_link_start (.pad(link_start), .p2c(pad_link_start));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_0 (.pad(link_data[0]), .p2c(pad_link_data[0]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_1 (.pad(link_data[1]), .p2c(pad_link_data[1]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_2 (.pad(link_data[2]), .p2c(pad_link_data[2]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_3 (.pad(link_data[3]), .p2c(pad_link_data[3]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_4 (.pad(link_data[4]), .p2c(pad_link_data[4]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_5 (.pad(link_data[5]), .p2c(pad_link_data[5]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_6 (.pad(link_data[6]), .p2c(pad_link_data[6]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_7 (.pad(link_data[7]), .p2c(pad_link_data[7]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_8 (.pad(link_data[8]), .p2c(pad_link_data[8]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_9 (.pad(link_data[9]), .p2c(pad_link_data[9]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_10 (.pad(link_data[10]), .p2c(pad_link_data[10]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_11 (.pad(link_data[11]), .p2c(pad_link_data[11]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_12 (.pad(link_data[12]), .p2c(pad_link_data[12]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_13 (.pad(link_data[13]), .p2c(pad_link_data[13]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_14 (.pad(link_data[14]), .p2c(pad_link_data[14]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_15 (.pad(link_data[15]), .p2c(pad_link_data[15]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_16 (.pad(link_data[16]), .p2c(pad_link_data[16]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_17 (.pad(link_data[17]), .p2c(pad_link_data[17]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_18 (.pad(link_data[18]), .p2c(pad_link_data[18]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_19 (.pad(link_data[19]), .p2c(pad_link_data[19]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_20 (.pad(link_data[20]), .p2c(pad_link_data[20]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_21 (.pad(link_data[21]), .p2c(pad_link_data[21]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_22 (.pad(link_data[22]), .p2c(pad_link_data[22]));
  (* keep *) sg13g2_IOPadIn u_pad_link_data_23 (.pad(link_data[23]), .p2c(pad_link_data[23]));

  // outputs
  (* keep *) sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(pad_ring_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_link_stall (.pad(link_stall), .c2p(pad_link_stall));
  (* keep *) sg13g2_IOPadOut16mA u_pad_map_data_0 (.pad(map_data[0]), .c2p(pad_map_data[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_map_data_1 (.pad(map_data[1]), .c2p(pad_map_data[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_map_data_2 (.pad(map_data[2]), .c2p(pad_map_data[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_map_data_3 (.pad(map_data[3]), .c2p(pad_map_data[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_map_data_4 (.pad(map_data[4]), .c2p(pad_map_data[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_map_data_5 (.pad(map_data[5]), .c2p(pad_map_data[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_map_data_6 (.pad(map_data[6]), .c2p(pad_map_data[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_map_data_7 (.pad(map_data[7]), .c2p(pad_map_data[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_map_valid (.pad(map_valid), .c2p(pad_map_valid));

  // supply pads, joined to the rings by the flow
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  octa_core #(
    .LAGS (LAGS)
  ) u_core (
    .core_clk   (pad_core_clk),
    .rst_n      (pad_rst_n),
    .test_mode  (pad_test_mode),
    .scan_en    (pad_scan_en),
    .ring_clk   (pad_ring_clk),
    .ring_sel   (pad_ring_sel),
    .ring_in    (pad_ring_in),
    .link_clk   (pad_link_clk),
    .link_valid (pad_link_valid),
    .link_start (pad_link_start),
    .link_data  (pad_link_data),
    .ring_out   (pad_ring_out),
    .link_stall (pad_link_stall),
    .map_data   (pad_map_data),
    .map_valid  (pad_map_valid)
  );

endmodule
