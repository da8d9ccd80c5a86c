`verilator_config
lint_off -file "/opt/orfs/flow/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN
lint_off -rule TIMESCALEMOD
