library (tiny_FF) {
  time_unit : "1ps";
  cell (tiny) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
 values("160.5");
        }
        cell_fall(scalar) {
 values("170.25");
        }
      }
    }
  }
}
