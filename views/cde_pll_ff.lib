library (cde_pll_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.77);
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
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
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
    cell_leakage_power : 3080000000;

    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : VDDA;
    }
    pg_pin (VSSA) {
      pg_type : primary_ground;
      voltage_name : VSSA;
    }
    leakage_power () {
      value : 3080000000;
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
            "19.84, 22.00, 30.64", \
            "22.84, 25.00, 33.64", \
            "34.84, 37.00, 45.64" \
          );
        }
        cell_fall (pll_delay_3x3) {
          index_1 ("10, 40, 160");
          index_2 ("1.44, 5.76, 23.04");
          values ( \
            "18.84, 21.00, 29.64", \
            "21.84, 24.00, 32.64", \
            "33.84, 36.00, 44.64" \
          );
        }
        rise_transition (pll_delay_3x3) {
          index_1 ("10, 40, 160");
          index_2 ("1.44, 5.76, 23.04");
          values ( \
            "9.94, 14.26, 31.54", \
            "11.44, 15.76, 33.04", \
            "17.44, 21.76, 39.04" \
          );
        }
        fall_transition (pll_delay_3x3) {
          index_1 ("10, 40, 160");
          index_2 ("1.44, 5.76, 23.04");
          values ( \
            "8.94, 13.26, 30.54", \
            "10.44, 14.76, 32.04", \
            "16.44, 20.76, 38.04" \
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
