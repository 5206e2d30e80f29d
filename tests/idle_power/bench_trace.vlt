`verilator_config

// Only the design's nets are dumped for power. With the testbench's own
// processes traced, Verilator 5.046 stops with an internal error
// (V3Localize, on the bench's clock process) on release 1.4's top netlist.
// The top is compiled as a block of its own, so that its nets stay traced
// while the testbench's are not.
hier_block -module "mce_top"
tracing_off -file "*/mce_tb.sv"
tracing_off -file "*/mce_model_pkg.sv"
