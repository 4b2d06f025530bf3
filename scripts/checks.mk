# checks of the project's own beside the sign-off
# each prints a verdict line (CHECK NAME: PASS or FAIL) and fails when it cannot run

CHECKS := $(BUILD)/checks
RUN_CHECK := $(PYTHON) scripts/run_check.py
CHECK_TIMEOUT ?= 1800
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(shell cat models/files.f)
CHECK_LEVEL_ENV = LEVEL=$* BUILD_DIR=$(BUILD)

.PHONY: checks checks-selftest

checks: check-scan check-xprop check-partition-bench check-clock-wiring check-clock-skew check-flat-timing check-slvt \
	check-clock-slew check-port-budgets

checks-selftest: check-scan-selftest check-xprop-selftest check-partition-bench-selftest check-clock-wiring-selftest check-flat-timing-selftest \
	check-slvt-selftest check-clock-slew-selftest check-port-budgets-selftest

# scan shift
# each level's hand-off netlist is shifted, with the chains traced in the final
# layout it is copied from, and the top holds the partition's hand-off netlist
# in each of its instances; SCAN_STAGE=place (or final) shifts that stage's
# netlists instead
SCAN_STAGE ?= handoff
scan_netlist = $(if $(filter handoff,$(SCAN_STAGE)),$(HANDOFF)/$(1)/$(1).v,$(BUILD)/$(1)/$(SCAN_STAGE)/$(SCAN_STAGE).v)
scan_layout = $(if $(filter handoff,$(SCAN_STAGE)),$(HANDOFF_FROM_$(1))/final/final.def,$(BUILD)/$(1)/$(SCAN_STAGE)/$(SCAN_STAGE).def)
SCAN_NETLIST_creq_chan ?= $(call scan_netlist,creq_chan)
SCAN_DEF_creq_chan ?= $(call scan_layout,creq_chan)
SCAN_NETLIST_creq_top ?= $(call scan_netlist,creq_top)
SCAN_DEF_creq_top ?= $(call scan_layout,creq_top)

SCAN_BLOCKS_creq_chan =
SCAN_BLOCKS_creq_top = --block creq_chan=$(SCAN_DEF_creq_chan)
SCAN_PARTS_creq_chan =
SCAN_PARTS_creq_top = --netlist $(SCAN_NETLIST_creq_chan)
SCAN_INPUTS_creq_chan = $(SCAN_NETLIST_creq_chan) $(SCAN_DEF_creq_chan)
SCAN_INPUTS_creq_top = $(SCAN_INPUTS_creq_chan) $(SCAN_NETLIST_creq_top) $(SCAN_DEF_creq_top)
SCAN_RUN = $(PYTHON) scripts/scan_chains.py run --stage $(SCAN_STAGE) --kit-models $(CELL_MODELS) \
	$(MACRO_MODELS:%=--model %) --bench tests/scan_shift_tb.sv --simulator "$(SIM)" --timeout $(CHECK_TIMEOUT)

# a hand-off netlist that make handoff has not copied yet is copied here by the
# set's own rule, so the file shifted is the one the set carries
scan_inputs = $(MAKE) --no-print-directory $(SCAN_INPUTS_$(1)) \
	|| { echo "CHECK scan-$(1): FAIL cannot make $(SCAN_INPUTS_$(1))"; exit 1; }

.PHONY: check-scan check-scan-creq_chan check-scan-creq_top
.PHONY: check-scan-selftest check-scan-selftest-creq_chan check-scan-selftest-creq_top

check-scan: check-scan-creq_chan check-scan-creq_top

check-scan-creq_chan check-scan-creq_top: check-scan-%:
	@$(call scan_inputs,$*)
	$(SCAN_RUN) --level $* --layout $(SCAN_DEF_$*) $(SCAN_BLOCKS_$*) --netlist $(SCAN_NETLIST_$*) $(SCAN_PARTS_$*) \
		--out $(CHECKS)/scan/$*

# the check must fail on a netlist with one flop of a chain bypassed: the
# partition's first chain, and the top's chain 16, stitched again by the clock tree
SCAN_SELFTEST_CHAIN_creq_chan := 0
SCAN_SELFTEST_CHAIN_creq_top := 16

check-scan-selftest: check-scan-selftest-creq_chan check-scan-selftest-creq_top

check-scan-selftest-creq_chan check-scan-selftest-creq_top: check-scan-selftest-%:
	@$(call scan_inputs,$*)
	@mkdir -p $(CHECKS)/scan/selftest/$*
	$(PYTHON) scripts/scan_chains.py break --layout $(SCAN_DEF_$*) $(SCAN_BLOCKS_$*) \
		--chain $(SCAN_SELFTEST_CHAIN_$*) --netlist $(SCAN_NETLIST_$*) --out $(CHECKS)/scan/selftest/$*/bypassed.v
	! $(SCAN_RUN) --level $* --layout $(SCAN_DEF_$*) $(SCAN_BLOCKS_$*) --netlist $(CHECKS)/scan/selftest/$*/bypassed.v \
		$(SCAN_PARTS_$*) --out $(CHECKS)/scan/selftest/$* > $(CHECKS)/scan/selftest/$*/run.log 2>&1
	grep -q "^CHECK scan-$*: FAIL chain scan_in\[$(SCAN_SELFTEST_CHAIN_$*)\]: [0-9]* of [0-9]* bits wrong" \
		$(CHECKS)/scan/selftest/$*/run.log
	@echo "check-scan-selftest-$*: PASS"

