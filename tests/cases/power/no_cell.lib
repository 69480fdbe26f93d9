library (other_memory) {
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1mA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1, ff);
    nom_voltage : 0.7;
    cell (other_memory_32x8) {
        area : 20.0;
        pin (clk) {
            direction : input;
            capacitance : 0.01;
            clock : true;
            internal_power () {
                rise_power (scalar) {
                    values ("0.1");
                }
                fall_power (scalar) {
                    values ("0.1");
                }
            }
        }
        cell_leakage_power : 1.0;
    }
}
