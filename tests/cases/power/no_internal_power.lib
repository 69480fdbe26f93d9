library (fakeregfile_128x64_stripped) {
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1mA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1, ff);
    nom_voltage : 0.7;
    cell (fakeregfile_128x64) {
        area : 275.188;
        pin (rclk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
        }
        pin (wclk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
        }
        cell_leakage_power : 128.9;
    }
}
