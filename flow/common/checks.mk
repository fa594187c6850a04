# =============================================================================
# checks.mk : own sign-off checks of the routed levels
# =============================================================================

# Paths are set late, since the levels' settings are read after this file.
CB              = $(BUILD)/checks
CHECK_SLICE_DB ?= $(SLICE_BUILD)/final.odb
CHECK_TOP_DB   ?= $(TOP_BUILD)/final.odb
CHECK_SIGNOFF   = $(BUILD)/signoff
CHECK_TOP_RUN  ?= $(CHECK_SIGNOFF)/gdr_engine
CHECK_SECONDS  := 1800

CHECK_SLICE_LAYOUT = $(CHECK_SLICE_DB) $(SLICE_BUILD)/final.def
CHECK_TOP_LAYOUT   = $(CHECK_TOP_DB) $(TOP_BUILD)/final.def

.PHONY: checks checks-slice checks-top checks-slice-extract checks-top-extract checks-slice-sessions \
        checks-top-sessions checks-cell-models flat-timing-slice flat-timing-top clock-report-slice \
        clock-report-top sram-clocks-slice sram-clocks-top cell-shares-slice cell-shares-top broadcast-latency \
        scan-shift-slice scan-shift-top xcheck nwell-taps sram-monitor sram-monitor-rtl

# -----------------------------------------------------------------------------
# All checks of a level, each run whatever the others give
# -----------------------------------------------------------------------------
CHECKS_SLICE := flat-timing-slice clock-report-slice sram-clocks-slice slice-gate-arrivals slice-macro-leads \
                cell-shares-slice scan-shift-slice mutant19-proof
CHECKS_TOP   := flat-timing-top clock-report-top sram-clocks-top cell-shares-top broadcast-latency scan-shift-top \
                nwell-taps sram-monitor top-spine-cut mutant10-proof mutant100-proof

# Every check asked for runs in one make under -k, and the extraction and
# cell models that several checks read are made before it starts. Two makes
# side by side would each write them.
checks: checks-slice-extract checks-top-extract checks-cell-models
	@$(MAKE) --no-print-directory -k $(CHECKS_SLICE) $(CHECKS_TOP) xcheck

checks-slice: checks-slice-extract checks-cell-models
	@$(MAKE) --no-print-directory -k $(CHECKS_SLICE)

checks-top: checks-slice-extract checks-top-extract checks-cell-models
	@$(MAKE) --no-print-directory -k $(CHECKS_TOP)

# -----------------------------------------------------------------------------
# Netlist and parasitics of each routed level
# -----------------------------------------------------------------------------
checks-slice-extract: slice-final
	@mkdir -p $(CB)/slice
	@$(STAGE) --name checks-slice-extract --stamp $(CB)/slice/extract.stamp --log $(CB)/slice/extract.log \
	  --inputs $(CHECK_SLICE_DB) scripts/flat_timing.tcl \
	  --outputs $(CB)/slice/final.v $(CB)/slice/final.spef \
	  -- timeout $(CHECK_SECONDS) env FLOW_LEFS="$(ALL_LEFS)" FLAT_STEP=extract FLAT_DB=$(CHECK_SLICE_DB) \
	     FLAT_OUT=$(CB)/slice $(PNR) scripts/flat_timing.tcl

checks-top-extract: top-final slice-views
	@mkdir -p $(CB)/top
	@$(STAGE) --name checks-top-extract --stamp $(CB)/top/extract.stamp --log $(CB)/top/extract.log \
	  --inputs $(CHECK_TOP_DB) $(TOP_SLICE_LEF) scripts/flat_timing.tcl \
	  --outputs $(CB)/top/final.v $(CB)/top/final.spef \
	  -- timeout $(CHECK_SECONDS) env FLOW_LEFS="$(ALL_LEFS) $(TOP_SLICE_LEF)" FLAT_STEP=extract \
	     FLAT_DB=$(CHECK_TOP_DB) FLAT_OUT=$(CB)/top $(PNR) scripts/flat_timing.tcl

