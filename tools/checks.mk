# =============================================================================
# checks.mk : tool commands of the own sign-off checks
# =============================================================================

# Scan shift simulation in four states, testbench top scan_tb, files from a list
CHECK_SIM_RUN = $(SIM) sim --threads $(THREADS) --top scan_tb -f

# Reset check in four states, testbench top gdr_xcheck_tb, files from a list
XCHECK_SIM_RUN = $(SIM) sim --timescale 1ns/1ps --top gdr_xcheck_tb --seed 1 -f
