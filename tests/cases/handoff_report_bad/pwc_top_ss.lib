/* Timing model cut short: the clock pin's arc has lost its closing brace */
library (pwc_top_ss) {
  time_unit : "1ps";
  cell ("pwc_top") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("300.0");
        }
      values("310.0")
    }
  }
}
