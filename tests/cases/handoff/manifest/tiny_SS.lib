library (tiny_SS) {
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
 values("300.5");
        }
        cell_fall(scalar) {
 values("310.25");
        }
      }
    }
  }
}
