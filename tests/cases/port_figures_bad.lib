/* Bad case of make port-figures-fails: shot_valid has no hold arc, dens_valid no early arc, */
/* and clk_apb no clock tree path. */
library (sdb_bad) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (sdb) {
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("300");
        }
        cell_fall(scalar) {
          values("300");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("350");
        }
        cell_fall(scalar) {
          values("350");
        }
      }
    }
    pin("clk_apb") {
      direction : input;
      clock : true;
    }
    pin("shot_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100");
        }
        fall_constraint(scalar) {
          values("-100");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("200");
        }
        fall_constraint(scalar) {
          values("200");
        }
      }
    }
    pin("shot_valid") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100");
        }
        fall_constraint(scalar) {
          values("-100");
        }
      }
    }
    pin("dens_ready") {
      direction : input;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100");
        }
        fall_constraint(scalar) {
          values("-100");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("200");
        }
        fall_constraint(scalar) {
          values("200");
        }
      }
    }
    pin("apb_paddr[0]") {
      direction : input;
      timing() {
        related_pin : "clk_apb";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100");
        }
        fall_constraint(scalar) {
          values("-100");
        }
      }
      timing() {
        related_pin : "clk_apb";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("200");
        }
        fall_constraint(scalar) {
          values("200");
        }
      }
    }
    pin("apb_psel") {
      direction : input;
      timing() {
        related_pin : "clk_apb";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100");
        }
        fall_constraint(scalar) {
          values("-100");
        }
      }
      timing() {
        related_pin : "clk_apb";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("200");
        }
        fall_constraint(scalar) {
          values("200");
        }
      }
    }
    pin("apb_penable") {
      direction : input;
      timing() {
        related_pin : "clk_apb";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100");
        }
        fall_constraint(scalar) {
          values("-100");
        }
      }
      timing() {
        related_pin : "clk_apb";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("200");
        }
        fall_constraint(scalar) {
          values("200");
        }
      }
    }
    pin("apb_pwrite") {
      direction : input;
      timing() {
        related_pin : "clk_apb";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100");
        }
        fall_constraint(scalar) {
          values("-100");
        }
      }
      timing() {
        related_pin : "clk_apb";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("200");
        }
        fall_constraint(scalar) {
          values("200");
        }
      }
    }
    pin("apb_pwdata[0]") {
      direction : input;
      timing() {
        related_pin : "clk_apb";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100");
        }
        fall_constraint(scalar) {
          values("-100");
        }
      }
      timing() {
        related_pin : "clk_apb";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("200");
        }
        fall_constraint(scalar) {
          values("200");
        }
      }
    }
    pin("shot_ready") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
          values("500");
        }
        cell_fall(scalar) {
          values("500");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("550");
        }
        cell_fall(scalar) {
          values("550");
        }
      }
    }
    pin("dens_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
          values("500");
        }
        cell_fall(scalar) {
          values("500");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("550");
        }
        cell_fall(scalar) {
          values("550");
        }
      }
    }
    pin("dens_valid") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("550");
        }
        cell_fall(scalar) {
          values("550");
        }
      }
    }
    pin("dens_last") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
          values("500");
        }
        cell_fall(scalar) {
          values("500");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("550");
        }
        cell_fall(scalar) {
          values("550");
        }
      }
    }
    pin("apb_prdata[0]") {
      direction : output;
      timing() {
        related_pin : "clk_apb";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
          values("500");
        }
        cell_fall(scalar) {
          values("500");
        }
      }
      timing() {
        related_pin : "clk_apb";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("550");
        }
        cell_fall(scalar) {
          values("550");
        }
      }
    }
    pin("apb_pready") {
      direction : output;
      timing() {
        related_pin : "clk_apb";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
          values("500");
        }
        cell_fall(scalar) {
          values("500");
        }
      }
      timing() {
        related_pin : "clk_apb";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("550");
        }
        cell_fall(scalar) {
          values("550");
        }
      }
    }
    pin("apb_pslverr") {
      direction : output;
      timing() {
        related_pin : "clk_apb";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
          values("500");
        }
        cell_fall(scalar) {
          values("500");
        }
      }
      timing() {
        related_pin : "clk_apb";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("550");
        }
        cell_fall(scalar) {
          values("550");
        }
      }
    }
  }
}
