# ----------------------------------------------------------------------------
# scan_sim.mk
# Simulator command of the scan shift test
# ----------------------------------------------------------------------------

# The simulator uses about one core more than its thread count, so two
# threads keep a run within four cores.
SCAN_SIM_THREADS ?= 2

# Four-state run of the netlist from unknown state. The kit's cell models
# carry zero-delay specify blocks only, so paths and timing checks are off,
# and files without a timescale take that of the bench.
SCAN_SIM_RUN      = poppy sim -nospecify --timescale 1ns/1ps \
                    --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS)
SCAN_SIM_INCLUDE := -I
SCAN_SIM_TOP     := --top

# Exit code of a run that ends with a failed check ($error)
SCAN_SIM_FAIL    := 1
