library (cde_pll_tt) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.7);
  voltage_map (VSSA, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  lu_table_template (pll_delay_3x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40, 160");
    index_2 ("1.44, 5.76, 23.04");
  }
  type (pll_fb_div) {
    base_type : array;
    data_type : bit;
    bit_width : 7;
    bit_from : 6;
    bit_to : 0;
    downto : true;
  }
  type (pll_post_div) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (cde_pll) {
    area : 1600;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 2800000000;

    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : VDDA;
    }
    pg_pin (VSSA) {
      pg_type : primary_ground;
      voltage_name : VSSA;
    }
    leakage_power () {
      value : 2800000000;
      related_pg_pin : VDDA;
    }

    /* reference and bypass clocks */
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 2;
      rise_capacitance : 2;
      fall_capacitance : 2;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (test_clk) {
      direction : input;
      clock : true;
      capacitance : 1.5;
      rise_capacitance : 1.5;
      fall_capacitance : 1.5;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* static controls, no timing arcs */
    pin (bypass) {
      direction : input;
      capacitance : 1;
      rise_capacitance : 1;
      fall_capacitance : 1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    bus (fb_div) {
      bus_type : pll_fb_div;
      direction : input;
      capacitance : 1;
      rise_capacitance : 1;
      fall_capacitance : 1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    bus (post_div) {
      bus_type : pll_post_div;
      direction : input;
      capacitance : 1;
      rise_capacitance : 1;
      fall_capacitance : 1;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* clock output, with the bypass arc from test_clk */
    pin (clk_out) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "test_clk";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (pll_delay_3x3) {
          index_1 ("10, 40, 160");
          index_2 ("1.44, 5.76, 23.04");
          values ( \
            "24.41, 27.00, 37.37", \
            "27.41, 30.00, 40.37", \
            "39.41, 42.00, 52.37" \
          );
        }
        cell_fall (pll_delay_3x3) {
          index_1 ("10, 40, 160");
          index_2 ("1.44, 5.76, 23.04");
          values ( \
            "23.41, 26.00, 36.37", \
            "26.41, 29.00, 39.37", \
            "38.41, 41.00, 51.37" \
          );
        }
        rise_transition (pll_delay_3x3) {
          index_1 ("10, 40, 160");
          index_2 ("1.44, 5.76, 23.04");
          values ( \
            "12.23, 17.41, 38.15", \
            "13.73, 18.91, 39.65", \
            "19.73, 24.91, 45.65" \
          );
        }
        fall_transition (pll_delay_3x3) {
          index_1 ("10, 40, 160");
          index_2 ("1.44, 5.76, 23.04");
          values ( \
            "11.23, 16.41, 37.15", \
            "12.73, 17.91, 38.65", \
            "18.73, 23.91, 44.65" \
          );
        }
      }
    }

    /* lock is asynchronous to every clock, so it has no arc */
    pin (lock) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
  }
}
