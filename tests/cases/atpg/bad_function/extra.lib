library (test_bad_function) {
  cell (test_and) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (X) {
      direction : output;
      function : "(A * )B";
    }
  }
}
