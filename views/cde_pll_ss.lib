library (cde_pll_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.63);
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
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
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
    cell_leakage_power : 2520000000;

    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : VDDA;
    }
    pg_pin (VSSA) {
      pg_type : primary_ground;
      voltage_name : VSSA;
    }
    leakage_power () {
      value : 2520000000;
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
            "33.54, 37.00, 50.82", \
            "36.54, 40.00, 53.82", \
            "48.54, 52.00, 65.82" \
          );
        }
        cell_fall (pll_delay_3x3) {
          index_1 ("10, 40, 160");
          index_2 ("1.44, 5.76, 23.04");
          values ( \
            "32.54, 36.00, 49.82", \
            "35.54, 39.00, 52.82", \
            "47.54, 51.00, 64.82" \
          );
        }
        rise_transition (pll_delay_3x3) {
          index_1 ("10, 40, 160");
          index_2 ("1.44, 5.76, 23.04");
          values ( \
            "14.80, 21.72, 49.36", \
            "16.30, 23.22, 50.86", \
            "22.30, 29.22, 56.86" \
          );
        }
        fall_transition (pll_delay_3x3) {
          index_1 ("10, 40, 160");
          index_2 ("1.44, 5.76, 23.04");
          values ( \
            "13.80, 20.72, 48.36", \
            "15.30, 22.22, 49.86", \
            "21.30, 28.22, 55.86" \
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
