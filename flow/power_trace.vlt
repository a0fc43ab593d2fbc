`verilator_config

// OpenSTA takes activity from instance pins only, so the cell and macro models are traced for
// their ports. Their large arrays stay out by the default depth limit.
tracing_off -file "*tb/epq_tb_pkg.sv"
tracing_off -file "*flow/power_window.sv"
