/* a Liberty view with no internal power, which the SRAM power view script must refuse */
library(sram_view_without_power) {
    cell(sram_case) {
        area : 1.0;
        pin(clk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
        }
        cell_leakage_power : 1.0;
    }
}
