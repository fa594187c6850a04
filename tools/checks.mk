# =============================================================================
# checks.mk : tool commands of the own sign-off checks
# =============================================================================

# Scan shift simulation in four states, testbench top scan_tb, files from a list
CHECK_SIM_RUN = $(SIM) sim --threads $(THREADS) --top scan_tb -f
