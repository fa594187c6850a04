# =============================================================================
# selftest.mk : own checks run on bad inputs
# =============================================================================

# Each case passes only when its check fails with the message given, a
# regular expression in which a dot stands for any comma.
SELFTEST_OUT    ?= $(BUILD)/checks/selftest
SELFTEST_CASES  := tests/cases/checks
SELFTEST         = $(PYTHON) scripts/checks_selftest.py
EXPECT_FAILURE   = $(SELFTEST) expect --name $(1) --message '$(2)' --log $(SELFTEST_OUT)/$(1).log --

.PHONY: checks-selftest checks-selftest-cases checks-selftest-layouts \
        selftest-flat-timing selftest-clock-report selftest-cell-shares selftest-scan-judge \
        selftest-missing-inputs selftest-xcheck selftest-slice-workload selftest-floorplan-settings selftest-top-floorplan \
        selftest-cell-shares-db selftest-cell-models selftest-scan-cut selftest-scan-enable selftest-broadcast-stage \
        selftest-nwell-taps selftest-nwell-taps-top selftest-gds-lef selftest-sram-monitor selftest-sram-monitor-netlist \
        selftest-sram-monitor-counts selftest-macro-leads selftest-spine-cut

checks-selftest:
	@$(MAKE) --no-print-directory -k checks-selftest-cases checks-selftest-layouts

# -----------------------------------------------------------------------------
# Bad inputs from tests/cases/checks and the RTL, no build output needed
# -----------------------------------------------------------------------------
checks-selftest-cases:
	@$(MAKE) --no-print-directory -k selftest-flat-timing selftest-clock-report selftest-cell-shares \
	  selftest-scan-judge selftest-missing-inputs selftest-xcheck selftest-slice-workload selftest-mutant19 selftest-mutant10 selftest-mutant100 \
	  selftest-gds-lef selftest-sram-monitor selftest-sram-monitor-counts

