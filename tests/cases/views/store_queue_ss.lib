/* Slow model of a reduced store_queue */
library (store_queue_ss) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  nom_temperature                : 100.0;
  nom_voltage                    : 0.63;
  voltage_map (VDD, 0.63);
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
          values("271.80000");
        }
        cell_fall(scalar) {
          values("281.80000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("384.50000");
        }
        cell_fall(scalar) {
          values("394.50000");
        }
      }
    }
    pin("dc_ready") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 6.8892;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("214.70000");
        }
        fall_constraint(scalar) {
          values("216.70000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("267.50000");
        }
        fall_constraint(scalar) {
          values("227.50000");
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
          values("665.30000,669.30000,681.30000,701.30000,729.30000,765.30000,809.30000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("14.00000,22.00000,46.00000,86.00000,142.00000,214.00000,302.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("659.20000,662.70000,673.20000,690.70000,715.20000,746.70000,785.20000");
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
          values("633.70000,637.70000,649.70000,669.70000,697.70000,733.70000,777.70000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("14.00000,22.00000,46.00000,86.00000,142.00000,214.00000,302.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("628.40000,631.90000,642.40000,659.90000,684.40000,715.90000,754.40000");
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
          values("630.10000,634.10000,646.10000,666.10000,694.10000,730.10000,774.10000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("14.00000,22.00000,46.00000,86.00000,142.00000,214.00000,302.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("626.00000,629.50000,640.00000,657.50000,682.00000,713.50000,752.00000");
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
