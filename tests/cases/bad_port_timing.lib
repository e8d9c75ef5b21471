/* One input pin with its setup arc on a clock the block does not have */
library (bad_port_timing) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("slider_decap") {
    pin ("ahb_hready") {
      direction : input;
      capacitance : 0.9759;
      timing () {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("350.03");
        }
      }
    }
  }
}
