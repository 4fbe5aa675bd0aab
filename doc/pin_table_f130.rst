.. Generated from the LEF abstract by: python3 doc/pin_table.py build/f130/views/scatter_classifier.lef

=====================  =========  =====  ======  ================  =======  ===============================
Port                   Direction  Side   Layer   Place (um)        Clock    Budget (ns)
=====================  =========  =====  ======  ================  =======  ===============================
``pix_data[97:0]``     input      west   Metal3  526.3 to 1050.4   clk      3.4
``pix_ready``          output     west   Metal3  910.1             clk      3.4
``pix_valid``          input      west   Metal3  989.1             clk      3.4
``s_axi_awaddr[7:0]``  input      north  Metal2  1531.7 to 1645.0  axi_clk  8.5
``s_axi_araddr[7:0]``  input      north  Metal2  1533.6 to 1663.2  axi_clk  8.5
``s_axi_awvalid``      input      north  Metal2  1645.9            axi_clk  8.5
``s_axi_awready``      output     north  Metal2  1647.8            axi_clk  8.5
``s_axi_rdata[31:0]``  output     north  Metal2  1653.6 to 1814.9  axi_clk  8.5
``s_axi_arvalid``      input      north  Metal2  1661.3            axi_clk  8.5
``s_axi_arready``      output     north  Metal2  1664.2            axi_clk  8.5
``s_axi_bready``       input      north  Metal2  1665.1            axi_clk  8.5
``s_axi_bvalid``       output     north  Metal2  1666.1            axi_clk  8.5
``s_axi_bresp[1:0]``   output     north  Metal2  1669.0 to 1684.3  axi_clk  8.5
``s_axi_rready``       input      north  Metal2  1670.9            axi_clk  8.5
``s_axi_rvalid``       output     north  Metal2  1672.8            axi_clk  8.5
``s_axi_rresp[1:0]``   output     north  Metal2  1677.6 to 1681.4  axi_clk  8.5
``s_axi_wready``       output     north  Metal2  1686.2            axi_clk  8.5
``s_axi_wstrb[3:0]``   input      north  Metal2  1687.2 to 1758.2  axi_clk  8.5
``s_axi_wvalid``       input      north  Metal2  1688.2            axi_clk  8.5
``s_axi_wdata[31:0]``  input      north  Metal2  1692.0 to 1813.9  axi_clk  8.5
``rec_data[127:0]``    output     east   Metal3  458.2 to 1239.4   clk      4.25
``rec_valid``          output     east   Metal3  667.4             clk      4.25
``rec_ready``          input      east   Metal3  668.2             clk      4.25
``scan_in[7:0]``       input      south  Metal2  1531.7 to 2221.9  clk      4.25 (16 in shift)
``scan_out[7:0]``      output     south  Metal2  1597.9 to 1850.4  clk      4.25 (16 in shift)
``scan_en``            input      south  Metal2  1632.5                     held, low in use, high in shift
``scan_mode``          input      south  Metal2  2223.8                     held, low in use, high in shift
``axi_clk``            input      south  Metal2  2245.0                     clock, 17.02 ns
``axi_rst_n``          input      south  Metal2  2245.9                     at most 4.25, unclocked
``clk``                input      south  Metal2  2246.9                     clock, 8.51 ns
``rst_n``              input      south  Metal2  2247.8                     at most 4.25, unclocked
=====================  =========  =====  ======  ================  =======  ===============================
