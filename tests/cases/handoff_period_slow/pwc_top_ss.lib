/* Timing model whose clk needs 840 ps, over the 833 ps period; one timed
   port stands for each interface */
library (pwc_top_ss) {
  time_unit : "1ps";
  cell ("pwc_top") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("430.0"); }
      }
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("340.0"); }
      }
      timing() {
        timing_type : minimum_period;
        rise_constraint(scalar) { values("840.0"); }
      }
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("100.0"); }
      }
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("90.0"); }
      }
    }
    pin("tlb_req_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("100.0"); }
      }
    }
    pin("snp_req_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("100.0"); }
      }
    }
    pin("axi_rvalid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("100.0"); }
      }
    }
    pin("ring_data_in") {
      direction : input;
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("100.0"); }
      }
    }
    pin("scan_en") {
      direction : input;
    }
    pin("scan_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("100.0"); }
      }
    }
  }
}
