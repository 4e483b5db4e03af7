/* Tile model of the edge hop case, with arcs far from its netlist */

library (edge_hop_case_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (dpc_tile) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }

    /* Claim 20 ps from clock to output, where the netlist takes about 150 ps at SS */
    pin (mesh_e0_word_o_data) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("20"); }
        cell_fall (scalar) { values ("20"); }
        rise_transition (scalar) { values ("10"); }
        fall_transition (scalar) { values ("10"); }
      }
    }

    pin (mesh_w0_word_i_data) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("10"); }
        fall_constraint (scalar) { values ("10"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("5"); }
        fall_constraint (scalar) { values ("5"); }
      }
    }
  }
}
