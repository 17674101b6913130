/* ---------------------------------------------------------------------------
 * fakeregfile_128x64.lib: accumulator macro timing, typical estimate
 * --------------------------------------------------------------------------- */
/*
 * An estimate, written by views/make_views.py; not characterised. The kit
 * ships no Liberty for fakeregfile_128x64, and its model has other ports. Pins and
 * directions are those of the kit's LEF. Paths through this view are
 * estimates and carry the 10% derate of a typical-only view.
 */
library(fakeregfile_128x64) {
    comment : "Estimate, typical corner only: the kit ships no Liberty for this macro. Figures follow the kit's fakeram views (clock to output 0.2 ns, setup and hold 0.05 ns).";
    technology (cmos);
    delay_model : table_lookup;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    pulling_resistance_unit : "1kohm";
    nom_process : 1;
    nom_temperature : 25;
    nom_voltage : 0.7;
    operating_conditions(PVT_0P7V_25C) {
        process : 1;
        temperature : 25;
        voltage : 0.7;
        tree_type : balanced_tree;
    }
    default_operating_conditions : PVT_0P7V_25C;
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
    type(data_64) {
        base_type : array;
        data_type : bit;
        bit_width : 64;
        bit_from : 63;
        bit_to : 0;
        downto : true;
    }
    type(address_7) {
        base_type : array;
        data_type : bit;
        bit_width : 7;
        bit_from : 6;
        bit_to : 0;
        downto : true;
    }
    cell(fakeregfile_128x64) {
        area : 280.896;
        interface_timing : true;
        cell_leakage_power : 32.0;
        memory() {
            type : ram;
            address_width : 7;
            word_width : 64;
        }
        pin(rclk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
            internal_power() {
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("1.100, 1.100");
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("1.100, 1.100");
                }
            }
        }
        pin(ren_in) {
            direction : input;
            capacitance : 0.005;
            timing() {
                related_pin : "rclk";
                timing_type : setup_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "rclk";
                timing_type : hold_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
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
        bus(raddr_in) {
            bus_type : address_7;
            direction : input;
            capacitance : 0.005;
            timing() {
                related_pin : "rclk";
                timing_type : setup_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "rclk";
                timing_type : hold_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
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
        bus(rdata_out) {
            bus_type : data_64;
            direction : output;
            max_capacitance : 0.500;
            memory_read() {
                address : raddr_in;
            }
            timing() {
                related_pin : "rclk";
                timing_type : rising_edge;
                timing_sense : non_unate;
                cell_rise(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.200, 0.200", "0.200, 0.200");
                }
                cell_fall(delay_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.005, 0.500");
                    values ("0.200, 0.200", "0.200, 0.200");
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
        pin(wclk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
            internal_power() {
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("1.100, 1.100");
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("1.100, 1.100");
                }
            }
        }
        pin(wen_in) {
            direction : input;
            capacitance : 0.005;
            timing() {
                related_pin : "wclk";
                timing_type : setup_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "wclk";
                timing_type : hold_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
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
        bus(waddr_in) {
            bus_type : address_7;
            direction : input;
            capacitance : 0.005;
            timing() {
                related_pin : "wclk";
                timing_type : setup_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "wclk";
                timing_type : hold_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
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
        bus(wdata_in) {
            bus_type : data_64;
            direction : input;
            capacitance : 0.005;
            memory_write() {
                address : waddr_in;
                clocked_on : "wclk";
            }
            timing() {
                related_pin : "wclk";
                timing_type : setup_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "wclk";
                timing_type : hold_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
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
        bus(wmask_in) {
            bus_type : data_64;
            direction : input;
            capacitance : 0.005;
            timing() {
                related_pin : "wclk";
                timing_type : setup_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
            }
            timing() {
                related_pin : "wclk";
                timing_type : hold_rising;
                rise_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
                }
                fall_constraint(constraint_template) {
                    index_1 ("0.009, 0.227");
                    index_2 ("0.009, 0.227");
                    values ("0.050, 0.050", "0.050, 0.050");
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
