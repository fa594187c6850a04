# =============================================================================
# cases.mk : simulator commands of the case generators
# =============================================================================

# Engine bench under the capture harness, in four states, files from a list
CAPTURE_SIM_RUN = $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps --top gdr_slice_capture --seed 1 -f

# Slice bench in four states, files from a list
SLICE_BENCH_SIM_RUN = $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps --top gdr_slice_tb --seed 1 -f
