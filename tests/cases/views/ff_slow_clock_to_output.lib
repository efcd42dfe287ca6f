/* Fast model of a reduced store_queue with nearly the slow clock-to-output times */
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
    pin("dc_ready") {
      related_power_pin : VDD;
      related_ground_pin : VSS;
      direction : input;
      capacitance : 6.8892;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("143.10000");
        }
        fall_constraint(scalar) {
          values("145.10000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("189.20000");
        }
        fall_constraint(scalar) {
          values("149.20000");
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
          values("645.34100,649.34100,661.34100,681.34100,709.34100,745.34100,789.34100");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("14.00000,22.00000,46.00000,86.00000,142.00000,214.00000,302.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("639.42400,642.92400,653.42400,670.92400,695.42400,726.92400,765.42400");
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
          values("614.68900,618.68900,630.68900,650.68900,678.68900,714.68900,758.68900");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("14.00000,22.00000,46.00000,86.00000,142.00000,214.00000,302.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("609.54800,613.04800,623.54800,641.04800,665.54800,697.04800,735.54800");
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
          values("611.19700,615.19700,627.19700,647.19700,675.19700,711.19700,755.19700");
        }
        rise_transition(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("14.00000,22.00000,46.00000,86.00000,142.00000,214.00000,302.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("607.22000,610.72000,621.22000,638.72000,663.22000,694.72000,733.22000");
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