# four-state simulation of the top from reset
XPROP_RTL ?= -f models/files.f -f rtl/chan/files.f -f rtl/top/files.f
XPROP_RUN = $(RUN_CHECK) --name xprop --timeout $(CHECK_TIMEOUT)
XPROP_BENCH = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/reset_x_tb.sv --top reset_x_tb
XPROP_BAD := $(CHECKS)/xprop/selftest

.PHONY: check-xprop check-xprop-selftest

check-xprop:
	$(XPROP_RUN) --log $(CHECKS)/xprop/sim.log -- $(SIM) $(XPROP_RTL) $(XPROP_BENCH)

# the check must fail on a copy of the channel registers whose CTRL.ENABLE has no reset
check-xprop-selftest:
	@mkdir -p $(XPROP_BAD)
	sed "0,/enable <= 1'b0;/{/enable <= 1'b0;/d}" rtl/chan/chan_regs.sv > $(XPROP_BAD)/chan_regs.sv
	! cmp -s rtl/chan/chan_regs.sv $(XPROP_BAD)/chan_regs.sv
	sed "s|^rtl/chan/chan_regs.sv$$|$(XPROP_BAD)/chan_regs.sv|" rtl/chan/files.f > $(XPROP_BAD)/chan.f
	! cmp -s rtl/chan/files.f $(XPROP_BAD)/chan.f
	! $(XPROP_RUN) --log $(XPROP_BAD)/sim.log -- $(SIM) -f models/files.f -f $(XPROP_BAD)/chan.f \
		-f rtl/top/files.f $(XPROP_BENCH) > $(XPROP_BAD)/run.log 2>&1
	grep -q "^CHECK xprop: FAIL [0-9]* unknown control outputs" $(XPROP_BAD)/run.log
	grep -q "^unknown ch[0-3]_sym_valid" $(XPROP_BAD)/sim.log
	@echo "check-xprop-selftest: PASS"

# the partition's own bench, for what the top's ports can't show
PARTITION_BENCH_RUN = $(RUN_CHECK) --name partition-bench --bench --timeout $(CHECK_TIMEOUT)
PARTITION_BENCH = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/creq_chan_tb.sv --top creq_chan_tb
PARTITION_BENCH_BAD := $(CHECKS)/partition_bench/selftest

.PHONY: check-partition-bench check-partition-bench-selftest

check-partition-bench:
	$(PARTITION_BENCH_RUN) --log $(CHECKS)/partition_bench/sim.log -- $(SIM) -f models/files.f -f rtl/chan/files.f \
		$(PARTITION_BENCH)

# bench runs that stand as listed misses, outside the sign-off bench and CI:
# fast_lms fails until the LMS is held while the engine searches (README, Open)
TOP_BENCH = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/creq_tb_pkg.sv tb/ahb_master.sv tb/chan_lane.sv \
	tb/creq_tb.sv -I tb --top creq_tb

.PHONY: bench-misses

bench-misses:
	$(RUN_CHECK) --name fast-lms --bench --timeout $(CHECK_TIMEOUT) --log $(CHECKS)/misses/fast_lms.log -- \
		$(SIM) -f models/files.f -f rtl/chan/files.f -f rtl/top/files.f $(TOP_BENCH) +test=fast_lms

# the bench must fail on a copy of the channel registers whose cfg_rdata has no reset, and its
# lck_link run on a copy of the mean accumulator whose lck_valid is set by reset
check-partition-bench-selftest:
	@mkdir -p $(PARTITION_BENCH_BAD)
	sed "/cfg_rdata <= 32'd0;/d" rtl/chan/chan_regs.sv > $(PARTITION_BENCH_BAD)/chan_regs.sv
	! cmp -s rtl/chan/chan_regs.sv $(PARTITION_BENCH_BAD)/chan_regs.sv
	sed "s|^rtl/chan/chan_regs.sv$$|$(PARTITION_BENCH_BAD)/chan_regs.sv|" rtl/chan/files.f > $(PARTITION_BENCH_BAD)/chan.f
	! cmp -s rtl/chan/files.f $(PARTITION_BENCH_BAD)/chan.f
	! $(PARTITION_BENCH_RUN) --log $(PARTITION_BENCH_BAD)/sim.log -- $(SIM) -f models/files.f \
		-f $(PARTITION_BENCH_BAD)/chan.f $(PARTITION_BENCH) > $(PARTITION_BENCH_BAD)/run.log 2>&1
	grep -q "^CHECK partition-bench: FAIL .*read data outside an acknowledge" $(PARTITION_BENCH_BAD)/run.log
	sed "0,/lck_valid <= 1'b0;/s//lck_valid <= 1'b1;/" rtl/chan/mean_acc.sv > $(PARTITION_BENCH_BAD)/mean_acc.sv
	! cmp -s rtl/chan/mean_acc.sv $(PARTITION_BENCH_BAD)/mean_acc.sv
	sed "s|^rtl/chan/mean_acc.sv$$|$(PARTITION_BENCH_BAD)/mean_acc.sv|" rtl/chan/files.f > $(PARTITION_BENCH_BAD)/chan_lck.f
	! cmp -s rtl/chan/files.f $(PARTITION_BENCH_BAD)/chan_lck.f
	! $(PARTITION_BENCH_RUN) --log $(PARTITION_BENCH_BAD)/sim_lck.log -- $(SIM) -f models/files.f \
		-f $(PARTITION_BENCH_BAD)/chan_lck.f $(PARTITION_BENCH) +test=lck_link > $(PARTITION_BENCH_BAD)/run_lck.log 2>&1
	grep -q "^CHECK partition-bench: FAIL .*lck_valid high and no mean made" $(PARTITION_BENCH_BAD)/run_lck.log
	@echo "check-partition-bench-selftest: PASS"

