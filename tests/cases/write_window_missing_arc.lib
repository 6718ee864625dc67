library (tcal_part_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,8");
  }
  cell (tcal_part) {
    pin("phy_tsv_clk_w0") {
      direction : input;
      clock : true;
    }
    pin("phy_wclk0") {
      direction : output;
      timing() {
        related_pin : "phy_tsv_clk_w0";
        timing_type : combinational;
        sdf_cond : "1'b1";
        cell_rise(delay) { values("140,150","142,152"); }
        cell_fall(delay) { values("141,151","143,153"); }
      }
      timing() {
        related_pin : "phy_tsv_clk_w0";
        timing_type : combinational;
        cell_rise(delay) { values("146,156","148,158"); }
        cell_fall(delay) { values("147,157","149,159"); }
      }
    }
    bus("phy_wdata0") {
      pin("phy_wdata0[0]") {
        direction : output;
        timing() {
          related_pin : "phy_tsv_clk_w0";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay) { values("139,149","141,151"); }
          cell_fall(delay) { values("140,150","142,152"); }
        }
        timing() {
          related_pin : "phy_tsv_clk_w0";
          timing_type : rising_edge;
          cell_rise(delay) { values("145,155","147,157"); }
          cell_fall(delay) { values("146,156","148,158"); }
        }
      }
      pin("phy_wdata0[1]") {
        direction : output;
        timing() {
          related_pin : "phy_tsv_clk_w0";
          timing_type : rising_edge;
          cell_rise(delay) { values("145,155","147,157"); }
          cell_fall(delay) { values("146,156","148,158"); }
        }
      }
    }
    pin("phy_wvalid0") {
      direction : output;
      timing() {
        related_pin : "phy_tsv_clk_w0";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) { values("139,149","141,151"); }
        cell_fall(delay) { values("140,150","142,152"); }
      }
      timing() {
        related_pin : "phy_tsv_clk_w0";
        timing_type : rising_edge;
        cell_rise(delay) { values("145,155","147,157"); }
        cell_fall(delay) { values("146,156","148,158"); }
      }
    }
  }
}
