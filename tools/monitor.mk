# =============================================================================
# monitor.mk : simulator commands of the SRAM clock monitor check
# =============================================================================

# Four states and one thread a run, so that the check can run several side
# by side. The default build threads made a netlist run no faster and took
# over twice the processor time. Netlists run without the cells' timing paths.
MONITOR_SIM_RUN     = $(SIM) sim --threads 1 --build-threads 1 --seed 1 --top {top} --timescale {timescale}
MONITOR_RTL_RUN     = $(MONITOR_SIM_RUN) -f {files} {plusargs}
MONITOR_NETLIST_RUN = $(MONITOR_SIM_RUN) -nospecify -f {files} {plusargs}
