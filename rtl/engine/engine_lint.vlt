`verilator_config

// shared package: sizes kept for other units, names fixed by the formats
lint_off -rule UNUSEDPARAM -file "*rtl/common/hqos_pkg.sv"
lint_off -rule SYMRSVDWORD -file "*rtl/common/hqos_pkg.sv"

// engine group: only the port fields of each copy's state are voted at the group
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group.sv" -match "*copy_state_*"

// found bits known set, the beam implied when three are clear, fields of a view,
// and the shaper views that only the testbench reads
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_copy.sv" -match "*committed_choice*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_copy.sv" -match "*excess_choice*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_copy.sv" -match "*class_choice*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_copy.sv" -match "*refresh_first*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_copy.sv" -match "*voted_refresh_pending*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_copy.sv" -match "*terminal_loaded*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_copy.sv" -match "*beam_tokens*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_copy.sv" -match "*beam_burst*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_copy.sv" -match "*'word'*"

// host writes go straight into the working records, so the record views leave those fields unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_copy.sv" -match "*'terminal'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_copy.sv" -match "*'group'*"

// the field decoder sees the whole local address
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_group_host_fields.sv"

// engine_pkg sizes that the group does not use
lint_off -rule UNUSEDPARAM -file "*rtl/engine/engine_pkg.sv"
