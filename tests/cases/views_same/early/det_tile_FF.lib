/* Clock tree paths of the views comparison's bad case (written by hand). */
library (det_tile) { cell (det_tile) { pin (clk) {
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("200.0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("260.0");
        }
      }
} } }
