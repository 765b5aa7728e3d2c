# ----------------------------------------------------------------------------
# four_state.mk
# Four-state simulation for the unknown-value check
# ----------------------------------------------------------------------------

FOUR_STATE_THREADS ?= 4

# Every variable starts unknown (no --x-initial, no -initreg), the seed is
# fixed, and files without a time scale take the testbench's nanoseconds.
# Arguments: file list, include folder, top module, further options.
four_state_sim = poppy sim -f $(1) +incdir+$(2) --top $(3) --seed 1 \
                 --threads $(FOUR_STATE_THREADS) --build-threads $(FOUR_STATE_THREADS) \
                 --timescale 1ns/1ps $(4)

# Kit cell models run without their timing paths and checks
FOUR_STATE_GATE    := -nospecify
