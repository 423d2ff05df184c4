# Pads along each edge: north and south from west to east, east and west from south to north
set pad_order(north) {
  u_pad_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_spi_cs_n u_pad_spi_sclk
  u_pad_vdd_north u_pad_vss_north
  u_pad_spi_mosi u_pad_spi_miso
  u_pad_iovdd_north0 u_pad_iovss_north0 u_pad_iovdd_north1 u_pad_iovss_north1
  u_pad_iovdd_north2 u_pad_iovss_north2
}

set pad_order(west) {
  u_pad_in_data_0 u_pad_in_data_1 u_pad_in_data_2 u_pad_in_data_3
  u_pad_vdd_west u_pad_vss_west
  u_pad_in_data_4 u_pad_in_data_5 u_pad_in_data_6 u_pad_in_data_7
  u_pad_in_clk
  u_pad_in_data_8 u_pad_in_data_9 u_pad_in_data_10 u_pad_in_data_11
  u_pad_iovdd_west u_pad_iovss_west
  u_pad_in_data_12 u_pad_in_data_13 u_pad_in_data_14 u_pad_in_data_15
}

set pad_order(east) {
  u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
  u_pad_vdd_east
  u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7 u_pad_out_valid
  u_pad_out_clk
  u_pad_out_data_8 u_pad_out_data_9 u_pad_out_data_10 u_pad_out_data_11
  u_pad_vss_east
  u_pad_out_data_12 u_pad_out_data_13 u_pad_out_data_14 u_pad_out_data_15
}

set pad_order(south) {
  u_pad_vdd_south0 u_pad_vss_south0 u_pad_vdd_south1 u_pad_vss_south1
  u_pad_iovdd_south0 u_pad_iovss_south0 u_pad_iovdd_south1 u_pad_iovss_south1
  u_pad_iovdd_south2 u_pad_iovss_south2
}
