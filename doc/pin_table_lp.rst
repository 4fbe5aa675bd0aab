.. Generated from the LEF abstract by: python3 doc/pin_table.py build/lp/views/scatter_classifier_lp.lef

=====================  =========  =====  ======  ================  =======  ===============================
Port                   Direction  Side   Layer   Place (um)        Clock    Budget (ns)
=====================  =========  =====  ======  ================  =======  ===============================
``pix_data[97:0]``     input      west   Metal3  483.8 to 964.7    clk      3.4
``pix_ready``          output     west   Metal3  833.7             clk      3.4
``pix_valid``          input      west   Metal3  905.5             clk      3.4
``s_axi_awaddr[7:0]``  input      north  Metal2  1729.0 to 1842.2  axi_clk  8.5
``s_axi_araddr[7:0]``  input      north  Metal2  1730.9 to 1860.5  axi_clk  8.5
``s_axi_awvalid``      input      north  Metal2  1843.2            axi_clk  8.5
``s_axi_awready``      output     north  Metal2  1845.1            axi_clk  8.5
``s_axi_rdata[31:0]``  output     north  Metal2  1850.9 to 2012.2  axi_clk  8.5
``s_axi_arvalid``      input      north  Metal2  1858.6            axi_clk  8.5
``s_axi_arready``      output     north  Metal2  1861.4            axi_clk  8.5
``s_axi_bready``       input      north  Metal2  1862.4            axi_clk  8.5
``s_axi_bvalid``       output     north  Metal2  1863.4            axi_clk  8.5
``s_axi_bresp[1:0]``   output     north  Metal2  1866.2 to 1881.6  axi_clk  8.5
``s_axi_rready``       input      north  Metal2  1868.2            axi_clk  8.5
``s_axi_rvalid``       output     north  Metal2  1870.1            axi_clk  8.5
``s_axi_rresp[1:0]``   output     north  Metal2  1874.9 to 1878.7  axi_clk  8.5
``s_axi_wready``       output     north  Metal2  1883.5            axi_clk  8.5
``s_axi_wstrb[3:0]``   input      north  Metal2  1884.5 to 1955.5  axi_clk  8.5
``s_axi_wvalid``       input      north  Metal2  1885.4            axi_clk  8.5
``s_axi_wdata[31:0]``  input      north  Metal2  1889.3 to 2011.2  axi_clk  8.5
``rec_data[127:0]``    output     east   Metal3  377.2 to 1158.4   clk      4.25
``rec_valid``          output     east   Metal3  586.3             clk      4.25
``rec_ready``          input      east   Metal3  587.2             clk      4.25
``scan_in[7:0]``       input      south  Metal2  1730.4 to 2029.9  clk      4.25 (16 in shift)
``scan_out[7:0]``      output     south  Metal2  1759.2 to 1869.6  clk      4.25 (16 in shift)
``scan_en``            input      south  Metal2  1774.1                     held, low in use, high in shift
``scan_mode``          input      south  Metal2  2030.9                     held, low in use, high in shift
``axi_clk``            input      south  Metal2  2052.0                     clock, 17.02 ns
``axi_rst_n``          input      south  Metal2  2053.0                     at most 4.25, unclocked
``clk``                input      south  Metal2  2053.9                     clock, 8.51 ns
``rst_n``              input      south  Metal2  2054.9                     at most 4.25, unclocked
=====================  =========  =====  ======  ================  =======  ===============================