# -----------------------------------------------------------------------------
# Flat timing and clock arrival, one session a mode
# -----------------------------------------------------------------------------
CHECK_FLAT_ENV = env FLOW_LEFS="$(ALL_LEFS)" FLOW_LIBS="$(LIBS_SLOW)" FLOW_LIBS_FAST="$(LIBS_FAST)"
CHECK_FLAT_RUN = $(CHECK_FLAT_ENV) $(PYTHON) scripts/flat_timing.py run --pnr "$(PNR)" \
                   --slice-own $(CB)/slice --slice-signoff $(CHECK_SIGNOFF)/gdr_slice --slice-layout $(CHECK_SLICE_LAYOUT)

checks-slice-sessions: checks-slice-extract
	@$(CHECK_FLAT_RUN) --level slice --out $(CB)/slice --sdc-func $(SLICE_SDC) --sdc-shift $(SLICE_SHIFT_SDC)

checks-top-sessions: checks-slice-extract checks-top-extract
	@$(CHECK_FLAT_RUN) --level top --out $(CB)/top --sdc-func $(TOP_SDC) --sdc-shift $(TOP_SHIFT_SDC) \
	  --top-own $(CB)/top --top-signoff $(CHECK_TOP_RUN) --top-layout $(CHECK_TOP_LAYOUT)

flat-timing-slice: checks-slice-sessions
	@$(PYTHON) scripts/flat_timing.py judge --level slice --out $(CB)/slice

flat-timing-top: checks-top-sessions
	@$(PYTHON) scripts/flat_timing.py judge --level top --out $(CB)/top

clock-report-slice: checks-slice-sessions
	@$(PYTHON) scripts/clock_report.py --level slice --out $(CB)/slice

clock-report-top: checks-top-sessions
	@$(PYTHON) scripts/clock_report.py --level top --out $(CB)/top

# Every macro clock pin against its gate and its earliest driving flop, in
# each slice copy of the top
sram-clocks-slice: checks-slice-sessions
	@$(PYTHON) scripts/flat_timing.py sram --level slice --out $(CB)/slice

sram-clocks-top: checks-top-sessions
	@$(PYTHON) scripts/flat_timing.py sram --level top --out $(CB)/top

# -----------------------------------------------------------------------------
# Hold buffer and SLVT shares from each final database
# -----------------------------------------------------------------------------
# Prints a session's table from its first line, or the log's tail where the
# session ended before it. A session passes on exit 0 with a PASS line only.
check_verdict = status=$$?; sed -n '/^$(2)/,$$p' $(1); \
                test $$status -eq 0 && grep -q '^PASS' $(1) || { grep -q '^$(2)' $(1) || tail -5 $(1); exit 1; }

cell-shares-slice: slice-final
	@test -f $(CHECK_SLICE_DB) || { echo "cell-shares-slice: no routed slice database $(CHECK_SLICE_DB)"; exit 1; }
	@mkdir -p $(CB)/slice
	@timeout $(CHECK_SECONDS) env FLOW_LEFS="$(ALL_LEFS)" CELL_DB=$(CHECK_SLICE_DB) CELL_LEVEL=slice \
	  CELL_LIST=$(CB)/slice/cell_list.tsv CELL_REPORT=$(CB)/slice/cell_shares.rpt \
	  $(PNR) scripts/cell_shares.tcl > $(CB)/slice/cell_shares.log 2>&1; \
	  $(call check_verdict,$(CB)/slice/cell_shares.log,Cell shares)

cell-shares-top: top-final slice-views
	@test -f $(CHECK_TOP_DB) || { echo "cell-shares-top: no routed top database $(CHECK_TOP_DB)"; exit 1; }
	@mkdir -p $(CB)/top
	@timeout $(CHECK_SECONDS) env FLOW_LEFS="$(ALL_LEFS) $(TOP_SLICE_LEF)" CELL_DB=$(CHECK_TOP_DB) CELL_LEVEL=top \
	  CELL_LIST=$(CB)/top/cell_list.tsv CELL_REPORT=$(CB)/top/cell_shares.rpt \
	  $(PNR) scripts/cell_shares.tcl > $(CB)/top/cell_shares.log 2>&1; \
	  $(call check_verdict,$(CB)/top/cell_shares.log,Cell shares)

