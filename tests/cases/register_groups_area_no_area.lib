/* Timing view of the partition without its area */
library (register_groups_area_no_area) {
  cell (tcs_partition) {
    pin (core_clk) {
      direction : input;
    }
  }
}
