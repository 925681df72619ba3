`include "nerine_config.vh"

module nerine #(
  parameter LANES = `NERINE_LANES
) (
  input  wire [15:0] adc_data,
  input  wire        adc_frame,
  input  wire        adc_clk,
  input  wire [3:0]  dl_data,
  input  wire        dl_strobe,
  input  wire        dl_clk,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  strap,
  output wire [7:0]  ul_data,
  output wire        ul_valid,
  output wire        ul_clk
);

  wire [15:0] core_adc_data;
  wire        core_adc_frame;
  wire        core_adc_clk;
  wire [3:0]  core_dl_data;
  wire        core_dl_strobe;
  wire        core_dl_clk;
  wire        core_core_clk;
  wire        core_rst_n;
  wire        core_test_mode;
  wire        core_scan_en;
  wire [3:0]  core_strap;
  wire [7:0]  core_ul_data;
  wire        core_ul_valid;
  wire        core_ul_clk;
  wire [7:0]  pad_ul_data;
  wire        pad_ul_valid;

  nerine_core #(
    .LANES(LANES)
  ) u_core (
    .core_clk   (core_core_clk),
    .adc_clk_pin(core_adc_clk),
    .dl_clk_pin (core_dl_clk),
    .rst_n      (core_rst_n),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .strap      (core_strap),
    .adc_data   (core_adc_data),
    .adc_frame  (core_adc_frame),
    .dl_data    (core_dl_data),
    .dl_strobe  (core_dl_strobe),
    .ul_data    (core_ul_data),
    .ul_valid   (core_ul_valid),
    .ul_clk     (core_ul_clk)
  );

  // Uplink data and valid leave through a fixed delay, so that at the pins they change after the
  // forwarded ul_clk edge that launched them at every corner. Without it the data's pad edge
  // overtakes the clock's at the fast corner.
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_ul_data_delay
      output_delay u_delay (
        .in (core_ul_data[index]),
        .out(pad_ul_data[index])
      );
    end
  endgenerate

  output_delay u_ul_valid_delay (
    .in (core_ul_valid),
    .out(pad_ul_valid)
  );

  // west pads, south to north
  (* keep *)
  sg13g2_IOPadIOVss u_pad_w00_iovss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_w01_iovdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_w02_vss ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_w03_vdd ();

  sg13g2_IOPadIn u_pad_w04_adc_data0 (
    .pad(adc_data[0]),
    .p2c(core_adc_data[0])
  );

  sg13g2_IOPadIn u_pad_w05_adc_data1 (
    .pad(adc_data[1]),
    .p2c(core_adc_data[1])
  );

  sg13g2_IOPadIn u_pad_w06_adc_data2 (
    .pad(adc_data[2]),
    .p2c(core_adc_data[2])
  );

  sg13g2_IOPadIn u_pad_w07_adc_data3 (
    .pad(adc_data[3]),
    .p2c(core_adc_data[3])
  );

  sg13g2_IOPadIn u_pad_w08_adc_data4 (
    .pad(adc_data[4]),
    .p2c(core_adc_data[4])
  );

  sg13g2_IOPadIn u_pad_w09_adc_data5 (
    .pad(adc_data[5]),
    .p2c(core_adc_data[5])
  );

  sg13g2_IOPadIn u_pad_w10_adc_data6 (
    .pad(adc_data[6]),
    .p2c(core_adc_data[6])
  );

  sg13g2_IOPadIn u_pad_w11_adc_data7 (
    .pad(adc_data[7]),
    .p2c(core_adc_data[7])
  );

  sg13g2_IOPadIn u_pad_w12_adc_clk (
    .pad(adc_clk),
    .p2c(core_adc_clk)
  );

  sg13g2_IOPadIn u_pad_w13_adc_frame (
    .pad(adc_frame),
    .p2c(core_adc_frame)
  );

  sg13g2_IOPadIn u_pad_w14_adc_data8 (
    .pad(adc_data[8]),
    .p2c(core_adc_data[8])
  );

  sg13g2_IOPadIn u_pad_w15_adc_data9 (
    .pad(adc_data[9]),
    .p2c(core_adc_data[9])
  );

  sg13g2_IOPadIn u_pad_w16_adc_data10 (
    .pad(adc_data[10]),
    .p2c(core_adc_data[10])
  );

  sg13g2_IOPadIn u_pad_w17_adc_data11 (
    .pad(adc_data[11]),
    .p2c(core_adc_data[11])
  );

  sg13g2_IOPadIn u_pad_w18_adc_data12 (
    .pad(adc_data[12]),
    .p2c(core_adc_data[12])
  );

  sg13g2_IOPadIn u_pad_w19_adc_data13 (
    .pad(adc_data[13]),
    .p2c(core_adc_data[13])
  );

  sg13g2_IOPadIn u_pad_w20_adc_data14 (
    .pad(adc_data[14]),
    .p2c(core_adc_data[14])
  );

  sg13g2_IOPadIn u_pad_w21_adc_data15 (
    .pad(adc_data[15]),
    .p2c(core_adc_data[15])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_w22_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_w23_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_w24_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_w25_iovss ();

  // south pads, west to east
  (* keep *)
  sg13g2_IOPadIOVss u_pad_s00_iovss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_s01_iovdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_s02_vss ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_s03_vdd ();

  sg13g2_IOPadIn u_pad_s04_core_clk (
    .pad(core_clk),
    .p2c(core_core_clk)
  );

  sg13g2_IOPadIn u_pad_s05_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_s06_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_s07_vss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_s08_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_s09_iovss ();

  // east pads, south to north
  (* keep *)
  sg13g2_IOPadIOVss u_pad_e00_iovss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e01_iovdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_e02_vss ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_e03_vdd ();

  sg13g2_IOPadOut16mA u_pad_e04_ul_data0 (
    .pad(ul_data[0]),
    .c2p(pad_ul_data[0])
  );

  sg13g2_IOPadOut16mA u_pad_e05_ul_data1 (
    .pad(ul_data[1]),
    .c2p(pad_ul_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_e06_ul_data2 (
    .pad(ul_data[2]),
    .c2p(pad_ul_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_e07_ul_data3 (
    .pad(ul_data[3]),
    .c2p(pad_ul_data[3])
  );

  sg13g2_IOPadOut16mA u_pad_e08_ul_clk (
    .pad(ul_clk),
    .c2p(core_ul_clk)
  );

  sg13g2_IOPadOut16mA u_pad_e09_ul_valid (
    .pad(ul_valid),
    .c2p(pad_ul_valid)
  );

  sg13g2_IOPadOut16mA u_pad_e10_ul_data4 (
    .pad(ul_data[4]),
    .c2p(pad_ul_data[4])
  );

  sg13g2_IOPadOut16mA u_pad_e11_ul_data5 (
    .pad(ul_data[5]),
    .c2p(pad_ul_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_e12_ul_data6 (
    .pad(ul_data[6]),
    .c2p(pad_ul_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_e13_ul_data7 (
    .pad(ul_data[7]),
    .c2p(pad_ul_data[7])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_e14_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_e15_vss ();

  sg13g2_IOPadIn u_pad_e16_dl_data0 (
    .pad(dl_data[0]),
    .p2c(core_dl_data[0])
  );

  sg13g2_IOPadIn u_pad_e17_dl_data1 (
    .pad(dl_data[1]),
    .p2c(core_dl_data[1])
  );

  sg13g2_IOPadIn u_pad_e18_dl_data2 (
    .pad(dl_data[2]),
    .p2c(core_dl_data[2])
  );

  sg13g2_IOPadIn u_pad_e19_dl_data3 (
    .pad(dl_data[3]),
    .p2c(core_dl_data[3])
  );

  sg13g2_IOPadIn u_pad_e20_dl_strobe (
    .pad(dl_strobe),
    .p2c(core_dl_strobe)
  );

  sg13g2_IOPadIn u_pad_e21_dl_clk (
    .pad(dl_clk),
    .p2c(core_dl_clk)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_e22_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_e23_iovss ();

  // north pads, west to east
  (* keep *)
  sg13g2_IOPadIOVss u_pad_n00_iovss ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n01_iovdd ();

  sg13g2_IOPadIn u_pad_n02_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  sg13g2_IOPadIn u_pad_n03_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  sg13g2_IOPadIn u_pad_n04_strap0 (
    .pad(strap[0]),
    .p2c(core_strap[0])
  );

  sg13g2_IOPadIn u_pad_n05_strap1 (
    .pad(strap[1]),
    .p2c(core_strap[1])
  );

  sg13g2_IOPadIn u_pad_n06_strap2 (
    .pad(strap[2]),
    .p2c(core_strap[2])
  );

  sg13g2_IOPadIn u_pad_n07_strap3 (
    .pad(strap[3]),
    .p2c(core_strap[3])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_n08_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_n09_iovss ();

endmodule