# -----------------------------------------------------------------------------
# A tap in every n-well of each slice copy, merged engine GDS and slice GDS
# -----------------------------------------------------------------------------
CHECK_TOP_GDS   ?= $(TOP_BUILD)/final.gds
CHECK_SLICE_GDS ?= $(SLICE_BUILD)/final.gds

nwell-taps: top-final
	@mkdir -p $(CB)/top $(CB)/slice
	@timeout $(CHECK_SECONDS) $(PYTHON) scripts/nwell_taps.py --gds $(CHECK_TOP_GDS) > $(CB)/top/nwell_taps.log 2>&1; \
	  $(call check_verdict,$(CB)/top/nwell_taps.log,copy )
	@timeout $(CHECK_SECONDS) $(PYTHON) scripts/nwell_taps.py --gds $(CHECK_SLICE_GDS) > $(CB)/slice/nwell_taps.log 2>&1; \
	  $(call check_verdict,$(CB)/slice/nwell_taps.log,copy )

# -----------------------------------------------------------------------------
# Register stages of the broadcast in the final netlists
# -----------------------------------------------------------------------------
broadcast-latency: checks-slice-extract checks-top-extract
	@$(PYTHON) scripts/broadcast_latency.py --top $(CB)/top/final.v --slice $(CB)/slice/final.v \
	  --lefs $(ALL_LEFS) --report $(CB)/top/broadcast_latency.rpt

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
# The cells' models are read from the Liberty of every flavour. The clock gate,
# which read_liberty leaves out, has its own model in models/, in the flavour
# that synthesis maps and in the SLVT one that the slice's tree stage uses.
CHECK_CELL_LIBS = $(filter-out %fakeram_256x64.lib %fakeram7_64x256.lib %fakeram_256x128.lib,$(LIBS_SLOW))
CHECK_MODELS    = $(CB)/cells/cells.v models/gdr_sram_access.sv models/ICGx1_ASAP7_75t_L.sv models/ICGx1_ASAP7_75t_SL.sv models/fakeram_256x64.sv \
                  models/fakeram7_64x256.sv models/fakeram_256x128.sv

checks-cell-models:
	@mkdir -p $(CB)/cells
	@$(STAGE) --name checks-cell-models --stamp $(CB)/cells/stamp --log $(CB)/cells/yosys.log \
	  --inputs $(CHECK_CELL_LIBS) --outputs $(CB)/cells/cells.v \
	  -- env TMPDIR=/tmp yosys -q -p "$(foreach lib,$(CHECK_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	     write_verilog -noattr $(CB)/cells/cells.v"

scan-shift-slice: checks-slice-extract checks-cell-models
	@$(PYTHON) scripts/scan_shift.py prepare --level slice --out $(CB)/slice/scan \
	  --slice $(CB)/slice/final.v --models $(CHECK_MODELS) --lefs $(ALL_LEFS)
	@timeout $(CHECK_SECONDS) $(CHECK_SIM_RUN) $(CB)/slice/scan/files.f > $(CB)/slice/scan/sim.log 2>&1 \
	  || { tail -20 $(CB)/slice/scan/sim.log; echo "scan-shift-slice: simulation failed"; exit 1; }
	@$(PYTHON) scripts/scan_shift.py judge --level slice --out $(CB)/slice/scan --report $(CB)/slice/scan_shift.rpt

scan-shift-top: checks-slice-extract checks-top-extract checks-cell-models
	@$(PYTHON) scripts/scan_shift.py prepare --level top --out $(CB)/top/scan \
	  --slice $(CB)/slice/final.v --top $(CB)/top/final.v --models $(CHECK_MODELS) --lefs $(ALL_LEFS)
	@timeout $(CHECK_SECONDS) $(CHECK_SIM_RUN) $(CB)/top/scan/files.f > $(CB)/top/scan/sim.log 2>&1 \
	  || { tail -20 $(CB)/top/scan/sim.log; echo "scan-shift-top: simulation failed"; exit 1; }
	@$(PYTHON) scripts/scan_shift.py judge --level top --out $(CB)/top/scan --report $(CB)/top/scan_shift.rpt

