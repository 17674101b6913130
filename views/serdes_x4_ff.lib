/* ---------------------------------------------------------------------------
 * serdes_x4_ff.lib: SerDes PHY timing view, FF corner
 * --------------------------------------------------------------------------- */
/*
 * Written by views/make_views.py. Receive outputs hold for 0.300 ns and are
 * valid by 0.560 ns after clk rises. Each output has two arcs with
 * complementary conditions on clk, because the timer keeps one arc per pin
 * pair and condition: hold analysis takes the earliest change, setup the
 * latest valid time.
 */
library(serdes_x4_ff) {
    comment : "SerDes PHY interface view, FF corner. Arcs are taken at the clk pin and are the same at every corner; they include the PHY's 240 ps internal clock insertion.";
    technology (cmos);
    delay_model : table_lookup;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    pulling_resistance_unit : "1kohm";
    nom_process : 1;
    nom_temperature : 0;
    nom_voltage : 0.77;
    operating_conditions(PVT_0P77V_0C) {
        process : 1;
        temperature : 0;
        voltage : 0.77;
        tree_type : balanced_tree;
    }
    default_operating_conditions : PVT_0P77V_0C;
    default_max_transition : 0.227;
    default_fanout_load : 1;
    default_cell_leakage_power : 0;
    default_input_pin_cap : 0;
    default_output_pin_cap : 0;
    default_inout_pin_cap : 0;
    slew_derate_from_library : 1.0;
    slew_lower_threshold_pct_fall : 20;
    slew_upper_threshold_pct_fall : 80;
    slew_lower_threshold_pct_rise : 20;
    slew_upper_threshold_pct_rise : 80;
    input_threshold_pct_fall : 50;
    input_threshold_pct_rise : 50;
    output_threshold_pct_fall : 50;
    output_threshold_pct_rise : 50;

    lu_table_template(delay_template) {
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
        index_1 ("1000, 1001");
        index_2 ("1000, 1001");
    }
    lu_table_template(slew_template) {
        variable_1 : total_output_net_capacitance;
        index_1 ("1000, 1001");
    }
    lu_table_template(constraint_template) {
        variable_1 : related_pin_transition;
        variable_2 : constrained_pin_transition;
        index_1 ("1000, 1001");
        index_2 ("1000, 1001");
    }
    power_lut_template(energy_template) {
        variable_1 : input_transition_time;
        index_1 ("1000, 1001");
    }
    type(word_64) {
        base_type : array;
        data_type : bit;
        bit_width : 64;
        bit_from : 63;
        bit_to : 0;
        downto : true;
    }
    cell(serdes_x4) {
        area : 3600.0;
        interface_timing : true;
        cell_leakage_power : 0;
        pin(clk) {
            direction : input;
            capacitance : 0.002;
            clock : true;
            internal_power() {
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.010, 0.010");
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.010, 0.010");
                }
            }
        }
        bus(rx_data) {
            bus_type : word_64;
            direction : output;
            max_capacitance : 0.500;
            timing() {
                related_pin : "clk";
                timing_type : rising_edge;
                timing_sense : non_unate;
                when : "clk";
                cell_rise(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.560, 0.560", "0.560, 0.560");
                }
                cell_fall(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.560, 0.560", "0.560, 0.560");
                }
                rise_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
                fall_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
            }
            timing() {
                related_pin : "clk";
                timing_type : rising_edge;
                timing_sense : non_unate;
                when : "!clk";
                cell_rise(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.300, 0.300", "0.300, 0.300");
                }
                cell_fall(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.300, 0.300", "0.300, 0.300");
                }
                rise_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
                fall_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
            }
        }
        pin(rx_valid) {
            direction : output;
            max_capacitance : 0.500;
            timing() {
                related_pin : "clk";
                timing_type : rising_edge;
                timing_sense : non_unate;
                when : "clk";
                cell_rise(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.560, 0.560", "0.560, 0.560");
                }
                cell_fall(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.560, 0.560", "0.560, 0.560");
                }
                rise_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
                fall_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
            }
            timing() {
                related_pin : "clk";
                timing_type : rising_edge;
                timing_sense : non_unate;
                when : "!clk";
                cell_rise(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.300, 0.300", "0.300, 0.300");
                }
                cell_fall(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.300, 0.300", "0.300, 0.300");
                }
                rise_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
                fall_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
            }
        }
        pin(rx_sop) {
            direction : output;
            max_capacitance : 0.500;
            timing() {
                related_pin : "clk";
                timing_type : rising_edge;
                timing_sense : non_unate;
                when : "clk";
                cell_rise(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.560, 0.560", "0.560, 0.560");
                }
                cell_fall(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.560, 0.560", "0.560, 0.560");
                }
                rise_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
                fall_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
            }
            timing() {
                related_pin : "clk";
                timing_type : rising_edge;
                timing_sense : non_unate;
                when : "!clk";
                cell_rise(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.300, 0.300", "0.300, 0.300");
                }
                cell_fall(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.300, 0.300", "0.300, 0.300");
                }
                rise_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
                fall_transition(slew_template) {
                    index_1 ("0.005, 0.500");
                    values ("0.009, 0.227");
                }
            }
        }
        bus(tx_data) {
            bus_type : word_64;
            direction : input;
            capacitance : 0.001;
            timing() {
                related_pin : "clk";
                timing_type : setup_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.200, 0.200", "0.200, 0.200");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.200, 0.200", "0.200, 0.200");
                }
            }
            timing() {
                related_pin : "clk";
                timing_type : hold_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.060, 0.060", "0.060, 0.060");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.060, 0.060", "0.060, 0.060");
                }
            }
            internal_power() {
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.002, 0.002");
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.002, 0.002");
                }
            }
        }
        pin(tx_valid) {
            direction : input;
            capacitance : 0.001;
            timing() {
                related_pin : "clk";
                timing_type : setup_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.200, 0.200", "0.200, 0.200");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.200, 0.200", "0.200, 0.200");
                }
            }
            timing() {
                related_pin : "clk";
                timing_type : hold_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.060, 0.060", "0.060, 0.060");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.060, 0.060", "0.060, 0.060");
                }
            }
            internal_power() {
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.002, 0.002");
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.002, 0.002");
                }
            }
        }
        pin(tx_sop) {
            direction : input;
            capacitance : 0.001;
            timing() {
                related_pin : "clk";
                timing_type : setup_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.200, 0.200", "0.200, 0.200");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.200, 0.200", "0.200, 0.200");
                }
            }
            timing() {
                related_pin : "clk";
                timing_type : hold_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.060, 0.060", "0.060, 0.060");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.060, 0.060", "0.060, 0.060");
                }
            }
            internal_power() {
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.002, 0.002");
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("0.002, 0.002");
                }
            }
        }
    }
}
