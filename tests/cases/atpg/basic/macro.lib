library (test_macro_lib) {
  cell (test_macro) {
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (DIN) {
      direction : input;
    }
    pin (DOUT) {
      direction : output;
    }
  }
}
