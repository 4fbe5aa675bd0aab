.. Generated from the LEF abstract by: python3 doc/pin_table.py build/k5/views/scatter_classifier_k5.lef

=====================  =========  =====  ======  ================  =======  ===============================
Port                   Direction  Side   Layer   Place (um)        Clock    Budget (ns)
=====================  =========  =====  ======  ================  =======  ===============================
``pix_data[97:0]``     input      west   Metal3  531.3 to 1060.5   clk      3.4
``pix_ready``          output     west   Metal3  554.0             clk      3.4
``pix_valid``          input      west   Metal3  563.2             clk      3.4
``s_axi_awaddr[7:0]``  input      north  Metal2  1531.7 to 1728.5  axi_clk  8.5
``s_axi_araddr[7:0]``  input      north  Metal2  1533.6 to 1709.3  axi_clk  8.5
``s_axi_arvalid``      input      north  Metal2  1708.3            axi_clk  8.5
``s_axi_arready``      output     north  Metal2  1710.2            axi_clk  8.5
``s_axi_rdata[31:0]``  output     north  Metal2  1713.1 to 1817.8  axi_clk  8.5
``s_axi_rvalid``       output     north  Metal2  1714.1            axi_clk  8.5
``s_axi_rready``       input      north  Metal2  1715.0            axi_clk  8.5
``s_axi_rresp[1:0]``   output     north  Metal2  1723.7 to 1724.6  axi_clk  8.5
``s_axi_awvalid``      input      north  Metal2  1729.4            axi_clk  8.5
``s_axi_awready``      output     north  Metal2  1733.3            axi_clk  8.5
``s_axi_bresp[1:0]``   output     north  Metal2  1741.0 to 1754.4  axi_clk  8.5
``s_axi_bready``       input      north  Metal2  1742.9            axi_clk  8.5
``s_axi_bvalid``       output     north  Metal2  1743.8            axi_clk  8.5
``s_axi_wready``       output     north  Metal2  1763.0            axi_clk  8.5
``s_axi_wvalid``       input      north  Metal2  1765.0            axi_clk  8.5
``s_axi_wdata[31:0]``  input      north  Metal2  1777.4 to 1825.4  axi_clk  8.5
``s_axi_wstrb[3:0]``   input      north  Metal2  1779.4 to 1799.5  axi_clk  8.5
``rec_data[127:0]``    output     east   Metal3  365.0 to 1126.9   clk      4.25
``rec_ready``          input      east   Metal3  627.9             clk      4.25
``rec_valid``          output     east   Metal3  628.7             clk      4.25
``scan_in[7:0]``       input      south  Metal2  1531.7 to 2245.0  clk      4.25 (16 in shift)
``scan_en``            input      south  Metal2  1597.9                     held, low in use, high in shift
``scan_out[7:0]``      output     south  Metal2  1598.9 to 1974.2  clk      4.25 (16 in shift)
``scan_mode``          input      south  Metal2  2246.9                     held, low in use, high in shift
``axi_clk``            input      south  Metal2  2268.0                     clock, 17.02 ns
``axi_rst_n``          input      south  Metal2  2269.0                     at most 4.25, unclocked
``rst_n``              input      south  Metal2  2269.9                     at most 4.25, unclocked
``clk``                input      south  Metal2  2270.9                     clock, 8.51 ns
=====================  =========  =====  ======  ================  =======  ===============================
