library (pbu_tt) {
  time_unit : "1ns";
  cell ("pbu") {
    pin ("req_out_valid") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("0.200, 0.250");
        }
      }
    }
  }
}
