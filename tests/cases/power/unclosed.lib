library (fakeregfile_128x64_cut) {
    time_unit : "1ns";
    nom_voltage : 0.7;
    cell (fakeregfile_128x64) {
        pin (rclk) {
            direction : input;
            internal_power () {
                rise_power (scalar) {
                    values ("1.345");
                }
