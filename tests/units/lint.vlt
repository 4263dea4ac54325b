`verilator_config
// Silence the kit's cell models, which are read only for their ports
lint_off -file "*/asap7sc7p5t_*"