# clock trees: wiring by layer, skew and insertion delay
# the latest of the routed and tree databases; the tree's alone carries global-route guides
# without a SPEF the wires of a routed database are extracted, and others estimated
CLOCK_DB_creq_chan ?= $(firstword $(wildcard $(CHAN)/final/final.odb $(CHAN)/route/route.odb $(CHAN)/cts/cts.odb) \
	$(CHAN)/route/route.odb)
CLOCK_DB_creq_top ?= $(firstword $(wildcard $(TOP)/final/final.odb $(TOP)/route/route.odb $(TOP)/cts/cts.odb) \
	$(TOP)/route/route.odb)
CLOCK_SPEF_creq_chan ?=
CLOCK_SPEF_creq_top ?=
CLOCK_SELFTEST_DB ?= $(CLOCK_DB_creq_chan)
SKEW_CORNERS ?= SS FF
TRUNK_LAYERS ?=

.PHONY: check-clock-wiring check-clock-wiring-creq_chan check-clock-wiring-creq_top check-clock-wiring-selftest
.PHONY: check-clock-skew check-clock-skew-creq_chan check-clock-skew-creq_top

check-clock-wiring: check-clock-wiring-creq_chan check-clock-wiring-creq_top

check-clock-wiring-creq_chan check-clock-wiring-creq_top: check-clock-wiring-%: $(GRADED)
	$(CHECK_LEVEL_ENV) CHECK_DB=$(CLOCK_DB_$*) CHECK_DIR=$(CHECKS)/clock TRUNK_LAYERS="$(TRUNK_LAYERS)" \
		$(RUN_CHECK) --name clock-wiring-$* --log $(CHECKS)/clock/wiring_$*.log \
		--show $(CHECKS)/clock/clock_wiring_$*.rpt -- $(PNR) scripts/clock_wiring.tcl

# the check must pass on the partition with its trunk free on every layer, and fail with it held to M6 alone
check-clock-wiring-selftest: $(GRADED)
	@mkdir -p $(CHECKS)/clock/selftest
	LEVEL=creq_chan BUILD_DIR=$(BUILD) CHECK_DB=$(CLOCK_SELFTEST_DB) CHECK_DIR=$(CHECKS)/clock/selftest \
		TRUNK_LAYERS="M1 M2 M3 M4 M5 M6" $(RUN_CHECK) --name clock-wiring-creq_chan \
		--log $(CHECKS)/clock/selftest/wiring_free.log -- $(PNR) scripts/clock_wiring.tcl
	! LEVEL=creq_chan BUILD_DIR=$(BUILD) CHECK_DB=$(CLOCK_SELFTEST_DB) CHECK_DIR=$(CHECKS)/clock/selftest TRUNK_LAYERS=M6 \
		$(RUN_CHECK) --name clock-wiring-creq_chan --log $(CHECKS)/clock/selftest/wiring.log \
		-- $(PNR) scripts/clock_wiring.tcl > $(CHECKS)/clock/selftest/run.log 2>&1
	grep -q "^CHECK clock-wiring-creq_chan: FAIL .* on M6, [0-9.]* um off them" $(CHECKS)/clock/selftest/run.log
	@echo "check-clock-wiring-selftest: PASS"

check-clock-skew: check-clock-skew-creq_chan check-clock-skew-creq_top

check-clock-skew-creq_chan check-clock-skew-creq_top: check-clock-skew-%: $(GRADED)
	@status=0; for corner in $(SKEW_CORNERS); do \
		$(CHECK_LEVEL_ENV) CHECK_DB=$(CLOCK_DB_$*) SPEF="$(CLOCK_SPEF_$*)" CHECK_DIR=$(CHECKS)/clock CORNER=$$corner \
			$(RUN_CHECK) --name clock-skew-$*-$$corner --log $(CHECKS)/clock/skew_$*_$$corner.log \
			-- $(PNR) scripts/clock_skew.tcl || status=1; \
	done; exit $$status

