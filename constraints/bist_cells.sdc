# Clock alone, for the standalone synthesis of the self-test's modules (make bist-cells), which
# counts their cells by module. The select is combinational and gets a virtual clock.
if {[llength [get_ports -quiet clk]]} {
    create_clock -name clk -period 8.316 [get_ports clk]
} else {
    create_clock -name clk -period 8.316
}
