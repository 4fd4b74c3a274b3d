// Pad ring: kit I/O cells for every signal and supply pad, and the scan chain outputs
module skagit_pads (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic ing_clk,
  input  logic ing_valid,
  input  logic ing_sof,
  input  logic [15:0] ing_data,
  output wire ing_xoff,
  output wire eg_clk,
  output wire eg_valid,
  output wire eg_sos,
  output wire [15:0] eg_data,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output wire spi_miso,
  output wire irq_n,
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  input  logic trst_n,
  output wire tdo,
  output logic core_clk_core,
  output logic core_rst_n,
  output logic core_test_mode,
  output logic core_scan_en,
  output logic core_ing_clk,
  output logic core_ing_valid,
  output logic core_ing_sof,
  output logic [15:0] core_ing_data,
  input  logic core_ing_xoff,
  input  logic core_eg_clk,
  input  logic core_eg_valid,
  input  logic core_eg_sos,
  input  logic [15:0] core_eg_data,
  output logic core_spi_sclk,
  output logic core_spi_cs_n,
  output logic core_spi_mosi,
  input  logic core_spi_miso,
  input  logic core_irq_n,
  output logic core_tck,
  output logic core_tms,
  output logic core_tdi,
  output logic core_trst_n,
  input  logic core_tdo
);

  // Scan chain outputs. The buffer inputs are tied low here, and the scan
  // insertion step reconnects u_scan_out<i> to the last flop of chain i.
  // The chains enter on ing_data[3:0] as they come from the pads.
  logic [3:0] scan_out;
  logic [3:0] eg_data_c2p;

  sg13g2_buf_1 u_scan_out0 (.A(1'b0), .X(scan_out[0]));
  sg13g2_buf_1 u_scan_out1 (.A(1'b0), .X(scan_out[1]));
  sg13g2_buf_1 u_scan_out2 (.A(1'b0), .X(scan_out[2]));
  sg13g2_buf_1 u_scan_out3 (.A(1'b0), .X(scan_out[3]));

  assign eg_data_c2p = core_test_mode ? scan_out : core_eg_data[3:0];

  // Signal pads. Supply pins are left open and joined by the flow's global
  // connections.

  // West: ingress
  sg13g2_IOPadIn u_pad_ing_clk (.pad(ing_clk), .p2c(core_ing_clk));
  sg13g2_IOPadIn u_pad_ing_valid (.pad(ing_valid), .p2c(core_ing_valid));
  sg13g2_IOPadIn u_pad_ing_sof (.pad(ing_sof), .p2c(core_ing_sof));
  sg13g2_IOPadIn u_pad_ing_data_0 (.pad(ing_data[0]), .p2c(core_ing_data[0]));
  sg13g2_IOPadIn u_pad_ing_data_1 (.pad(ing_data[1]), .p2c(core_ing_data[1]));
  sg13g2_IOPadIn u_pad_ing_data_2 (.pad(ing_data[2]), .p2c(core_ing_data[2]));
  sg13g2_IOPadIn u_pad_ing_data_3 (.pad(ing_data[3]), .p2c(core_ing_data[3]));
  sg13g2_IOPadIn u_pad_ing_data_4 (.pad(ing_data[4]), .p2c(core_ing_data[4]));
  sg13g2_IOPadIn u_pad_ing_data_5 (.pad(ing_data[5]), .p2c(core_ing_data[5]));
  sg13g2_IOPadIn u_pad_ing_data_6 (.pad(ing_data[6]), .p2c(core_ing_data[6]));
  sg13g2_IOPadIn u_pad_ing_data_7 (.pad(ing_data[7]), .p2c(core_ing_data[7]));
  sg13g2_IOPadIn u_pad_ing_data_8 (.pad(ing_data[8]), .p2c(core_ing_data[8]));
  sg13g2_IOPadIn u_pad_ing_data_9 (.pad(ing_data[9]), .p2c(core_ing_data[9]));
  sg13g2_IOPadIn u_pad_ing_data_10 (.pad(ing_data[10]), .p2c(core_ing_data[10]));
  sg13g2_IOPadIn u_pad_ing_data_11 (.pad(ing_data[11]), .p2c(core_ing_data[11]));
  sg13g2_IOPadIn u_pad_ing_data_12 (.pad(ing_data[12]), .p2c(core_ing_data[12]));
  sg13g2_IOPadIn u_pad_ing_data_13 (.pad(ing_data[13]), .p2c(core_ing_data[13]));
  sg13g2_IOPadIn u_pad_ing_data_14 (.pad(ing_data[14]), .p2c(core_ing_data[14]));
  sg13g2_IOPadIn u_pad_ing_data_15 (.pad(ing_data[15]), .p2c(core_ing_data[15]));
  sg13g2_IOPadOut16mA u_pad_ing_xoff (.pad(ing_xoff), .c2p(core_ing_xoff));

  // East: egress
  sg13g2_IOPadOut16mA u_pad_eg_clk (.pad(eg_clk), .c2p(core_eg_clk));
  sg13g2_IOPadOut16mA u_pad_eg_valid (.pad(eg_valid), .c2p(core_eg_valid));
  sg13g2_IOPadOut16mA u_pad_eg_sos (.pad(eg_sos), .c2p(core_eg_sos));
  sg13g2_IOPadOut16mA u_pad_eg_data_0 (.pad(eg_data[0]), .c2p(eg_data_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_eg_data_1 (.pad(eg_data[1]), .c2p(eg_data_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_eg_data_2 (.pad(eg_data[2]), .c2p(eg_data_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_eg_data_3 (.pad(eg_data[3]), .c2p(eg_data_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_eg_data_4 (.pad(eg_data[4]), .c2p(core_eg_data[4]));
  sg13g2_IOPadOut16mA u_pad_eg_data_5 (.pad(eg_data[5]), .c2p(core_eg_data[5]));
  sg13g2_IOPadOut16mA u_pad_eg_data_6 (.pad(eg_data[6]), .c2p(core_eg_data[6]));
  sg13g2_IOPadOut16mA u_pad_eg_data_7 (.pad(eg_data[7]), .c2p(core_eg_data[7]));
  sg13g2_IOPadOut16mA u_pad_eg_data_8 (.pad(eg_data[8]), .c2p(core_eg_data[8]));
  sg13g2_IOPadOut16mA u_pad_eg_data_9 (.pad(eg_data[9]), .c2p(core_eg_data[9]));
  sg13g2_IOPadOut16mA u_pad_eg_data_10 (.pad(eg_data[10]), .c2p(core_eg_data[10]));
  sg13g2_IOPadOut16mA u_pad_eg_data_11 (.pad(eg_data[11]), .c2p(core_eg_data[11]));
  sg13g2_IOPadOut16mA u_pad_eg_data_12 (.pad(eg_data[12]), .c2p(core_eg_data[12]));
  sg13g2_IOPadOut16mA u_pad_eg_data_13 (.pad(eg_data[13]), .c2p(core_eg_data[13]));
  sg13g2_IOPadOut16mA u_pad_eg_data_14 (.pad(eg_data[14]), .c2p(core_eg_data[14]));
  sg13g2_IOPadOut16mA u_pad_eg_data_15 (.pad(eg_data[15]), .c2p(core_eg_data[15]));

  // North: SPI and TAP
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadOut16mA u_pad_irq_n (.pad(irq_n), .c2p(core_irq_n));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(core_tck));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(core_tms));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(core_tdi));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(core_trst_n));
  sg13g2_IOPadOut16mA u_pad_tdo (.pad(tdo), .c2p(core_tdo));

  // South: clock, reset and test
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));

  // Supply pads. They have no signal connection, so keep stops synthesis
  // from removing them.

  // Core supply pads
  (* keep *) sg13g2_IOPadVdd u_vdd_west0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_west1 ();
  (* keep *) sg13g2_IOPadVss u_vss_west0 ();
  (* keep *) sg13g2_IOPadVss u_vss_west1 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_east0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss u_vss_east0 ();
  (* keep *) sg13g2_IOPadVss u_vss_east1 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_vss_north0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_vss_south0 ();

  // I/O supply pads
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_south0 ();

endmodule