# flat timing of the top with the partition's netlist in each of its instances
# a level's wires come from its SPEF, where {corner} stands for the corner's name
# (the sign-off's, say), or else from an extraction of its database
FLAT_STAGE ?= final
FLAT_TOP_NETLIST ?= $(TOP)/$(FLAT_STAGE)/$(FLAT_STAGE).v
FLAT_CHAN_NETLIST ?= $(CHAN)/$(FLAT_STAGE)/$(FLAT_STAGE).v
FLAT_TOP_DB ?= $(TOP)/$(FLAT_STAGE)/$(FLAT_STAGE).odb
FLAT_CHAN_DB ?= $(CHAN)/$(FLAT_STAGE)/$(FLAT_STAGE).odb
FLAT_TOP_SPEF ?=
FLAT_CHAN_SPEF ?=
FLAT_CHAN_LEF ?= $(firstword $(wildcard $(CHAN)/views/creq_chan.lef) $(CHAN)/abstract/creq_chan.lef)
FLAT_CHAN_VIEWS ?= $(if $(wildcard $(CHAN)/views/creq_chan_SS.lib),SS=$(CHAN)/views/creq_chan_SS.lib FF=$(CHAN)/views/creq_chan_FF.lib,\
	SS=$(CHAN)/abstract/creq_chan.lib)
FLAT_ARGS ?=
FLAT_RUN = $(PYTHON) scripts/flat_timing.py --pnr "$(PNR)" --chan-lef $(FLAT_CHAN_LEF) \
	$(FLAT_CHAN_VIEWS:%=--chan-view %) --timeout $(CHECK_TIMEOUT)
FLAT_SELFTEST_TOP_NETLIST ?= $(firstword $(wildcard $(FLAT_TOP_NETLIST)) $(TOP)/place/place.v)
FLAT_SELFTEST_CHAN_NETLIST ?= $(firstword $(wildcard $(FLAT_CHAN_NETLIST)) $(CHAN)/place/place.v)

.PHONY: check-flat-timing check-flat-timing-selftest

check-flat-timing: $(GRADED)
	$(FLAT_RUN) --top-netlist $(FLAT_TOP_NETLIST) --chan-netlist $(FLAT_CHAN_NETLIST) \
		--top-spef "$(FLAT_TOP_SPEF)" --chan-spef "$(FLAT_CHAN_SPEF)" --top-db "$(FLAT_TOP_DB)" \
		--chan-db "$(FLAT_CHAN_DB)" $(FLAT_ARGS) --out $(CHECKS)/flat

# the check must fail when a SPEF is missing
check-flat-timing-selftest: $(GRADED)
	@mkdir -p $(CHECKS)/flat/selftest
	! $(FLAT_RUN) --top-netlist $(FLAT_SELFTEST_TOP_NETLIST) --chan-netlist $(FLAT_SELFTEST_CHAN_NETLIST) \
		--top-spef $(CHECKS)/flat/selftest/none.spef --chan-spef $(CHECKS)/flat/selftest/none.spef \
		--out $(CHECKS)/flat/selftest > $(CHECKS)/flat/selftest/run.log 2>&1
	grep -q "^CHECK flat-timing: FAIL missing SPEF .*none.spef" $(CHECKS)/flat/selftest/run.log
	@echo "check-flat-timing-selftest: PASS"

# and when every other net of the partition's SPEF is left out; this needs the
# SPEF files of a run of check-flat-timing on the routed levels
.PHONY: check-flat-timing-annotation-selftest
check-flat-timing-annotation-selftest: $(GRADED)
	@test -s $(CHECKS)/flat/spef/creq_chan.spef -a -s $(CHECKS)/flat/spef/creq_top.spef \
		|| { echo "run make check-flat-timing first"; exit 1; }
	@mkdir -p $(CHECKS)/flat/selftest
	awk '/^\*D_NET/ { count++; skip = (count % 2 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
		$(CHECKS)/flat/spef/creq_chan.spef > $(CHECKS)/flat/selftest/half.spef
	! $(FLAT_RUN) --top-netlist $(FLAT_TOP_NETLIST) --chan-netlist $(FLAT_CHAN_NETLIST) \
		--top-spef $(CHECKS)/flat/spef/creq_top.spef --chan-spef $(CHECKS)/flat/selftest/half.spef \
		--out $(CHECKS)/flat/selftest > $(CHECKS)/flat/selftest/half.log 2>&1
	grep -q "^CHECK flat-timing: FAIL .* nets have no parasitics" $(CHECKS)/flat/selftest/half.log
	@echo "check-flat-timing-annotation-selftest: PASS"

# SLVT share and clock transition of the final databases
FINAL_DB_creq_chan ?= $(CHAN)/final/final.odb
FINAL_DB_creq_top ?= $(TOP)/final/final.odb
FINAL_SPEF_creq_chan ?=
FINAL_SPEF_creq_top ?=
SELFTEST_DB ?= $(firstword $(wildcard $(FINAL_DB_creq_chan)) $(CHAN)/place/place.odb)
SLVT_MAX ?=
CLOCK_SLEW_PS ?=

