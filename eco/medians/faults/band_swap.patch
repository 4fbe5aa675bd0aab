deliberate test bug: MEDIAN_3 and MEDIAN_4 read each other's band.
A read of either register returns the median of the other band, so two bands whose medians
differ at a read show the swap.

--- a/build/medians/src/rtl/axi_registers.sv
+++ b/build/medians/src/rtl/axi_registers.sv
@@ -379,7 +379,7 @@
     end
     for (int band = 0; band < BANDS; band++) begin
       if (read_word == MEDIAN_WORD + 6'(band)) begin
-        read_value = 32'(bin_edge(band_medians[BIN_BITS*band +: BIN_BITS]));
+        read_value = 32'(bin_edge(band_medians[BIN_BITS*(band == 3 ? 4 : band == 4 ? 3 : band) +: BIN_BITS]));
         read_mapped = 1'b1;
       end
     end
