`verilator_config
// Tracing the bench's package variables, which its forked tasks write,
// stops Verilator with an internal error, so only the design and the bench
// module are traced.
tracing_off -file "tb/massicot_rrs_*_pkg.sv"
tracing_off -file "model/*"