# The judging steps write their reports beside their inputs, so every case
# is copied first.
selftest-flat-timing:
	@rm -rf $(SELFTEST_OUT)/flat_timing && mkdir -p $(SELFTEST_OUT)/flat_timing
	@cp -r $(SELFTEST_CASES)/flat_timing/* $(SELFTEST_OUT)/flat_timing/
	@$(call EXPECT_FAILURE,flat-timing-negative-hold,^MISS func FF hold: WNS -12.3 ps) \
	  $(PYTHON) scripts/flat_timing.py judge --level slice --out $(SELFTEST_OUT)/flat_timing/negative_hold
	@$(call EXPECT_FAILURE,flat-timing-unread-line,timing_shift.tsv:3: unread line) \
	  $(PYTHON) scripts/flat_timing.py judge --level slice --out $(SELFTEST_OUT)/flat_timing/unread_line
	@$(call EXPECT_FAILURE,flat-timing-untimed,^MISS shift SS setup: no path timed) \
	  $(PYTHON) scripts/flat_timing.py judge --level slice --out $(SELFTEST_OUT)/flat_timing/untimed

selftest-clock-report:
	@rm -rf $(SELFTEST_OUT)/clock_report && mkdir -p $(SELFTEST_OUT)/clock_report
	@cp -r $(SELFTEST_CASES)/clock_report/* $(SELFTEST_OUT)/clock_report/
	@$(call EXPECT_FAILURE,clock-report-skew,^MISS SS skew 124.0 ps) \
	  $(PYTHON) scripts/clock_report.py --level slice --out $(SELFTEST_OUT)/clock_report/skew
	@$(call EXPECT_FAILURE,clock-report-no-arrival,has no rising clk arrival at fast) \
	  $(PYTHON) scripts/clock_report.py --level slice --out $(SELFTEST_OUT)/clock_report/no_arrival

selftest-cell-shares:
	@mkdir -p $(SELFTEST_OUT)/cell_shares
	@$(call EXPECT_FAILURE,cell-shares-hold-heavy,^MISS hold buffers are 20.69% of cell area) \
	  env CELL_LIST=$(SELFTEST_CASES)/cell_shares/hold_heavy.tsv CELL_LEVEL=slice \
	  CELL_REPORT=$(SELFTEST_OUT)/cell_shares/hold_heavy.rpt tclsh scripts/cell_shares.tcl
	@$(call EXPECT_FAILURE,cell-shares-unread-line,unread_line.tsv:5: unread line) \
	  env CELL_LIST=$(SELFTEST_CASES)/cell_shares/unread_line.tsv CELL_LEVEL=slice \
	  CELL_REPORT=$(SELFTEST_OUT)/cell_shares/unread_line.rpt tclsh scripts/cell_shares.tcl

selftest-scan-judge:
	@rm -rf $(SELFTEST_OUT)/scan_judge && mkdir -p $(SELFTEST_OUT)
	@cp -r $(SELFTEST_CASES)/scan_shift/wrong_bit $(SELFTEST_OUT)/scan_judge
	@$(call EXPECT_FAILURE,scan-shift-wrong-bit,^MISS chain 1: wrong bit at cycle 60) \
	  $(PYTHON) scripts/scan_shift.py judge --level slice --out $(SELFTEST_OUT)/scan_judge \
	  --report $(SELFTEST_OUT)/scan_judge/scan_shift.rpt

# Every check that reads a layout or netlist, given a path with nothing there
SELFTEST_NONE = $(SELFTEST_OUT)/missing/none

selftest-missing-inputs:
	@mkdir -p $(SELFTEST_OUT)/missing
	@$(call EXPECT_FAILURE,floorplan-slice-missing,check_floorplan: cannot read the inputs) \
	  $(PYTHON) scripts/check_floorplan.py --def $(SELFTEST_NONE).def --plan $(SELFTEST_NONE).json \
	  --chains $(SELFTEST_NONE).txt --settings flow/slice/config.mk
	@$(call EXPECT_FAILURE,floorplan-top-missing,check_floorplan: cannot read the inputs) \
	  $(PYTHON) flow/top/check_floorplan.py --def $(SELFTEST_NONE).def --lef $(SELFTEST_NONE).lef
	@$(call EXPECT_FAILURE,broadcast-missing,broadcast_latency: no netlist) \
	  $(PYTHON) scripts/broadcast_latency.py --top $(SELFTEST_NONE).v --slice $(SELFTEST_NONE).v \
	  --lefs $(ALL_LEFS) --report $(SELFTEST_OUT)/missing/broadcast_latency.rpt
	@$(call EXPECT_FAILURE,scan-shift-missing,scan_shift: no netlist) \
	  $(PYTHON) scripts/scan_shift.py prepare --level slice --out $(SELFTEST_OUT)/missing/scan \
	  --slice $(SELFTEST_NONE).v --models $(filter-out $(CB)/cells/cells.v,$(CHECK_MODELS)) --lefs $(ALL_LEFS)
	@$(call EXPECT_FAILURE,cell-shares-missing,cell_shares: no cell list) \
	  env CELL_LIST=$(SELFTEST_NONE).tsv CELL_LEVEL=slice CELL_REPORT=$(SELFTEST_OUT)/missing/cell_shares.rpt \
	  tclsh scripts/cell_shares.tcl
	@$(call EXPECT_FAILURE,flat-timing-missing,flat_timing: no sessions in) \
	  $(PYTHON) scripts/flat_timing.py judge --level slice --out $(SELFTEST_OUT)/missing
	@$(call EXPECT_FAILURE,clock-report-missing,clock_report: no clock arrivals) \
	  $(PYTHON) scripts/clock_report.py --level slice --out $(SELFTEST_OUT)/missing
	@$(call EXPECT_FAILURE,nwell-taps-missing,nwell_taps: cannot read) \
	  $(PYTHON) scripts/nwell_taps.py --gds $(SELFTEST_NONE).gds
	@$(call EXPECT_FAILURE,sram-monitor-missing,^MISS slice-final: no netlist) \
	  $(SRAM_MONITOR) --sets slice-final --slice-final $(SELFTEST_NONE).v \
	  --models $(filter-out $(CB)/cells/cells.v,$(CHECK_MODELS)) --out $(SELFTEST_OUT)/missing/sram_monitor \
	  --report $(SELFTEST_OUT)/missing/sram_monitor.rpt

# A copy of the RTL whose output queue comes out of reset unknown, which
# leaves out_valid unknown
selftest-xcheck:
	@rm -rf $(SELFTEST_OUT)/xcheck && mkdir -p $(SELFTEST_OUT)/xcheck
	@cp -r $(XCHECK_RTL) $(SELFTEST_OUT)/xcheck/rtl
	@$(SELFTEST) drop-line --source $(XCHECK_RTL)/gdr_egress.sv --text "occupied <= '0;" \
	  --out $(SELFTEST_OUT)/xcheck/rtl/gdr_egress.sv
	@$(call EXPECT_FAILURE,xcheck-egress-reset,XCHECK FAIL: [0-9]+ clk and [0-9]+ pclk samples) \
	  $(MAKE) --no-print-directory xcheck XCHECK_RTL=$(SELFTEST_OUT)/xcheck/rtl XCHECK_OUT=$(SELFTEST_OUT)/xcheck

# A copy of the RTL whose 256x64 SRAM gates are always enabled, which leaves
# every test result as it was
SELFTEST_GATE_OPEN = $(SELFTEST_OUT)/sram_monitor/rtl/gdr_sram_256x64.sv

selftest-sram-monitor:
	@rm -rf $(SELFTEST_OUT)/sram_monitor && mkdir -p $(SELFTEST_OUT)/sram_monitor
	@cp -r rtl $(SELFTEST_OUT)/sram_monitor/rtl
	@sed "s/^\( *\.enable *\)(ce),$$/\1(1'b1),/" rtl/gdr_sram_256x64.sv > $(SELFTEST_GATE_OPEN)
	@test "$$(grep -c "(1'b1)," $(SELFTEST_GATE_OPEN))" = 1 || { echo "$@: no gate enable changed"; exit 1; }
	@$(call EXPECT_FAILURE,sram-monitor-gate-open,^MISS rtl gdr_slice_tb case=slice_follow.timing=tight: SRAM CLOCK: edge with ce_in low) \
	  $(MAKE) --no-print-directory sram-monitor-rtl SRAM_MONITOR_RTL=$(SELFTEST_OUT)/sram_monitor/rtl \
	  SRAM_MONITOR_RTL_RUNS=case=slice_follow,timing=tight SRAM_MONITOR_OUT=$(SELFTEST_OUT)/sram_monitor/check

# A copy of the RTL whose slices never hold their key block, so every A row
# reads the state SRAMs again and every result stays as it was
SELFTEST_BLOCK_HELD = $(SELFTEST_OUT)/sram_monitor_counts/rtl/gdr_slice.sv

selftest-sram-monitor-counts:
	@rm -rf $(SELFTEST_OUT)/sram_monitor_counts && mkdir -p $(SELFTEST_OUT)/sram_monitor_counts
	@cp -r rtl $(SELFTEST_OUT)/sram_monitor_counts/rtl
	@sed "s/block_tag_valid <= 1'b1;/block_tag_valid <= 1'b0;/" rtl/gdr_slice.sv > $(SELFTEST_BLOCK_HELD)
	@test "$$(diff rtl/gdr_slice.sv $(SELFTEST_BLOCK_HELD) | grep -c '^>')" = 1 || { echo "$@: no key block tag changed"; exit 1; }
	@$(call EXPECT_FAILURE,sram-monitor-key-block,^MISS rtl gdr_engine_tb test=onechunk: slice [0-7] state set [01] SRAM [0-3] window [0-9]+: [0-9]+ edges. [0-9]+ expected) \
	  $(MAKE) --no-print-directory sram-monitor-rtl SRAM_MONITOR_RTL=$(SELFTEST_OUT)/sram_monitor_counts/rtl \
	  SRAM_MONITOR_RTL_RUNS=test=onechunk SRAM_MONITOR_OUT=$(SELFTEST_OUT)/sram_monitor_counts/check

# The engine workload's capture with one A row changed, and the slice case
# made from it replayed with the last line of gap.hex gone
SELFTEST_REPLAY = $(SELFTEST_OUT)/slice_workload/short_gap

selftest-slice-workload: slice-capture
	@rm -rf $(SELFTEST_OUT)/slice_workload && mkdir -p $(SELFTEST_OUT)/slice_workload
	@awk '!done && $$2 == "1" && $$3 ~ /^0000[0-7]1$$/ { $$4 = substr($$4, 1, 63) (substr($$4, 64, 1) == "0" ? "1" : "0"); done = 1 } \
	  { print }' $(SLICE_CAPTURE) > $(SELFTEST_OUT)/slice_workload/a_row.txt
	@$(call EXPECT_FAILURE,slice-workload-a-row,^slice_workload: beat [0-9]+: A row is) \
	  $(PYTHON) model/slice_workload.py --capture $(SELFTEST_OUT)/slice_workload/a_row.txt --out $(SELFTEST_OUT)/slice_workload
	@cp -r tests/cases/slice_workload $(SELFTEST_REPLAY) && sed -i '$$d' $(SELFTEST_REPLAY)/gap.hex
	@printf '%s\n' $(call design_files,designs/gdr_slice.json) > $(SELFTEST_OUT)/slice_workload/files.f
	@$(call EXPECT_FAILURE,slice-replay-short-gap,^BENCH FAIL: gap.hex has [0-9]+ lines) \
	  $(SHELL) -c '$(SLICE_BENCH_SIM_RUN) $(SELFTEST_OUT)/slice_workload/files.f +timing=replay \
	  +case=$(shell realpath -m --relative-to=tests/cases $(SELFTEST_REPLAY)) > $(SELFTEST_REPLAY).log 2>&1; \
	  cat $(SELFTEST_REPLAY).log; grep -q "^BENCH PASS" $(SELFTEST_REPLAY).log'

# -----------------------------------------------------------------------------
# Bad inputs derived from copies of build outputs
# -----------------------------------------------------------------------------
# Each case names the build output it needs and stops when that is absent.
# The slice netlist is the one the own checks extract, or any routed netlist
# of the slice given as SELFTEST_SLICE_NETLIST.
SELFTEST_SLICE_NETLIST ?= $(CB)/slice/final.v
SELFTEST_TOP_NETLIST   ?= $(CB)/top/final.v
selftest_needs = for file in $(1); do test -f $$file || { echo "$@: needs $$file"; exit 1; }; done

checks-selftest-layouts:
	@$(MAKE) --no-print-directory -k selftest-floorplan-settings selftest-top-floorplan selftest-cell-shares-db \
	  selftest-scan-cut selftest-scan-enable selftest-broadcast-stage selftest-nwell-taps selftest-nwell-taps-top \
	  selftest-handoff-views selftest-sram-monitor-netlist selftest-macro-leads selftest-spine-cut

# Placed slice from make slice-gpl, with settings that miss the targets
selftest-floorplan-settings:
	@$(call selftest_needs,$(SLICE_BUILD)/5_gpl.def $(SLICE_BUILD)/2_2_plan.json $(SLICE_BUILD)/reports/scan_chains.txt)
	@rm -rf $(SELFTEST_OUT)/floorplan && mkdir -p $(SELFTEST_OUT)/floorplan
	@cp $(SLICE_BUILD)/5_gpl.def $(SLICE_BUILD)/2_2_plan.json $(SLICE_BUILD)/reports/scan_chains.txt \
	  $(SELFTEST_OUT)/floorplan/
	@$(call EXPECT_FAILURE,floorplan-slice-pin-west,the flow places pins on the west edge) \
	  $(PYTHON) scripts/check_floorplan.py --def $(SELFTEST_OUT)/floorplan/5_gpl.def \
	  --plan $(SELFTEST_OUT)/floorplan/2_2_plan.json --chains $(SELFTEST_OUT)/floorplan/scan_chains.txt \
	  --settings $(SELFTEST_CASES)/floorplan/pin_west.mk
	@$(call EXPECT_FAILURE,floorplan-slice-utilization,the flow aims at 0.60) \
	  $(PYTHON) scripts/check_floorplan.py --def $(SELFTEST_OUT)/floorplan/5_gpl.def \
	  --plan $(SELFTEST_OUT)/floorplan/2_2_plan.json --chains $(SELFTEST_OUT)/floorplan/scan_chains.txt \
	  --settings $(SELFTEST_CASES)/floorplan/utilization.mk
	@$(SELFTEST) set-utilization --source $(SELFTEST_OUT)/floorplan/2_2_plan.json --value 0.528 \
	  --out $(SELFTEST_OUT)/floorplan/first_start.json
	@$(call EXPECT_FAILURE,floorplan-slice-first-start,utilization 52.8% is off the 65% target) \
	  $(PYTHON) scripts/check_floorplan.py --def $(SELFTEST_OUT)/floorplan/5_gpl.def \
	  --plan $(SELFTEST_OUT)/floorplan/first_start.json --chains $(SELFTEST_OUT)/floorplan/scan_chains.txt \
	  --settings flow/slice/config.mk
	@$(SELFTEST) set-utilization --source $(SELFTEST_OUT)/floorplan/2_2_plan.json --value 0.72 \
	  --out $(SELFTEST_OUT)/floorplan/over_ir.json
	@$(call EXPECT_FAILURE,floorplan-slice-over-ir,utilization 72.0% is over the IR bound of 71.4%) \
	  $(PYTHON) scripts/check_floorplan.py --def $(SELFTEST_OUT)/floorplan/5_gpl.def \
	  --plan $(SELFTEST_OUT)/floorplan/over_ir.json --chains $(SELFTEST_OUT)/floorplan/scan_chains.txt \
	  --settings flow/slice/config.mk

# Placed top from make top-place, with chunk_valid moved to the west edge
selftest-top-floorplan:
	@$(call selftest_needs,$(TOP_BUILD)/6_place.def $(TOP_SLICE_LEF))
	@mkdir -p $(SELFTEST_OUT)/top_floorplan
	@$(SELFTEST) move-port --source $(TOP_BUILD)/6_place.def --port chunk_valid \
	  --out $(SELFTEST_OUT)/top_floorplan/6_place.def
	@$(call EXPECT_FAILURE,floorplan-top-port-edge,port chunk_valid is on the side edge. not the north) \
	  $(PYTHON) flow/top/check_floorplan.py --def $(SELFTEST_OUT)/top_floorplan/6_place.def \
	  --lef $(TOP_SLICE_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef))

# Routed slice database, its cell list with cells renamed as hold buffers
selftest-cell-shares-db:
	@$(call selftest_needs,$(CHECK_SLICE_DB))
	@mkdir -p $(SELFTEST_OUT)/cell_shares_db
	@timeout $(CHECK_SECONDS) env FLOW_LEFS="$(ALL_LEFS)" CELL_DB=$(CHECK_SLICE_DB) CELL_LEVEL=slice \
	  CELL_LIST=$(SELFTEST_OUT)/cell_shares_db/cell_list.tsv CELL_REPORT=$(SELFTEST_OUT)/cell_shares_db/real.rpt \
	  $(PNR) scripts/cell_shares.tcl > $(SELFTEST_OUT)/cell_shares_db/real.log 2>&1; \
	  $(call check_verdict,$(SELFTEST_OUT)/cell_shares_db/real.log,Cell shares)
	@$(SELFTEST) hold-cells --source $(SELFTEST_OUT)/cell_shares_db/cell_list.tsv --share 12 \
	  --out $(SELFTEST_OUT)/cell_shares_db/hold_heavy.tsv
	@$(call EXPECT_FAILURE,cell-shares-db-hold-heavy,^MISS hold buffers are 12.[0-9]+% of cell area) \
	  env CELL_LIST=$(SELFTEST_OUT)/cell_shares_db/hold_heavy.tsv CELL_LEVEL=slice \
	  CELL_REPORT=$(SELFTEST_OUT)/cell_shares_db/hold_heavy.rpt tclsh scripts/cell_shares.tcl

# Cell models of both scan cases, made once before either starts, since two
# makes of them side by side would write the same files
selftest-cell-models:
	@$(MAKE) --no-print-directory checks-cell-models CB=$(SELFTEST_OUT)

# Slice netlist with the scan input of its 100th scan flop tied low
selftest-scan-cut: selftest-cell-models
	@$(call selftest_needs,$(SELFTEST_SLICE_NETLIST))
	@mkdir -p $(SELFTEST_OUT)/scan_cut
	@$(SELFTEST) tie-pin --source $(SELFTEST_SLICE_NETLIST) --index 100 --pin SI \
	  --out $(SELFTEST_OUT)/scan_cut/final.v
	@$(call EXPECT_FAILURE,scan-shift-cut-link,^scan_shift: .* leads to nothing) \
	  $(PYTHON) scripts/scan_shift.py prepare --level slice --out $(SELFTEST_OUT)/scan_cut/scan \
	  --slice $(SELFTEST_OUT)/scan_cut/final.v --models $(CHECK_MODELS:$(CB)/%=$(SELFTEST_OUT)/%) --lefs $(ALL_LEFS)

# The chains traced on the sound netlist, then shifted through a copy whose
# 100th scan flop has its scan enable tied low, so it takes its D input
selftest-scan-enable: selftest-cell-models
	@$(call selftest_needs,$(SELFTEST_SLICE_NETLIST))
	@mkdir -p $(SELFTEST_OUT)/scan_enable
	@$(PYTHON) scripts/scan_shift.py prepare --level slice --out $(SELFTEST_OUT)/scan_enable/scan \
	  --slice $(SELFTEST_SLICE_NETLIST) --models $(CHECK_MODELS:$(CB)/%=$(SELFTEST_OUT)/%) --lefs $(ALL_LEFS)
	@$(SELFTEST) tie-pin --source $(SELFTEST_OUT)/scan_enable/scan/slice.v --index 100 --pin SE \
	  --out $(SELFTEST_OUT)/scan_enable/scan/slice.v
	@$(call EXPECT_FAILURE,scan-shift-enable-low,^MISS chain [0-9]: (wrong bit|first known bit)) \
	  bash -c 'timeout $(CHECK_SECONDS) $(CHECK_SIM_RUN) $(SELFTEST_OUT)/scan_enable/scan/files.f \
	  > $(SELFTEST_OUT)/scan_enable/scan/sim.log 2>&1 || { echo "simulation failed"; exit 1; }; \
	  $(PYTHON) scripts/scan_shift.py judge --level slice --out $(SELFTEST_OUT)/scan_enable/scan \
	  --report $(SELFTEST_OUT)/scan_enable/scan_shift.rpt'

# Slice netlist whose gate in front of state set 0 SRAM 0 is always enabled
SELFTEST_GATE_CELL = $(SLICE_ICG_CLOCK_CELL) .u_state_bank\.u_state_set0_sram0\.u_clock_gate\.u_icg

selftest-sram-monitor-netlist: selftest-cell-models
	@$(call selftest_needs,$(SELFTEST_SLICE_NETLIST))
	@rm -rf $(SELFTEST_OUT)/sram_monitor_netlist && mkdir -p $(SELFTEST_OUT)/sram_monitor_netlist
	@sed "/^ *$(SELFTEST_GATE_CELL) /,/;/s/\.ENA([^)]*)/.ENA(1'b1)/" $(SELFTEST_SLICE_NETLIST) \
	  > $(SELFTEST_OUT)/sram_monitor_netlist/final.v
	@test "$$(grep -c "ENA(1'b1)" $(SELFTEST_OUT)/sram_monitor_netlist/final.v)" = 1 \
	  || { echo "$@: no gate enable changed"; exit 1; }
	@$(call EXPECT_FAILURE,sram-monitor-netlist-gate-open,^MISS slice-final gdr_slice_tb case=slice_follow.timing=tight: SRAM CLOCK: edge with ce_in low) \
	  $(SRAM_MONITOR) --sets slice-final --slice-final $(SELFTEST_OUT)/sram_monitor_netlist/final.v \
	  --slice-runs case=slice_follow,timing=tight --models $(CHECK_MODELS:$(CB)/%=$(SELFTEST_OUT)/%) \
	  --out $(SELFTEST_OUT)/sram_monitor_netlist/check --report $(SELFTEST_OUT)/sram_monitor_netlist/check.rpt

# Macro lead arrivals from make slice-macro-leads, once with the value tile's
# clock pin moved 500 ps late at FF, once with a flop's arrival taken out
# at SS and once without the FF corner
SELFTEST_LEADS      = $(SLICE_BUILD)/reports/macro_leads
SELFTEST_LEAD_MACRO = u_tile_bank.u_value_tile.u_macro
SELFTEST_LEADS_RUN  = $(PYTHON) flow/slice/macro_leads.py --report $(SELFTEST_OUT)/macro_leads/leads.rpt \
                      --tsv $(SELFTEST_OUT)/macro_leads/leads.tsv

selftest-macro-leads:
	@$(call selftest_needs,$(SELFTEST_LEADS)/slow.tsv $(SELFTEST_LEADS)/fast.tsv)
	@rm -rf $(SELFTEST_OUT)/macro_leads && mkdir -p $(SELFTEST_OUT)/macro_leads
	@awk -F'\t' -v OFS='\t' '$$1 == "macro" && $$2 == "$(SELFTEST_LEAD_MACRO)" { for (i = 3; i <= 6; i++) $$i += 500 } { print }' \
	  $(SELFTEST_LEADS)/fast.tsv > $(SELFTEST_OUT)/macro_leads/late.tsv
	@test "$$(diff $(SELFTEST_LEADS)/fast.tsv $(SELFTEST_OUT)/macro_leads/late.tsv | grep -c '^>')" = 1 \
	  || { echo "$@: no macro moved"; exit 1; }
	@$(call EXPECT_FAILURE,macro-leads-late-macro,^MISS FF u_tile_bank\.u_value_tile\.u_macro: nominal lead -[4-9][0-9][0-9]\.[0-9] ps) \
	  $(SELFTEST_LEADS_RUN) --slow $(SELFTEST_LEADS)/slow.tsv --fast $(SELFTEST_OUT)/macro_leads/late.tsv
	@awk -F'\t' -v OFS='\t' '!done && $$1 == "driver" { $$4 = "-"; $$5 = "-"; done = 1 } { print }' \
	  $(SELFTEST_LEADS)/slow.tsv > $(SELFTEST_OUT)/macro_leads/no_arrival.tsv
	@$(call EXPECT_FAILURE,macro-leads-no-arrival,^MISS SS \S+: no clk arrival. drives) \
	  $(SELFTEST_LEADS_RUN) --slow $(SELFTEST_OUT)/macro_leads/no_arrival.tsv --fast $(SELFTEST_LEADS)/fast.tsv
	@$(call EXPECT_FAILURE,macro-leads-no-corner,^macro_leads: no arrivals of corner fast) \
	  $(SELFTEST_LEADS_RUN) --slow $(SELFTEST_LEADS)/slow.tsv --fast $(SELFTEST_OUT)/macro_leads/absent.tsv

# Placed top whose global placement lost the trunk region
selftest-spine-cut:
	@$(call selftest_needs,$(TOP_BUILD)/6_place.def $(TOP_BUILD)/5_gpl.def $(TOP_SLICE_LEF))
	@mkdir -p $(SELFTEST_OUT)/spine_cut
	@awk '/^REGIONS [0-9]+ ;/ { $$2 -= 1; inside = 1 } /^END REGIONS/ { inside = 0 } \
	  !(inside && $$1 == "-" && $$2 == "trunk")' $(TOP_BUILD)/5_gpl.def > $(SELFTEST_OUT)/spine_cut/5_gpl.def
	@test "$$(grep -c '^ *- trunk (' $(SELFTEST_OUT)/spine_cut/5_gpl.def)" = 0 || { echo "$@: trunk region kept"; exit 1; }
	@$(call EXPECT_FAILURE,spine-cut-no-trunk,^spine_cut: no region trunk in) \
	  $(PYTHON) flow/top/spine_cut.py --def $(TOP_BUILD)/6_place.def --regions $(SELFTEST_OUT)/spine_cut/5_gpl.def \
	  --slice-lef $(TOP_SLICE_LEF) --lefs $(ALL_LEFS) --layers $(TOP_MIN_LAYER)-$(TOP_MAX_LAYER) \
	  --adjustment $(TOP_ROUTE_ADJUSTMENT) --report $(SELFTEST_OUT)/spine_cut/spine_cut.rpt
	@rm -f $(SELFTEST_OUT)/spine_cut/5_gpl.def

# Top and slice netlists with one more register before u_slice3's bcast_valid
selftest-broadcast-stage:
	@$(call selftest_needs,$(SELFTEST_TOP_NETLIST) $(SELFTEST_SLICE_NETLIST))
	@mkdir -p $(SELFTEST_OUT)/broadcast
	@$(SELFTEST) add-stage --source $(SELFTEST_TOP_NETLIST) --slice u_slice3 --pin bcast_valid \
	  --out $(SELFTEST_OUT)/broadcast/top.v
	@$(call EXPECT_FAILURE,broadcast-extra-stage,^MISS bcast_valid takes \[[0-9]+. [0-9]+\] cycles across the slices) \
	  $(PYTHON) scripts/broadcast_latency.py --top $(SELFTEST_OUT)/broadcast/top.v --slice $(SELFTEST_SLICE_NETLIST) \
	  --lefs $(ALL_LEFS) --report $(SELFTEST_OUT)/broadcast/broadcast_latency.rpt

# Merged engine GDS whose lowest MY slice copy places a duplicate of the
# slice without its tap cells
selftest-nwell-taps:
	@$(call selftest_needs,$(CHECK_TOP_GDS))
	@mkdir -p $(SELFTEST_OUT)/nwell_taps
	@$(SELFTEST) drop-taps --source $(CHECK_TOP_GDS) --cell gdr_slice --out $(SELFTEST_OUT)/nwell_taps/final.gds
	@$(call EXPECT_FAILURE,nwell-taps-mirrored-copy,^FAIL copy [0-9] .gdr_slice.1. MY at [0-9.]+. [0-9.]+ um.: [0-9]+ of [0-9]+ n-wells without a tap) \
	  timeout $(CHECK_SECONDS) $(PYTHON) scripts/nwell_taps.py --gds $(SELFTEST_OUT)/nwell_taps/final.gds
	@rm -f $(SELFTEST_OUT)/nwell_taps/final.gds

# Merged engine GDS whose top-level well nearest the die centre, in the spine,
# has every tap cell replaced by a cell that draws the tap's well alone
selftest-nwell-taps-top:
	@$(call selftest_needs,$(CHECK_TOP_GDS))
	@mkdir -p $(SELFTEST_OUT)/nwell_taps_top
	@$(SELFTEST) drop-top-taps --source $(CHECK_TOP_GDS) --cell gdr_slice --pick centre \
	  --out $(SELFTEST_OUT)/nwell_taps_top/final.gds
	@$(call EXPECT_FAILURE,nwell-taps-top-spine,^FAIL top gdr_engine. spine \([0-9.]+. [0-9.]+\) to \([0-9.]+. [0-9.]+\) um: 1 of [0-9]+ n-wells without a tap) \
	  timeout $(CHECK_SECONDS) $(PYTHON) scripts/nwell_taps.py --gds $(SELFTEST_OUT)/nwell_taps_top/final.gds
	@rm -f $(SELFTEST_OUT)/nwell_taps_top/final.gds

# Hand-off views of the slice from make handoff: the resolved constraints once
# with the late budget of bcast_valid raised from 200 ps to 1.5 ns, past the
# period, and once sourcing the helper again, then the outline timing views
# from a DEF whose die is 0.43 um taller than the database's
SELFTEST_RESOLVED = $(SLICE_BUILD)/handoff_views/gdr_slice_func_resolved.sdc
# The corner comparison takes the timer's SS copy, which names one reference
# register for each clock, where the resolved file names the SS and the FF
# pick once they differ.
SELFTEST_WRITTEN  = $(SLICE_BUILD)/handoff_views/gdr_slice_func_written_slow.sdc

.PHONY: selftest-handoff-views

selftest-handoff-views:
	@$(call selftest_needs,$(SELFTEST_RESOLVED) $(SELFTEST_WRITTEN) $(CHECK_SLICE_DB) $(CB)/slice/final.spef $(SLICE_BUILD)/final.def)
	@rm -rf $(SELFTEST_OUT)/handoff_views && mkdir -p $(SELFTEST_OUT)/handoff_views
	@sed '/ -max .*\[get_ports {bcast_valid}\]$$/s/^set_input_delay 200.0000 /set_input_delay 1500.0000 /' \
	  $(SELFTEST_RESOLVED) > $(SELFTEST_OUT)/handoff_views/budget.sdc
	@$(call EXPECT_FAILURE,resolved-sdc-budget,^MISMATCH func SS setup: source [-0-9.]+ ps. resolved [-0-9.]+ ps) \
	  $(SLICE_HANDOFF_SDC) check --mode func --source $(SLICE_SDC) --resolved $(SELFTEST_OUT)/handoff_views/budget.sdc \
	  --out $(SELFTEST_OUT)/handoff_views
	@sed '/ -max .*\[get_ports {bcast_valid}\]$$/s/^set_input_delay 200.0000 /set_input_delay 1500.0000 /' \
	  $(SELFTEST_WRITTEN) > $(SELFTEST_OUT)/handoff_views/written_budget.sdc
	@$(call EXPECT_FAILURE,resolved-sdc-corners,the SS and FF copies differ beyond their reference registers) \
	  $(PYTHON) -c "import sys; sys.path.insert(0, 'flow/common'); import handoff_views; \
	    handoff_views.min_references(open(sys.argv[1]).read(), open(sys.argv[2]).read())" \
	  $(SELFTEST_WRITTEN) $(SELFTEST_OUT)/handoff_views/written_budget.sdc
	@{ cat $(SELFTEST_RESOLVED); echo "source /opt/signoff/sdc.tcl"; } > $(SELFTEST_OUT)/handoff_views/helper.sdc
	@$(call EXPECT_FAILURE,resolved-sdc-helper,helper.sdc:[0-9]+: still reads the helper) \
	  $(SLICE_HANDOFF_SDC) check --mode func --source $(SLICE_SDC) --resolved $(SELFTEST_OUT)/handoff_views/helper.sdc \
	  --out $(SELFTEST_OUT)/handoff_views
	@awk '/^DIEAREA/ { $$8 = $$8 + 430; print; exit } { print }' $(SLICE_BUILD)/final.def \
	  > $(SELFTEST_OUT)/handoff_views/taller.def
	@grep -q '^DIEAREA ( 0 0 ) ( [0-9]* [0-9]* ) ;$$' $(SELFTEST_OUT)/handoff_views/taller.def \
	  || { echo "$@: no die area in $(SLICE_BUILD)/final.def"; exit 1; }
	@$(call EXPECT_FAILURE,outline-lib-die,^MISMATCH database die [0-9.]+ um2 against [0-9.]+ um2) \
	  $(SLICE_HANDOFF_ENV) $(HANDOFF_VIEWS) liberty --cell gdr_slice --def $(SELFTEST_OUT)/handoff_views/taller.def \
	  --db $(SLICE_BUILD)/final.odb --libs $(call handoff_libs,$(SLICE_BUILD),gdr_slice) \
	  --out $(SELFTEST_OUT)/handoff_views --pnr "$(PNR)"

# A stream whose LEF list names a file that is not there
selftest-gds-lef:
	@mkdir -p $(SELFTEST_OUT)
	@$(call EXPECT_FAILURE,gds-missing-lef,^def2gds: cannot read $(SELFTEST_OUT)/absent.lef) \
	  $(PYTHON) flow/common/def2gds.py --def $(SELFTEST_OUT)/absent.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs $(SELFTEST_OUT)/absent.lef --gds $(SELFTEST_OUT)/absent.gds --out $(SELFTEST_OUT)/absent_out.gds