.PHONY: check-slvt check-slvt-creq_chan check-slvt-creq_top check-slvt-selftest
.PHONY: check-clock-slew check-clock-slew-creq_chan check-clock-slew-creq_top check-clock-slew-selftest

check-slvt: check-slvt-creq_chan check-slvt-creq_top

check-slvt-creq_chan check-slvt-creq_top: check-slvt-%: $(GRADED)
	$(CHECK_LEVEL_ENV) CHECK_DB=$(FINAL_DB_$*) CHECK_DIR=$(CHECKS)/cells SLVT_MAX=$(SLVT_MAX) \
		$(RUN_CHECK) --name slvt-$* --log $(CHECKS)/cells/slvt_$*.log -- $(PNR) scripts/slvt_share.tcl

check-clock-slew: check-clock-slew-creq_chan check-clock-slew-creq_top

check-clock-slew-creq_chan check-clock-slew-creq_top: check-clock-slew-%: $(GRADED)
	$(CHECK_LEVEL_ENV) CHECK_DB=$(FINAL_DB_$*) SPEF="$(FINAL_SPEF_$*)" CHECK_DIR=$(CHECKS)/cells CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) \
		$(RUN_CHECK) --name clock-slew-$* --log $(CHECKS)/cells/clock_slew_$*.log \
		--show $(CHECKS)/cells/clock_slew_$*.rpt -- $(PNR) scripts/clock_slew.tcl

# each must fail on the partition with its limit cut to a sliver
check-slvt-selftest: $(GRADED)
	@mkdir -p $(CHECKS)/cells/selftest
	! LEVEL=creq_chan BUILD_DIR=$(BUILD) CHECK_DB=$(SELFTEST_DB) CHECK_DIR=$(CHECKS)/cells/selftest SLVT_MAX=0.01 \
		$(RUN_CHECK) --name slvt-creq_chan --log $(CHECKS)/cells/selftest/slvt.log \
		-- $(PNR) scripts/slvt_share.tcl > $(CHECKS)/cells/selftest/slvt_run.log 2>&1
	grep -q "^CHECK slvt-creq_chan: FAIL SLVT [0-9]* of [0-9]* standard cells" $(CHECKS)/cells/selftest/slvt_run.log
	@echo "check-slvt-selftest: PASS"

check-clock-slew-selftest: $(GRADED)
	@mkdir -p $(CHECKS)/cells/selftest
	! LEVEL=creq_chan BUILD_DIR=$(BUILD) CHECK_DB=$(SELFTEST_DB) CHECK_DIR=$(CHECKS)/cells/selftest CLOCK_SLEW_PS=1 \
		$(RUN_CHECK) --name clock-slew-creq_chan --log $(CHECKS)/cells/selftest/clock_slew.log \
		-- $(PNR) scripts/clock_slew.tcl > $(CHECKS)/cells/selftest/clock_slew_run.log 2>&1
	grep -q "^CHECK clock-slew-creq_chan: FAIL worst [0-9.]* ps at .*, [0-9]* of [0-9]* clock pins over 1 ps" \
		$(CHECKS)/cells/selftest/clock_slew_run.log
	@echo "check-clock-slew-selftest: PASS"

# port budgets (design review DR-18): the top's side of the paths through
# each partition's samples, symbols, cfg_, lck_ and rst_n pins against the
# group budgets in the partition's constraints, and the partition's side
# against what they leave of the cycle; setup at SS, and hold at FF against
# the groups' hold budgets
.PHONY: check-port-budgets check-port-budgets-creq_chan check-port-budgets-creq_top check-port-budgets-selftest \
	check-port-hold-budgets-creq_chan check-port-hold-budgets-creq_top

check-port-budgets: check-port-budgets-creq_chan check-port-budgets-creq_top \
	check-port-hold-budgets-creq_chan check-port-hold-budgets-creq_top

check-port-budgets-creq_chan check-port-budgets-creq_top: check-port-budgets-%: $(GRADED)
	$(CHECK_LEVEL_ENV) CHECK_DB=$(FINAL_DB_$*) SPEF="$(FINAL_SPEF_$*)" CHECK_DIR=$(CHECKS)/ports \
		$(RUN_CHECK) --name port-budgets-$* --log $(CHECKS)/ports/port_budgets_$*.log \
		--show $(CHECKS)/ports/port_budgets_$*.rpt -- $(PNR) scripts/port_budgets.tcl

check-port-hold-budgets-creq_chan check-port-hold-budgets-creq_top: check-port-hold-budgets-%: $(GRADED)
	$(CHECK_LEVEL_ENV) CHECK_DB=$(FINAL_DB_$*) SPEF="$(FINAL_SPEF_$*)" CHECK_DIR=$(CHECKS)/ports PORT_CHECK=hold \
		$(RUN_CHECK) --name port-hold-budgets-$* --log $(CHECKS)/ports/port_hold_budgets_$*.log \
		--show $(CHECKS)/ports/port_hold_budgets_$*.rpt -- $(PNR) scripts/port_budgets.tcl

