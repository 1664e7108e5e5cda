library (parallel_arcs) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, fF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;

  lu_table_template (load_table) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1.0, 10.0");
  }

  cell (flop) {
    area : 1.0;
    ff (state, state_inverted) {
      clocked_on : "CK";
      next_state : "D";
    }
    pin (CK) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (D) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "CK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20.0"); }
        fall_constraint (scalar) { values ("20.0"); }
      }
      timing () {
        related_pin : "CK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("10.0"); }
        fall_constraint (scalar) { values ("10.0"); }
      }
    }
    pin (Q) {
      direction : output;
      function : "state";
      timing () {
        related_pin : "CK";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("30.0"); }
        rise_transition (scalar) { values ("10.0"); }
        cell_fall (scalar) { values ("30.0"); }
        fall_transition (scalar) { values ("10.0"); }
      }
    }
  }

  /* Block view with a late and an early arc on each output: clk to out 100 and 60 ps, thru_in to thru_out 80 and 30 ps.
     out_merged has the same two clock arcs without sdf_cond. */
  cell (block) {
    area : 10.0;
    interface_timing : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin (in) {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("40.0"); }
        fall_constraint (scalar) { values ("40.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("15.0"); }
        fall_constraint (scalar) { values ("15.0"); }
      }
    }
    pin (out) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (load_table) { index_1 ("1.0, 10.0"); values ("100.0, 110.0"); }
        rise_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
        cell_fall (load_table) { index_1 ("1.0, 10.0"); values ("100.0, 110.0"); }
        fall_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "early";
        cell_rise (load_table) { index_1 ("1.0, 10.0"); values ("60.0, 70.0"); }
        rise_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
        cell_fall (load_table) { index_1 ("1.0, 10.0"); values ("60.0, 70.0"); }
        fall_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
      }
    }
    pin (out_merged) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (load_table) { index_1 ("1.0, 10.0"); values ("100.0, 110.0"); }
        rise_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
        cell_fall (load_table) { index_1 ("1.0, 10.0"); values ("100.0, 110.0"); }
        fall_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (load_table) { index_1 ("1.0, 10.0"); values ("60.0, 70.0"); }
        rise_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
        cell_fall (load_table) { index_1 ("1.0, 10.0"); values ("60.0, 70.0"); }
        fall_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
      }
    }
    pin (thru_in) {
      direction : input;
      capacitance : 1.0;
    }
    pin (thru_out) {
      direction : output;
      timing () {
        related_pin : "thru_in";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (load_table) { index_1 ("1.0, 10.0"); values ("80.0, 90.0"); }
        rise_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
        cell_fall (load_table) { index_1 ("1.0, 10.0"); values ("80.0, 90.0"); }
        fall_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
      }
      timing () {
        related_pin : "thru_in";
        timing_sense : positive_unate;
        timing_type : combinational;
        sdf_cond : "early";
        cell_rise (load_table) { index_1 ("1.0, 10.0"); values ("30.0, 40.0"); }
        rise_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
        cell_fall (load_table) { index_1 ("1.0, 10.0"); values ("30.0, 40.0"); }
        fall_transition (load_table) { index_1 ("1.0, 10.0"); values ("10.0, 20.0"); }
      }
    }
  }
}
