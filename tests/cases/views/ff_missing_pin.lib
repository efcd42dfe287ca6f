/* Fast model of a reduced store_queue without the dc_ready pin */
library (store_queue_ff) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  nom_temperature                : 25.0;
  nom_voltage                    : 0.77;
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0.0);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
  }
  type ("dc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("store_queue") {
    area : 17052.768 
    is_macro_cell : true;
    pin("clk") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      clock : true;
      capacitance : 15.0773;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("155.60000");
        }
        cell_fall(scalar) {
          values("165.60000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("226.10000");
        }
        cell_fall(scalar) {
          values("236.10000");
        }
      }
    }
    pin("dc_valid") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : output;
      capacitance : 0.1727;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("362.10000,366.10000,378.10000,398.10000,426.10000,462.10000,506.10000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("14.00000,22.00000,46.00000,86.00000,142.00000,214.00000,302.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("358.90000,362.40000,372.90000,390.40000,414.90000,446.40000,484.90000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("12.00000,18.00000,36.00000,66.00000,108.00000,162.00000,228.00000");
        }
      }
    }
    pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    bus("dc_data") {
      bus_type : dc_data;
      direction : output;
      capacitance : 0.0000;
    pin("dc_data[1]") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : output;
      capacitance : 0.1727;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("344.00000,348.00000,360.00000,380.00000,408.00000,444.00000,488.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("14.00000,22.00000,46.00000,86.00000,142.00000,214.00000,302.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("341.20000,344.70000,355.20000,372.70000,397.20000,428.70000,467.20000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("12.00000,18.00000,36.00000,66.00000,108.00000,162.00000,228.00000");
        }
      }
    }
    pin("dc_data[0]") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : output;
      capacitance : 0.1727;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("342.60000,346.60000,358.60000,378.60000,406.60000,442.60000,486.60000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("14.00000,22.00000,46.00000,86.00000,142.00000,214.00000,302.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("339.80000,343.30000,353.80000,371.30000,395.80000,427.30000,465.80000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("12.00000,18.00000,36.00000,66.00000,108.00000,162.00000,228.00000");
        }
      }
    }
    }
  }
}
