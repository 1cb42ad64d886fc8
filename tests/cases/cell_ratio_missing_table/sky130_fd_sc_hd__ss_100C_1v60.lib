library ("cell_ratio_missing_table") {
    lu_table_template ("delay_2_2") {
        variable_1 : "input_net_transition";
        variable_2 : "total_output_net_capacitance";
        index_1("1, 2");
        index_2("1, 2");
    }
    cell ("sky130_fd_sc_hd__buf_1") {
        area : 3.75;
        pin ("A") {
            capacitance : 0.002;
            direction : "input";
        }
        pin ("X") {
            direction : "output";
            function : "(A)";
            timing () {
                cell_rise ("delay_2_2") {
                    index_1("0.01, 0.5");
                    index_2("0.001, 0.1");
                    values("0.1, 0.5", \
                        "0.2, 0.6");
                }
                related_pin : "A";
                rise_transition ("delay_2_2") {
                    index_1("0.01, 0.5");
                    index_2("0.001, 0.1");
                    values("0.05, 0.8", \
                        "0.06, 0.8");
                }
                fall_transition ("delay_2_2") {
                    index_1("0.01, 0.5");
                    index_2("0.001, 0.1");
                    values("0.04, 0.6", \
                        "0.05, 0.6");
                }
                timing_sense : "positive_unate";
                timing_type : "combinational";
            }
        }
    }
}