# -----------------------------------------------------------------------------
# No unknown control output after reset, in four states
# -----------------------------------------------------------------------------
XCHECK_RTL ?= rtl
XCHECK_OUT ?= $(CB)/xcheck
XCHECK_TB  ?= tb/gdr_xcheck_tb.sv

xcheck:
	@mkdir -p $(XCHECK_OUT)
	@{ echo $(XCHECK_RTL)/gdr_pkg.sv; ls $(XCHECK_RTL)/gdr_*.sv | grep -v '/gdr_pkg\.sv$$'; ls models/*.sv; \
	   echo $(XCHECK_TB); } > $(XCHECK_OUT)/files.f
	@timeout 300 $(XCHECK_SIM_RUN) $(XCHECK_OUT)/files.f > $(XCHECK_OUT)/xcheck.log 2>&1; status=$$?; \
	  tail -n 5 $(XCHECK_OUT)/xcheck.log; \
	  test $$status -eq 0 && grep -Eq 'XCHECK PASS: [0-9]+ clk samples' $(XCHECK_OUT)/xcheck.log \
	  || { echo "xcheck: FAIL, exit $$status, log in $(XCHECK_OUT)/xcheck.log"; exit 1; }
	@echo "xcheck: PASS"

# -----------------------------------------------------------------------------
# SRAM clock monitor over the bench runs, RTL and netlists
# -----------------------------------------------------------------------------
# The RTL runs are every bench run of both sign-off configurations, their
# extra benches included. The netlist runs are each level's own bench on its
# synthesized and its routed netlist, with the slice's netlist in every copy
# at the top. A list of run names or "all" chooses the runs of each set.
SRAM_MONITOR_OUT        ?= $(CB)/sram_monitor
SRAM_MONITOR_RTL        ?= rtl
SRAM_MONITOR_RTL_RUNS   ?= all
SRAM_MONITOR_SLICE_RUNS ?= all
SRAM_MONITOR_TOP_RUNS   ?= all

# 10 SRAMs in a slice, 6 at the top
SRAM_MONITOR_MACROS := gdr_slice_tb=10 gdr_engine_tb=86

SRAM_MONITOR = $(PYTHON) scripts/sram_monitor.py --configs signoff/gdr_slice.toml signoff/gdr_engine.toml \
                 --monitor $(BENCH_MONITOR) --macros $(SRAM_MONITOR_MACROS) --jobs $(THREADS) \
                 --rtl-run "$(MONITOR_RTL_RUN)" --netlist-run "$(MONITOR_NETLIST_RUN)"

sram-monitor: slice-synth top-synth checks-slice-extract checks-top-extract checks-cell-models
	@$(SRAM_MONITOR) --sets rtl slice-synth slice-final top-synth top-final --models $(CHECK_MODELS) \
	  --rtl $(SRAM_MONITOR_RTL) --rtl-runs $(SRAM_MONITOR_RTL_RUNS) \
	  --slice-synth $(SLICE_BUILD)/synth/gdr_slice.v --slice-final $(CB)/slice/final.v \
	  --top-synth $(TOP_BUILD)/synth/gdr_engine.v --top-final $(CB)/top/final.v \
	  --slice-runs $(SRAM_MONITOR_SLICE_RUNS) --top-runs $(SRAM_MONITOR_TOP_RUNS) \
	  --out $(SRAM_MONITOR_OUT) --report $(CB)/sram_monitor.rpt

# The RTL runs alone, which need no build output
sram-monitor-rtl:
	@$(SRAM_MONITOR) --sets rtl --rtl $(SRAM_MONITOR_RTL) --rtl-runs $(SRAM_MONITOR_RTL_RUNS) \
	  --out $(SRAM_MONITOR_OUT)_rtl --report $(SRAM_MONITOR_OUT)_rtl.rpt
