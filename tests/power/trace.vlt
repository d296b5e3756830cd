`verilator_config

// Trace the pins of every cell, which is where OpenSTA's read_vcd looks for activity, but not the primitives
// inside the cells, the SRAM models or the bench's packages
tracing_off -file "*primitives.v"
tracing_off -file "*RM_IHPSG13_1P_*.v"
tracing_off -file "*rb_bench_pkg.sv"
tracing_off -file "*rb_model_pkg.sv"
