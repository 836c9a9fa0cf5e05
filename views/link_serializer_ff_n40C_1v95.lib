library (link_serializer_ff_n40C_1v95) {
    delay_model : table_lookup;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1mA";
    leakage_power_unit : "1nW";
    pulling_resistance_unit : "1kohm";
    capacitive_load_unit (1, pf);

    input_threshold_pct_rise : 50;
    input_threshold_pct_fall : 50;
    output_threshold_pct_rise : 50;
    output_threshold_pct_fall : 50;
    slew_lower_threshold_pct_rise : 20;
    slew_lower_threshold_pct_fall : 20;
    slew_upper_threshold_pct_rise : 80;
    slew_upper_threshold_pct_fall : 80;

    nom_process : 1;
    nom_voltage : 1.95;
    nom_temperature : -40;
    operating_conditions (ff_n40C_1v95) {
        process : 1;
        voltage : 1.95;
        temperature : -40;
    }
    default_operating_conditions : ff_n40C_1v95;
    default_max_transition : 1.5;
    default_cell_leakage_power : 0;

    voltage_map (vccd1, 1.95);
    voltage_map (vssd1, 0);
    voltage_map (vdda, 1.80);           /* the analog supply is 1.8 V at every corner */
    voltage_map (vssa, 0);

    type (word32) {
        base_type : array;
        data_type : bit;
        bit_width : 32;
        bit_from : 31;
        bit_to : 0;
        downto : true;
    }

    cell (link_serializer) {
        area : 75000;
        is_macro_cell : true;
        dont_touch : true;
        dont_use : true;
        interface_timing : true;

        /* Power is booked per instance in the sign-off configuration, so the view carries none. */
        cell_leakage_power : 0;

        pg_pin (vccd1) {
            voltage_name : vccd1;
            pg_type : primary_power;
        }
        pg_pin (vssd1) {
            voltage_name : vssd1;
            pg_type : primary_ground;
        }
        pg_pin (vdda) {
            voltage_name : vdda;
            pg_type : primary_power;
        }
        pg_pin (vssa) {
            voltage_name : vssa;
            pg_type : primary_ground;
        }

        pin (clk) {
            direction : input;
            clock : true;
            capacitance : 0.012;
            max_transition : 0.5;
            related_power_pin : vccd1;
            related_ground_pin : vssd1;
            /* Internal insertion, for the clock tree builder only: the setup and hold below are referred to this pin. */
            timing () {
                timing_type : min_clock_tree_path;
                timing_sense : positive_unate;
                cell_rise (scalar) { values ("0.8"); }
                cell_fall (scalar) { values ("0.8"); }
            }
            timing () {
                timing_type : max_clock_tree_path;
                timing_sense : positive_unate;
                cell_rise (scalar) { values ("0.8"); }
                cell_fall (scalar) { values ("0.8"); }
            }
        }

        bus (data) {
            bus_type : word32;
            direction : input;
            capacitance : 0.0035;
            related_power_pin : vccd1;
            related_ground_pin : vssd1;
            timing () {
                related_pin : clk;
                timing_type : setup_rising;
                rise_constraint (scalar) { values ("1.5"); }
                fall_constraint (scalar) { values ("1.5"); }
            }
            timing () {
                related_pin : clk;
                timing_type : hold_rising;
                rise_constraint (scalar) { values ("0.5"); }
                fall_constraint (scalar) { values ("0.5"); }
            }
        }

        pin (enable) {
            direction : input;
            capacitance : 0.0035;
            related_power_pin : vccd1;
            related_ground_pin : vssd1;
            timing () {
                related_pin : clk;
                timing_type : setup_rising;
                rise_constraint (scalar) { values ("1.5"); }
                fall_constraint (scalar) { values ("1.5"); }
            }
            timing () {
                related_pin : clk;
                timing_type : hold_rising;
                rise_constraint (scalar) { values ("0.5"); }
                fall_constraint (scalar) { values ("0.5"); }
            }
        }

        /* locked is asynchronous to every clock, so it has no timing arc. The core takes it through a
           two-flop synchronizer, and the constraints bound the path to its first stage. */
        pin (locked) {
            direction : output;
            max_capacitance : 0.1;
            related_power_pin : vccd1;
            related_ground_pin : vssd1;
        }

        /* Analog lanes, wired straight to the top ports: no arc. */
        pin (lane0_p) {
            direction : output;
            related_power_pin : vdda;
            related_ground_pin : vssa;
        }
        pin (lane0_n) {
            direction : output;
            related_power_pin : vdda;
            related_ground_pin : vssa;
        }
        pin (lane1_p) {
            direction : output;
            related_power_pin : vdda;
            related_ground_pin : vssa;
        }
        pin (lane1_n) {
            direction : output;
            related_power_pin : vdda;
            related_ground_pin : vssa;
        }
    }
}
