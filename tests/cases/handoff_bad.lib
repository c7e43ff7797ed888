library (tideway_hog_ss_100C_1v60) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tideway_hog") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0776;
    }
    pin("ring_clk") {
      direction : input;
      capacitance : 0.0312;
    }
    pin("hist_tready") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-4.5");
        }
      }
    }
    pin("hist_tvalid") {
      direction : output;
      capacitance : 0.0011;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("8.2");
        }
      }
    }
    pin("ring_in_valid") {
      direction : input;
      capacitance : 0.0025;
    }
    pin("ring_out_valid") {
      direction : output;
      capacitance : 0.0011;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("8.4");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0062;
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : input;
      capacitance : 0.0020;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-4.4");
        }
      }
    }
  }
}
