# synthesis, place and route, simulation and equivalence

TOOL_THREADS := 8
PYTHON ?= python3

GATESYN := gatesyn
PNR := laypnr -exit -no_init -no_splash -threads $(TOOL_THREADS)
# laypnr's own commands, which the layout scripts call by the names in this file
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
POPPY := poppy
POPPY_SIM := $(POPPY) sim
SIM := $(POPPY_SIM)
EQCHECK := eqcheck

# synthesis
SYNTH_FLAVOURS ?= RVT LVT
SYNTH_EFFORT ?= medium
SYNTH_MARGIN ?= 1.05
SYNTH_CHAN_LIB ?= build/creq_chan/abstract/creq_chan.lib

build/%/synth/synth.v: $(STAMPS)/synth_%.sha
	@mkdir -p $(@D)
	SYNTH_FLAVOURS="$(SYNTH_FLAVOURS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_MARGIN=$(SYNTH_MARGIN) \
		SYNTH_CHAN_LIB=$(SYNTH_CHAN_LIB) \
		$(GATESYN) tools/synth.tcl $* designs/$*.json $(@D) > $(@D)/synth.log 2>&1 \
		|| { tail -n 20 $(@D)/synth.log; echo "synthesis of $* failed, see $(@D)/synth.log"; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

.PHONY: synth synth-creq_chan synth-creq_top equiv-creq_chan

synth: synth-creq_chan synth-creq_top

synth-creq_chan synth-creq_top: synth-%: build/%/synth/synth.v
	@cat build/$*/synth/counts.txt

# equivalence of a partition netlist with its rtl
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below
EQ_NETLIST ?= build/creq_chan/synth/synth.v
EQ_STAGES ?= build/creq_chan/synth/stages
EQ_DIR = $(realpath build)/creq_chan/eqcheck
EQ_LIB_DIR = $(realpath build/grade/lib)
EQ_MACROS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/creq_chan.json"))["macros"]))')
EQ_LIBS = $(sort $(wildcard $(EQ_LIB_DIR)/*_SS_nldm_*.lib)) $(EQ_MACROS:%=$(EQ_LIB_DIR)/%.lib)
EQ_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/creq_chan.json"))["files"]))')

equiv-creq_chan: $(EQ_NETLIST) build/grade/.done
	@test -n "$(realpath build)" || { echo "no build folder"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top creq_chan $(EQ_LIBS:%=--lib %) --remove-port scan_out \
		--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/drop_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top creq_chan --port scan_out
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	sed "s|@LIBS@|$(shell echo "$(EQ_LIBS:%='%')" | sed 's/ /, /g')|" tools/eqcheck/creq_chan.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -n 1 run.log; exit $$status
