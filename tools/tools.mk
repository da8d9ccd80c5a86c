# Tool commands

# Synthesis: the script reads LEVEL, TOP, BUILD_DIR, RTL_LIST, SDC_FUNC, MEMORY_LIST, BLACKBOXES and THREADS
SYNTH = gatesyn tools/synth.tcl

# Router, which takes OpenROAD's Tcl; a stage script runs and the router exits
ROUTER = laypnr -exit

# Equivalence of a netlist with the RTL: LEVEL NETLIST WORK_DIR
EQUIV = bash tools/equiv.sh

# Versions for the run records
TOOL_VERSIONS = gatesyn --version && laypnr -version && eqcheck --version && poppy --version

# Equivalence of each listed mutant with the RTL: [--self-test] [--threads N] [--build DIR] [PATCH..]
MUTANT_PROOFS = bash tools/mutant_proofs.sh

# Four-state simulation of a bench: FILE_LIST TOP SEED BUILD_DIR
FOUR_STATE = bash tools/four_state.sh

# Placed database check in both modes: LEVEL BUILD_DIR PLATFORM_DIR
CHECK_PLACED = bash tools/check_placed.sh

# Router's clock tree options for both levels: skew bound in ps for the port registers
export CTS_ARGS = -max_skew 30
