`verilator_config

// Only the design's nets are dumped for power. With the testbench's own
// processes traced as well, Verilator 5.046 stops with an internal error
// (V3Localize, on the bench's clock process) on release 1.4's top netlist.
tracing_off -file "*/mce_tb.sv"
tracing_off -file "*/mce_model_pkg.sv"