# must fail on the partition with the cfg_ read-back group's budget raised
# to 900 ps, which leaves the partition 13 ps of the cycle
PORT_BAD := $(CHECKS)/ports/selftest
check-port-budgets-selftest: $(GRADED)
	@rm -rf $(PORT_BAD) && mkdir -p $(PORT_BAD)/constraints
	cp constraints/*.sdc $(PORT_BAD)/constraints/
	ln -s $(abspath $(BUILD)) $(PORT_BAD)/build
	perl -pi -e 's/^(\s*out \{cfg_ack cfg_err cfg_rdata\*\}) \d+( -?\d+)$$/$$1 900$$2/' $(PORT_BAD)/constraints/creq_chan.func.sdc
	! cmp -s constraints/creq_chan.func.sdc $(PORT_BAD)/constraints/creq_chan.func.sdc
	! LEVEL=creq_chan BUILD_DIR=$(BUILD) CHECK_DB=$(SELFTEST_DB) CHECK_DIR=$(PORT_BAD) CONSTRAINTS_DIR=$(PORT_BAD)/constraints \
		$(RUN_CHECK) --name port-budgets-creq_chan --log $(PORT_BAD)/port_budgets.log \
		-- $(PNR) scripts/port_budgets.tcl > $(PORT_BAD)/port_budgets_run.log 2>&1
	grep -q "^CHECK port-budgets-creq_chan: FAIL [0-9]* of [0-9]* groups miss their limit: .*cfg_rdata [0-9.]* ps over 12.8" \
		$(PORT_BAD)/port_budgets_run.log
	@echo "check-port-budgets-selftest: setup PASS"
	# and the hold check with the samples' hold budget at -300 ps, where
	# they would arrive 300 ps before the partition's mean clock
	cp constraints/creq_chan.func.sdc $(PORT_BAD)/constraints/
	perl -pi -e 's/^(\s*in  \{smp_valid [^}]*\} \d+) -?\d+$$/$$1 -300/' $(PORT_BAD)/constraints/creq_chan.func.sdc
	! cmp -s constraints/creq_chan.func.sdc $(PORT_BAD)/constraints/creq_chan.func.sdc
	! LEVEL=creq_chan BUILD_DIR=$(BUILD) CHECK_DB=$(SELFTEST_DB) CHECK_DIR=$(PORT_BAD) CONSTRAINTS_DIR=$(PORT_BAD)/constraints \
		PORT_CHECK=hold $(RUN_CHECK) --name port-hold-budgets-creq_chan --log $(PORT_BAD)/port_hold_budgets.log \
		-- $(PNR) scripts/port_budgets.tcl > $(PORT_BAD)/port_hold_budgets_run.log 2>&1
	grep -q "^CHECK port-hold-budgets-creq_chan: FAIL [0-9]* of [0-9]* groups miss their limit: .*smp_[a-z0-9]* -\?[0-9.]* ps over -300.0" \
		$(PORT_BAD)/port_hold_budgets_run.log
	@echo "check-port-budgets-selftest: PASS"

# link buses at the top, a report for the run record: wire by layer of each
# partition's cfg_, lck_ and rst_n nets, their repeaters, their worst setup slack
# at SS and the top's side of the paths from the top's own mean clock arrival
LINK_DB ?= $(firstword $(wildcard $(TOP)/final/final.odb $(TOP)/route/route.odb) $(TOP)/final/final.odb)

.PHONY: link-report

link-report: $(GRADED)
	@mkdir -p $(CHECKS)/link
	@rm -f $(CHECKS)/link/link_report.rpt
	LEVEL=creq_top BUILD_DIR=$(BUILD) CHECK_DB=$(LINK_DB) CHECK_DIR=$(CHECKS)/link \
		$(PNR) scripts/link_report.tcl > $(CHECKS)/link/link_report.log 2>&1 \
		|| { tail -n 5 $(CHECKS)/link/link_report.log; exit 1; }
	cat $(CHECKS)/link/link_report.rpt

# cells of a level by role, with their area and routed wire, for the run record
# the stages' DEF give the stage that inserted each cell, and the netlist the synthesized ones
ACCOUNT_LEVEL ?= creq_top
ACCOUNT_DB ?= $(BUILD)/$(ACCOUNT_LEVEL)/final/final.odb
ACCOUNT_NETLIST ?= $(BUILD)/$(ACCOUNT_LEVEL)/synth/synth.v
ACCOUNT_STAGES ?= $(wildcard $(foreach stage,place cts route eco recover,$(BUILD)/$(ACCOUNT_LEVEL)/$(stage)/$(stage).def))
ACCOUNT_DIR ?= $(CHECKS)/cells/$(ACCOUNT_LEVEL)

.PHONY: cell-account

cell-account: $(GRADED)
	@mkdir -p $(ACCOUNT_DIR)
	@rm -f $(ACCOUNT_DIR)/cell_account.rpt
	LEVEL=$(ACCOUNT_LEVEL) BUILD_DIR=$(BUILD) CHECK_DB=$(ACCOUNT_DB) CHECK_DIR=$(ACCOUNT_DIR) \
		ACCOUNT_NETLIST=$(ACCOUNT_NETLIST) ACCOUNT_STAGES="$(ACCOUNT_STAGES)" \
		$(PNR) scripts/cell_account.tcl > $(ACCOUNT_DIR)/cell_account.log 2>&1 \
		|| { tail -n 5 $(ACCOUNT_DIR)/cell_account.log; exit 1; }
	cat $(ACCOUNT_DIR)/cell_account.rpt

# power of a level by role, drive and register from a sign-off power run (POWER_RUN, required)
POWER_RUN ?=
POWER_NETLIST ?= $(BUILD)/$(ACCOUNT_LEVEL)/final/final.v
POWER_LIBERTY ?= $(BUILD)/grade/lib
POWER_DIR ?= $(CHECKS)/power/$(ACCOUNT_LEVEL)
POWER_ROLES = $(ACCOUNT_DIR)/cell_roles_$(ACCOUNT_LEVEL).tsv
POWER_ACCOUNT = $(PYTHON) scripts/power_account.py --level $(ACCOUNT_LEVEL) --liberty-dir $(POWER_LIBERTY)
POWER_BAD := $(CHECKS)/power/selftest

.PHONY: power-account power-account-selftest

power-account: cell-account
	@test -n "$(POWER_RUN)" || { echo "CHECK power-account-$(ACCOUNT_LEVEL): FAIL no POWER_RUN given"; exit 1; }
	$(POWER_ACCOUNT) --run $(POWER_RUN) --roles $(POWER_ROLES) --netlist $(POWER_NETLIST) --out $(POWER_DIR)
	cat $(POWER_DIR)/power_account.rpt

# the check must pass on the run as it is, and fail on a power table without its leakage column,
# on a roles table without one instance, on a garbled activity line and on a missing netlist
power-account-selftest: cell-account
	@test -n "$(POWER_RUN)" || { echo "power-account-selftest: FAIL no POWER_RUN given"; exit 1; }
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/columns/power $(POWER_BAD)/activity/activity
	$(POWER_ACCOUNT) --run $(POWER_RUN) --roles $(POWER_ROLES) --netlist $(POWER_NETLIST) \
		--out $(POWER_BAD)/good > $(POWER_BAD)/good.log
	grep -q "^CHECK power-account-$(ACCOUNT_LEVEL): PASS" $(POWER_BAD)/good.log
	ln -s $(abspath $(POWER_RUN))/activity $(abspath $(POWER_RUN))/liberty $(POWER_BAD)/columns/
	ln -s $(abspath $(POWER_RUN))/power/power.tcl $(POWER_BAD)/columns/power/
	cut -f 1-4,6- $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/columns/power/instances.tsv
	! $(POWER_ACCOUNT) --run $(POWER_BAD)/columns --roles $(POWER_ROLES) --netlist $(POWER_NETLIST) \
		--out $(POWER_BAD)/columns/out > $(POWER_BAD)/columns.log
	grep -q "FAIL .*instances.tsv: no column leakage_w" $(POWER_BAD)/columns.log
	awk -F'\t' 'NR == 1 || $$2 != "clock gates" || found++' $(POWER_ROLES) > $(POWER_BAD)/roles.tsv
	! cmp -s $(POWER_ROLES) $(POWER_BAD)/roles.tsv
	! $(POWER_ACCOUNT) --run $(POWER_RUN) --roles $(POWER_BAD)/roles.tsv --netlist $(POWER_NETLIST) \
		--out $(POWER_BAD)/roles > $(POWER_BAD)/roles.log
	grep -q "FAIL 1 instances without a role" $(POWER_BAD)/roles.log
	ln -s $(abspath $(POWER_RUN))/power $(abspath $(POWER_RUN))/liberty $(POWER_BAD)/activity/
	sed '2s/{\(.*\)}$$/{\1 extra}/' $(POWER_RUN)/activity/activity.tcl > $(POWER_BAD)/activity/activity/activity.tcl
	! $(POWER_ACCOUNT) --run $(POWER_BAD)/activity --roles $(POWER_ROLES) --netlist $(POWER_NETLIST) \
		--out $(POWER_BAD)/activity/out > $(POWER_BAD)/activity.log
	grep -q "FAIL .*activity.tcl line 2: unparsed line" $(POWER_BAD)/activity.log
	! $(POWER_ACCOUNT) --run $(POWER_RUN) --roles $(POWER_ROLES) --netlist $(POWER_BAD)/none.v \
		--out $(POWER_BAD)/netlist > $(POWER_BAD)/netlist.log
	grep -q "FAIL missing netlist" $(POWER_BAD)/netlist.log
	@echo "power-account-selftest: PASS"

# drop-in for release 1.3: both levels' abstracts, the top's bumps and each
# clock's reference arrival at SS, TT and FF against the files in
# DROPIN_REFERENCE, written from release 1.3's hand-off set
DROPIN_REFERENCE := runs/release-1.3/dropin
DROPIN_CONFIG := signoff/creq_top.common.toml
DROPIN_HANDOFF ?= $(HANDOFF)
DROPIN_CHECK = $(PYTHON) scripts/check_dropin.py check --reference $(DROPIN_REFERENCE) --config $(DROPIN_CONFIG)

.PHONY: dropin-reference check-dropin check-dropin-selftest

dropin-reference:
	@test -n "$(HANDOFF_REFERENCE)" || { echo "dropin-reference: give HANDOFF_REFERENCE, the folder of release 1.3's hand-off set"; exit 1; }
	$(PYTHON) scripts/check_dropin.py write --handoff $(HANDOFF_REFERENCE) --out $(DROPIN_REFERENCE) --config $(DROPIN_CONFIG) \
		--command "make dropin-reference (scripts/check_dropin.py write)"

# the check reads the set as it stands and builds none of it, so make handoff
# must run first
check-dropin:
	@test -f $(DROPIN_HANDOFF)/manifest.txt || { echo "CHECK dropin: FAIL no hand-off set in $(DROPIN_HANDOFF), run make handoff first"; exit 1; }
	$(DROPIN_CHECK) --handoff $(DROPIN_HANDOFF)

# must pass on an untouched copy and fail on one with the top's pin
# ch0_smp_i0[0] one M4 track (0.048 um) further north, and on one with the
# top's clk reference arrival 2.5 ps later at TT in the func mode; the copy is
# a sample written from the reference files, needing no layout, unless
# DROPIN_SELFTEST_FROM names a hand-off set, whose LEF and SDC are then copied
DROPIN_SELFTEST_FROM ?=
DROPIN_BAD := $(CHECKS)/dropin/selftest
DROPIN_MOVE_PIN := $$pin = $$1 if /^\s*PIN (\S+)/; if ($$pin eq "ch0_smp_i0[0]" && !$$done && \
	s/^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)/sprintf("%s%s %.3f %s %.3f", $$1, $$2, $$3 + 0.048, $$4, $$5 + 0.048)/e) { $$done = 1 }
DROPIN_LATE_CLOCK := if (!$$done && s/^(\#   \S+: SS [-0-9.]+, TT )([-0-9.]+)/$$1 . sprintf("%.1f", $$2 + 2.5)/e) { $$done = 1 }

check-dropin-selftest:
	rm -rf $(DROPIN_BAD) && mkdir -p $(DROPIN_BAD)
	if [ -n "$(DROPIN_SELFTEST_FROM)" ]; then \
		for level in $(LEVELS); do \
			mkdir -p $(DROPIN_BAD)/clean/$$level; \
			cp $(DROPIN_SELFTEST_FROM)/$$level/$$level.lef $(DROPIN_SELFTEST_FROM)/$$level/$$level.*.sdc $(DROPIN_BAD)/clean/$$level/ || exit 1; \
		done; \
	else \
		$(PYTHON) scripts/check_dropin.py sample --reference $(DROPIN_REFERENCE) --out $(DROPIN_BAD)/clean; \
	fi
	$(DROPIN_CHECK) --handoff $(DROPIN_BAD)/clean > $(DROPIN_BAD)/clean.log 2>&1 || { cat $(DROPIN_BAD)/clean.log; exit 1; }
	@echo "check-dropin-selftest: the untouched copy passes"
	cp -r $(DROPIN_BAD)/clean $(DROPIN_BAD)/pin
	perl -pi -e '$(DROPIN_MOVE_PIN)' $(DROPIN_BAD)/pin/creq_top/creq_top.lef
	! cmp -s $(DROPIN_BAD)/clean/creq_top/creq_top.lef $(DROPIN_BAD)/pin/creq_top/creq_top.lef
	! $(DROPIN_CHECK) --handoff $(DROPIN_BAD)/pin > $(DROPIN_BAD)/pin.log 2>&1
	grep -q "^  lost  shape ch0_smp_i0\[0\] M4 " $(DROPIN_BAD)/pin.log
	grep -q "^  new   shape ch0_smp_i0\[0\] M4 " $(DROPIN_BAD)/pin.log
	grep -q "^CHECK dropin: FAIL 1 difference from release 1.3$$" $(DROPIN_BAD)/pin.log
	@echo "check-dropin-selftest: the moved pin fails"
	cp -r $(DROPIN_BAD)/clean $(DROPIN_BAD)/arrival
	perl -pi -e '$(DROPIN_LATE_CLOCK)' $(DROPIN_BAD)/arrival/creq_top/creq_top.func.sdc
	! cmp -s $(DROPIN_BAD)/clean/creq_top/creq_top.func.sdc $(DROPIN_BAD)/arrival/creq_top/creq_top.func.sdc
	! $(DROPIN_CHECK) --handoff $(DROPIN_BAD)/arrival > $(DROPIN_BAD)/arrival.log 2>&1
	grep -q "^FAIL creq_top func clk at TT: reference arrival [0-9.]* ps, release 1.3 [0-9.]* ps (+2.5 ps, limit 2.0)$$" \
		$(DROPIN_BAD)/arrival.log
	grep -q "^CHECK dropin: FAIL 1 difference from release 1.3$$" $(DROPIN_BAD)/arrival.log
	@echo "check-dropin-selftest: PASS"
