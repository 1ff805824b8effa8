/* ========================================================================== */
/* handoff_bad_func_slow.lib : model of the hand-off check's bad case          */
/* ========================================================================== */
/* rst_n has no check against clk, which the hand-off check must reject.       */
library (handoff_bad_func_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell (handoff_bad) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("0.200");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0050;
    }
    pin("d[0]") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.200");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.200");
        }
      }
    }
    pin("d[1]") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.200");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.200");
        }
      }
    }
    pin("q[0]") {
      direction : output;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.200");
        }
      }
    }
    pin("q[1]") {
      direction : output;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.200");
        }
      }
    }
    pin("q_valid") {
      direction : output;
      capacitance : 0.0050;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.200");
        }
      }
    }
  }
}
