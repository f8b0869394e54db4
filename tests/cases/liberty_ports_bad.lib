/* Cut down from the slow timing view that make views-prs_top writes: six pins, with the setup arc of res_ready 20 ps later than the layout gives. */
library (prs_top_slow) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  define (same_signal, pin, string);
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,293.944");
  }
  lu_table_template(template_9) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,293.944");
  }
  lu_table_template(template_10) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,293.944");
    index_2("0.0716,5.76,46.08,92.16");
  }
  lu_table_template(template_11) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0716,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_12) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,293.944");
    index_2("0.0716,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_13) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0716,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_15) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,293.944");
    index_2("0,5,10,20,40,80,160,319.922");
  }
  lu_table_template(template_137) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,293.944");
    index_2("0,5,10,20,40,80,160,319.897");
  }
  lu_table_template(template_152) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,293.944");
    index_2("0,5,10,20,40,80,160,319.927");
  }
  lu_table_template(template_319) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,293.944");
    index_2("0.0333,5.76,46.08,92.16");
  }
  lu_table_template(template_320) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0333,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_321) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,293.944");
    index_2("0.0333,2.88,11.52,46.08,92.16");
  }

  cell ("prs_top") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 15.0634;
      rise_capacitance : 15.063446;
      rise_capacitance_range (14.770931, 15.063446);
      fall_capacitance : 15.062546;
      fall_capacitance_range (14.760506, 15.062546);
      max_transition : 293.94437;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_8) {
 values("110.87,110.89,110.9,110.66,109.95,108.5,105.76,101.56");
        }
        fall_constraint(template_8) {
 values("188.31,188.59,188.88,189.54,191.21,194.09,199.12,206.38");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("854.02258");
        }
        fall_constraint(scalar) {
          values("854.02258");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_9) {
 values("494.55,496.01,497.48,500,504.26,511.02,521.17,533.63");
        }
        cell_fall(template_9) {
 values("524.97,526.57,528.17,531.12,536.57,545.49,559.53,577.72");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_9) {
 values("550.75,552.22,553.68,556.12,560.37,567.04,577.1,589.52");
        }
        cell_fall(template_9) {
 values("612.67,614.26,615.86,618.77,624.21,633.04,646.99,665.13");
        }
      }
    }
    pin("hdr_handle[23]") {
      direction : input;
      capacitance : 0.5676;
      rise_capacitance : 0.567564;
      rise_capacitance_range (0.427879, 0.567564);
      fall_capacitance : 0.567439;
      fall_capacitance_range (0.421849, 0.567439);
      max_transition : 319.92728;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_152) {
 values("395.32,393.57,391.82,388.37,381.79,371.45,357.16,337.08",\
 "396.86,395.11,393.35,389.9,383.32,372.99,358.69,338.61",\
 "398.4,396.64,394.89,391.44,384.86,374.52,360.23,340.15",\
 "400.96,399.2,397.45,394,387.42,377.09,362.79,342.71",\
 "405.42,403.67,401.91,398.47,391.89,381.55,367.25,347.18",\
 "412.42,410.67,408.91,405.47,398.89,388.55,374.25,354.17",\
 "422.99,421.24,419.48,416.04,409.46,399.12,384.82,364.75",\
 "436.03,434.27,432.52,429.07,422.49,412.15,397.86,377.78");
        }
        fall_constraint(template_152) {
 values("396.5,394.94,393.38,389.94,383.19,371.57,355.99,335.57",\
 "398.04,396.48,394.91,391.47,384.72,373.11,357.52,337.11",\
 "399.58,398.01,396.45,393.01,386.26,374.64,359.06,338.64",\
 "402.14,400.58,399.01,395.57,388.82,377.21,361.62,341.21",\
 "406.6,405.04,403.47,400.04,393.29,381.67,366.09,345.67",\
 "413.6,412.04,410.47,407.03,400.28,388.67,373.09,352.67",\
 "424.17,422.61,421.04,417.61,410.86,399.24,383.66,363.24",\
 "437.21,435.64,434.08,430.64,423.89,412.27,396.69,376.27");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_152) {
 values("-283.74,-281.81,-279.87,-276.06,-268.79,-257.4,-241.66,-219.45",\
 "-285.13,-283.2,-281.26,-277.45,-270.18,-258.79,-243.05,-220.84",\
 "-286.52,-284.59,-282.65,-278.84,-271.57,-260.18,-244.44,-222.23",\
 "-288.91,-286.98,-285.05,-281.23,-273.96,-262.57,-246.84,-224.62",\
 "-292.95,-291.02,-289.09,-285.27,-278,-266.61,-250.88,-228.66",\
 "-299.35,-297.42,-295.48,-291.67,-284.4,-273.01,-257.27,-235.06",\
 "-308.96,-307.03,-305.1,-301.28,-294.01,-282.62,-266.89,-244.68",\
 "-320.76,-318.82,-316.89,-313.07,-305.81,-294.41,-278.68,-256.47");
        }
        fall_constraint(template_152) {
 values("-275.2,-273.47,-271.74,-267.94,-260.49,-247.64,-230.4,-207.85",\
 "-276.59,-274.86,-273.13,-269.33,-261.88,-249.03,-231.79,-209.24",\
 "-277.98,-276.25,-274.52,-270.72,-263.27,-250.42,-233.18,-210.63",\
 "-280.37,-278.65,-276.91,-273.12,-265.66,-252.81,-235.57,-213.02",\
 "-284.41,-282.69,-280.95,-277.16,-269.7,-256.85,-239.61,-217.06",\
 "-290.81,-289.08,-287.35,-283.55,-276.1,-263.25,-246.01,-223.46",\
 "-300.43,-298.7,-296.97,-293.17,-285.71,-272.87,-255.62,-233.08",\
 "-312.22,-310.49,-308.76,-304.96,-297.5,-284.66,-267.41,-244.87");
        }
      }
    }
    pin("hdr_data[241]") {
      direction : input;
      capacitance : 0.7080;
      rise_capacitance : 0.708012;
      rise_capacitance_range (0.568327, 0.708012);
      fall_capacitance : 0.707887;
      fall_capacitance_range (0.562297, 0.707887);
      max_transition : 319.89667;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_137) {
 values("420.13,418.37,416.6,413.16,406.58,396.21,381.83,361.75",\
 "421.67,419.9,418.14,414.7,408.11,397.75,383.37,363.28",\
 "423.2,421.44,419.67,416.24,409.65,399.28,384.9,364.82",\
 "425.77,424,422.23,418.8,412.21,401.84,387.47,367.38",\
 "430.23,428.46,426.7,423.26,416.67,406.31,391.93,371.85",\
 "437.23,435.46,433.7,430.26,423.67,413.31,398.93,378.85",\
 "447.8,446.03,444.27,440.83,434.24,423.88,409.5,389.42",\
 "460.83,459.07,457.3,453.87,447.28,436.91,422.53,402.45");
        }
        fall_constraint(template_137) {
 values("424.44,422.88,421.32,417.88,411.12,399.49,383.91,363.51",\
 "425.98,424.42,422.85,419.41,412.65,401.03,385.44,365.05",\
 "427.51,425.95,424.39,420.95,414.19,402.56,386.98,366.58",\
 "430.08,428.52,426.95,423.51,416.75,405.13,389.54,369.15",\
 "434.54,432.98,431.42,427.98,421.21,409.59,394.01,373.61",\
 "441.54,439.98,438.42,434.98,428.21,416.59,401,380.61",\
 "452.11,450.55,448.99,445.55,438.78,427.16,411.58,391.18",\
 "465.14,463.58,462.02,458.58,451.82,440.19,424.61,404.21");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_137) {
 values("-312.89,-310.94,-308.99,-305.19,-297.91,-286.46,-270.67,-248.45",\
 "-314.28,-312.33,-310.38,-306.58,-299.3,-287.85,-272.06,-249.84",\
 "-315.67,-313.72,-311.77,-307.97,-300.69,-289.24,-273.45,-251.23",\
 "-318.06,-316.11,-314.17,-310.36,-303.09,-291.63,-275.84,-253.62",\
 "-322.1,-320.15,-318.21,-314.4,-307.13,-295.67,-279.88,-257.66",\
 "-328.5,-326.55,-324.6,-320.8,-313.52,-302.07,-286.28,-264.06",\
 "-338.11,-336.16,-334.22,-330.42,-323.14,-311.69,-295.89,-273.68",\
 "-349.9,-347.96,-346.01,-342.21,-334.93,-323.48,-307.68,-285.47");
        }
        fall_constraint(template_137) {
 values("-307.29,-305.56,-303.83,-300.03,-292.56,-279.7,-262.46,-239.94",\
 "-308.68,-306.95,-305.22,-301.42,-293.95,-281.09,-263.85,-241.33",\
 "-310.07,-308.34,-306.61,-302.81,-295.34,-282.48,-265.24,-242.72",\
 "-312.46,-310.73,-309,-305.2,-297.73,-284.87,-267.63,-245.11",\
 "-316.5,-314.77,-313.04,-309.24,-301.77,-288.91,-271.67,-249.15",\
 "-322.9,-321.17,-319.44,-315.64,-308.17,-295.31,-278.07,-255.55",\
 "-332.51,-330.78,-329.05,-325.25,-317.78,-304.93,-287.68,-265.16",\
 "-344.3,-342.58,-340.85,-337.05,-329.57,-316.72,-299.47,-276.95");
        }
      }
    }
    pin("res_ready") {
      direction : input;
      capacitance : 0.5974;
      rise_capacitance : 0.597377;
      rise_capacitance_range (0.457692, 0.597377);
      fall_capacitance : 0.597252;
      fall_capacitance_range (0.451662, 0.597252);
      max_transition : 319.92242;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_15) {
 values("369.79,367.98,366.17,362.78,356.16,345.87,331.52,311.62",\
 "371.33,369.52,367.71,364.31,357.7,347.41,333.05,313.16",\
 "372.87,371.06,369.25,365.85,359.23,348.95,334.59,314.7",\
 "375.44,373.63,371.82,368.42,361.8,351.52,337.16,317.26",\
 "379.91,378.1,376.29,372.89,366.27,355.99,341.63,321.74",\
 "386.93,385.12,383.31,379.91,373.29,363.01,348.65,328.75",\
 "397.53,395.72,393.91,390.52,383.9,373.61,359.26,339.36",\
 "410.62,408.8,406.99,403.6,396.98,386.69,372.34,352.44");
        }
        fall_constraint(template_15) {
 values("362.53,360.97,359.41,355.97,349.15,337.76,322.65,303.06",\
 "364.07,362.51,360.95,357.5,350.69,339.29,324.19,304.6",\
 "365.6,364.05,362.49,359.04,352.23,340.83,325.73,306.14",\
 "368.17,366.61,365.06,361.61,354.8,343.4,328.29,308.7",\
 "372.64,371.09,369.53,366.08,359.27,347.87,332.77,313.18",\
 "379.66,378.11,376.55,373.1,366.29,354.89,339.78,320.2",\
 "390.27,388.71,387.15,383.71,376.89,365.5,350.39,330.8",\
 "403.35,401.79,400.23,396.79,389.97,378.58,363.47,343.88");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_15) {
 values("-188.15,-186.15,-184.15,-180.4,-173.1,-161.73,-145.88,-123.82",\
 "-189.54,-187.54,-185.54,-181.79,-174.49,-163.12,-147.27,-125.21",\
 "-190.94,-188.93,-186.93,-183.18,-175.88,-164.51,-148.66,-126.6",\
 "-193.33,-191.33,-189.33,-185.58,-178.28,-166.91,-151.06,-129",\
 "-197.38,-195.38,-193.38,-189.63,-182.33,-170.95,-155.11,-133.05",\
 "-203.8,-201.8,-199.8,-196.05,-188.74,-177.37,-161.52,-139.47",\
 "-213.44,-211.44,-209.44,-205.69,-198.39,-187.01,-171.17,-149.11",\
 "-225.28,-223.28,-221.28,-217.53,-210.23,-198.85,-183,-160.95");
        }
        fall_constraint(template_15) {
 values("-182.61,-180.89,-179.16,-175.35,-167.85,-155.23,-138.39,-116.48",\
 "-184,-182.28,-180.55,-176.75,-169.24,-156.62,-139.78,-117.87",\
 "-185.39,-183.67,-181.95,-178.14,-170.63,-158.01,-141.17,-119.26",\
 "-187.79,-186.07,-184.34,-180.53,-173.03,-160.41,-143.57,-121.66",\
 "-191.83,-190.11,-188.39,-184.58,-177.08,-164.46,-147.62,-125.71",\
 "-198.25,-196.53,-194.81,-191,-183.49,-170.87,-154.03,-132.12",\
 "-207.9,-206.18,-204.45,-200.64,-193.14,-180.52,-163.68,-141.77",\
 "-219.73,-218.01,-216.29,-212.48,-204.97,-192.35,-175.51,-153.6");
        }
      }
    }
    pin("hdr_ready") {
      direction : output;
      capacitance : 0.0716;
      rise_capacitance : 0.071599;
      rise_capacitance_range (0.071599, 0.071599);
      fall_capacitance : 0.071599;
      fall_capacitance_range (0.071599, 0.071599);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_10) {
 values("677.27,697.42,827.84,976.46",\
 "686.97,707.12,837.53,986.16",\
 "693.7,713.85,844.27,992.89",\
 "703.82,723.97,854.39,1003.01",\
 "716.23,736.39,866.8,1015.42");
        }
        rise_transition(template_11) {
 values("8.2,17.06,27.06,47.9,90.75,177.3,350.85,698.37");
        }
        cell_fall(template_12) {
 values("674.31,683.47,705.99,790.64,903.16",\
 "684.01,693.16,715.69,800.33,912.86",\
 "690.74,699.9,722.42,807.07,919.59",\
 "700.86,710.02,732.54,817.19,929.71",\
 "713.28,722.43,744.95,829.6,942.13");
        }
        fall_transition(template_13) {
 values("8.57,14.91,36.82,67.1,128.94,253.54,503.8");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_10) {
 values("705.11,725.26,855.68,1004.3",\
 "714.73,734.88,865.29,1013.92",\
 "721.39,741.55,871.96,1020.58",\
 "731.46,751.61,882.03,1030.65",\
 "743.87,764.03,894.44,1043.06");
        }
        rise_transition(template_11) {
 values("8.24,17.09,27.08,47.9,90.75,177.3,350.85,698.37");
        }
        cell_fall(template_12) {
 values("701.69,710.84,733.36,818,930.53",\
 "711.31,720.46,742.98,827.62,940.14",\
 "717.97,727.13,749.64,834.28,946.81",\
 "728.04,737.19,759.71,844.35,956.88",\
 "740.45,749.61,772.12,856.76,969.29");
        }
        fall_transition(template_13) {
 values("8.68,15.01,36.91,67.19,129.02,253.63,503.89");
        }
      }
    }
    pin("res_data[43]") {
      direction : output;
      capacitance : 0.0333;
      rise_capacitance : 0.033273;
      rise_capacitance_range (0.033273, 0.033273);
      fall_capacitance : 0.033273;
      fall_capacitance_range (0.033273, 0.033273);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_319) {
 values("691.09,711.83,842.13,990.67",\
 "700.8,721.54,851.85,1000.38",\
 "707.55,728.3,858.6,1007.14",\
 "717.71,738.45,868.75,1017.29",\
 "730.17,750.91,881.21,1029.75");
        }
        rise_transition(template_320) {
 values("10.39,19.15,28.84,48.89,91.13,177.37,350.65,697.94");
        }
        cell_fall(template_321) {
 values("681.54,691.18,713.88,798.06,910.47",\
 "691.26,700.89,723.59,807.78,920.19",\
 "698.01,707.65,730.35,814.53,926.94",\
 "708.16,717.8,740.5,824.68,937.09",\
 "720.62,730.26,752.96,837.14,949.55");
        }
        fall_transition(template_320) {
 values("10.38,16.58,23.53,37.76,67.6,128.85,253.45,503.34");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_319) {
 values("716.66,737.43,867.73,1016.27",\
 "726.3,747.06,877.37,1025.9",\
 "732.98,753.75,884.05,1032.58",\
 "743.08,763.85,894.15,1042.68",\
 "755.54,776.3,906.61,1055.14");
        }
        rise_transition(template_320) {
 values("10.52,19.25,28.92,48.95,91.18,177.38,350.66,697.94");
        }
        cell_fall(template_321) {
 values("707.17,716.84,739.57,823.72,936.13",\
 "716.81,726.48,749.21,833.36,945.77",\
 "723.49,733.16,755.89,840.04,952.45",\
 "733.59,743.26,765.99,850.14,962.55",\
 "746.05,755.72,778.45,862.6,975.01");
        }
        fall_transition(template_320) {
 values("10.53,16.71,23.65,37.84,67.64,128.85,253.45,503.34");
        }
      }
    }
  }
}
