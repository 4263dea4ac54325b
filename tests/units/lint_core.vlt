`verilator_config
// Spare bits of the receive-queue word, which link receive sends as zero
lint_off -rule UNUSEDSIGNAL -file "*/ra_agent_core.sv" -match "*rxq_head_data*"
// Skid-buffer outputs that a channel does not need
lint_off -rule UNUSEDSIGNAL -file "*/ra_fabric_port.sv" -match "*_entry*"
lint_off -rule UNUSEDSIGNAL -file "*/ra_fabric_port.sv" -match "*wdat_occupied*"
