library (asap7sc7p5t_SIMPLE_LVT_SS_case) {
  time_unit : "1ps";
  cell (INVx1_ASAP7_75t_L) {
    area : 0.04374;
  }
  cell (INVx1_ASAP7_75t_SL) {
    area : 0.04374;
  }
}
