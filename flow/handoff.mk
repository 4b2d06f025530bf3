# hand-off set of both levels for chip integration, in build/handoff/LEVEL

# the routed layout each level's files come from
HANDOFF_FROM_creq_chan ?= $(CHAN)
HANDOFF_FROM_creq_top ?= $(TOP)

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_MACROS := $(notdir $(basename $(MACRO_MODELS)))
HANDOFF_GRADE_FILES := longlife.toml manifest.json grade.tcl
HANDOFF_BLACK_BOXES := fake(ram|regfile).*

# the timing sessions' inputs, {corner} standing for each corner's name
HANDOFF_CELL_LIBS := $(abspath $(BUILD))/grade/lib/asap7sc7p5t_*_{corner}_nldm_*.lib \
	$(HANDOFF_MACROS:%=$(abspath $(BUILD))/grade/lib/%.lib)
HANDOFF_LIBS_creq_chan := $(HANDOFF_CELL_LIBS)
HANDOFF_LIBS_creq_top := $(HANDOFF_CELL_LIBS) $(abspath $(HANDOFF))/creq_chan/creq_chan_{corner}.lib
HANDOFF_SDC_INPUTS_creq_chan := constraints/common.sdc
HANDOFF_SDC_INPUTS_creq_top := constraints/common.sdc constraints/creq_top.crossings.sdc \
	$(HANDOFF_CORNERS:%=$(HANDOFF)/creq_chan/creq_chan_%.lib)
HANDOFF_GDS_ARGS_creq_top := --block creq_chan=$(CHAN)/final/final.gds
HANDOFF_GDS_INPUTS_creq_top := $(CHAN)/final/final.gds
HANDOFF_LAYOUT_INPUTS_creq_top := $(CHAN_VIEWS)

handoff_session = LEVEL=$(1) HANDOFF_NETLIST=$(abspath $(HANDOFF))/$(1)/$(1).v HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	HANDOFF_LIBS='$(HANDOFF_LIBS_$(1))' HANDOFF_SPEF='$(abspath $(HANDOFF))/$(1)/$(1)_{corner}.spef'

# one session: $(call handoff_run,log,script[,environment])
define handoff_run
	$(3) $(PNR) $(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "$(2) failed, see $(1)"; exit 1; }
endef

define handoff_level
HANDOFF_FILES_$(1) := $(1).gds gds.rpt $(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib) $(1).v $(1)_lvs.v $(1)_spares.txt \
	$(HANDOFF_CORNERS:%=$(1)_%.spef) $(HANDOFF_MODES:%=$(1).%.sdc) $(HANDOFF_MODES:%=sdc_%.rpt) clock_wiring.rpt \
	$(HANDOFF_GRADE_FILES:%=grade/%) $(HANDOFF_MACROS:%=models/%.v)
HANDOFF_ALL += $$(HANDOFF_FILES_$(1):%=$(HANDOFF)/$(1)/%)

# layout
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/gds.rpt &: $(HANDOFF_FROM_$(1))/final/final.gds scripts/handoff_gds.py \
		$(HANDOFF_GDS_INPUTS_$(1))
	@mkdir -p $(HANDOFF)/$(1)
	$(PYTHON) scripts/handoff_gds.py --gds $$< --top $(1) $(HANDOFF_GDS_ARGS_$(1)) --allow-empty '$(HANDOFF_BLACK_BOXES)' \
		--report $(HANDOFF)/$(1)/gds.rpt
	cp $$< $(HANDOFF)/$(1)/$(1).gds

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_FROM_$(1))/final/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_lvs.v $(HANDOFF)/$(1)/$(1)_spares.txt $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef) &: \
		$(HANDOFF_FROM_$(1))/final/final.odb \
		flow/handoff_layout.tcl $(FLOW_SETTINGS) $(GRADED) $(HANDOFF_LAYOUT_INPUTS_$(1))
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	$$(call handoff_run,$(HANDOFF_WORK)/$(1)/layout.log,flow/handoff_layout.tcl,\
		LEVEL=$(1) BUILD_DIR=$(BUILD) HANDOFF_DIR=$(HANDOFF)/$(1) SPEF_CORNERS="$(HANDOFF_CORNERS)" \
		HANDOFF_DB=$(HANDOFF_FROM_$(1))/final/final.odb)
	@for file in $(HANDOFF)/$(1)/$(1)_lvs.v $(HANDOFF)/$(1)/$(1)_spares.txt $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef); do \
		test -s $$$$file || { echo "$$$$file was not written"; exit 1; }; done

# constraints, each mode written out whole and read back in a bare session
# away from the repository, then judged against the project's own SDC
$(HANDOFF)/$(1)/$(1).%.sdc $(HANDOFF)/$(1)/sdc_%.rpt &: constraints/$(1).%.sdc $(HANDOFF_SDC_INPUTS_$(1)) $(GRADED) \
		$(HANDOFF)/$(1)/$(1).v $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef) \
		flow/handoff_sdc.tcl flow/handoff_timing.tcl scripts/handoff_sdc_check.py
	@mkdir -p $(HANDOFF_WORK)/$(1)
	rm -f $(HANDOFF_WORK)/$(1)/$$*.*.txt $(HANDOFF_WORK)/$(1)/$$*.*.held.sdc $(HANDOFF_WORK)/$(1)/$(1).$$*.sdc
	$$(call handoff_run,$(HANDOFF_WORK)/$(1)/$$*.project.log,flow/handoff_timing.tcl,\
		$(call handoff_session,$(1)) SDC=$$< FIGURES=$(HANDOFF_WORK)/$(1)/$$*.project.txt)
	$$(call handoff_run,$(HANDOFF_WORK)/$(1)/$$*.resolve.log,flow/handoff_sdc.tcl,\
		$(call handoff_session,$(1)) SDC=$$< SDC_OUT=$(HANDOFF_WORK)/$(1)/$(1).$$*.sdc)
	-cd $(HANDOFF_WORK)/$(1) && $(call handoff_session,$(1)) SDC=$(1).$$*.sdc FIGURES=$$*.written.txt \
		$(PNR) $(CURDIR)/flow/handoff_timing.tcl > $$*.written.log 2>&1
	$(PYTHON) scripts/handoff_sdc_check.py --name handoff-sdc-$(1)-$$* --sdc $(HANDOFF_WORK)/$(1)/$(1).$$*.sdc \
		--original $(HANDOFF_WORK)/$(1)/$$*.project.txt --written $(HANDOFF_WORK)/$(1)/$$*.written.txt \
		--report $(HANDOFF_WORK)/$(1)/sdc_$$*.rpt
	cp $(HANDOFF_WORK)/$(1)/$(1).$$*.sdc $(HANDOFF_WORK)/$(1)/sdc_$$*.rpt $(HANDOFF)/$(1)/

# clock wiring, by the project's check
$(HANDOFF)/$(1)/clock_wiring.rpt: $(HANDOFF_FROM_$(1))/final/final.odb scripts/clock_wiring.tcl $(GRADED)
	@mkdir -p $$(@D)
	$(MAKE) --no-print-directory check-clock-wiring-$(1) CLOCK_DB_$(1)=$(HANDOFF_FROM_$(1))/final/final.odb
	{ cat $(CHECKS)/clock/clock_wiring_$(1).rpt; echo; grep -h "^CHECK clock-wiring-$(1):" $(CHECKS)/clock/wiring_$(1).log; } > $$@

# the grade as applied, and the memories' simulation models
$(HANDOFF)/$(1)/grade/longlife.toml: $(GRADE_SETTINGS)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/grade/manifest.json: $(GRADED)
	@mkdir -p $$(@D)
	cp $(BUILD)/grade/manifest.json $$@

# the graded views are named from the grade's own folder, not from this
# machine's build folder, so that the set is the same from any checkout
$(HANDOFF)/$(1)/grade/grade.tcl: $(GRADED)
	@mkdir -p $$(@D)
	sed -e 's#$(abspath $(BUILD))/grade/lib#lib#g' $(BUILD)/grade/grade.tcl > $$@
	! grep -q '$(abspath $(BUILD))' $$@

$(HANDOFF)/$(1)/models/%.v: models/%.v
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# the partition's views are the ones its layout wrote
$(HANDOFF)/creq_chan/creq_chan.lef: $(CHAN)/views/creq_chan.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/creq_chan/creq_chan_%.lib: $(CHAN)/views/creq_chan_%.lib
	@mkdir -p $(@D)
	cp $< $@

# the top's are written from its routed database with the partition's views,
# one corner a session
HANDOFF_TOP_VIEWS := $(HANDOFF)/creq_top/creq_top.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/creq_top/creq_top_%.lib)
$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_FROM_creq_top)/final/final.odb $(CHAN_VIEWS) flow/handoff_views.tcl $(FLOW_SETTINGS) $(TOP_SDC) $(GRADED)
	@mkdir -p $(HANDOFF)/creq_top $(HANDOFF_WORK)/creq_top
	@for corner in $(HANDOFF_CORNERS); do \
		echo "LEVEL=creq_top VIEW_CORNER=$$corner $(PNR) flow/handoff_views.tcl"; \
		LEVEL=creq_top BUILD_DIR=$(BUILD) VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/creq_top \
			HANDOFF_DB=$(HANDOFF_FROM_creq_top)/final/final.odb $(PNR) flow/handoff_views.tcl \
			> $(HANDOFF_WORK)/creq_top/views_$$corner.log 2>&1 \
			|| { tail -n 30 $(HANDOFF_WORK)/creq_top/views_$$corner.log; echo "creq_top views failed at $$corner"; exit 1; }; \
	done
	@for file in $(HANDOFF_TOP_VIEWS); do test -s $$file || { echo "$$file was not written"; exit 1; }; done

# manifest, written afresh on every run, since it names the commit
.PHONY: handoff handoff-selftest

$(HANDOFF)/manifest.txt: $(HANDOFF_ALL) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --out $@ $(LEVELS)

handoff: $(HANDOFF)/manifest.txt

# the read-back must fail on the partition's functional SDC with one output
# budget 1 ps longer, and on one that names a port the netlist lacks; the GDS
# check must fail on the top with the partition's cell emptied
HANDOFF_BAD := $(HANDOFF_WORK)/selftest
handoff_bad_session = cd $(HANDOFF_BAD) && $(call handoff_session,creq_chan) SDC=$(1).sdc FIGURES=$(1).txt \
	$(PNR) $(CURDIR)/flow/handoff_timing.tcl > $(1).log 2>&1
handoff_bad_check = $(PYTHON) scripts/handoff_sdc_check.py --name handoff-sdc-$(1) --sdc $(HANDOFF_BAD)/$(1).sdc \
	--original $(HANDOFF_WORK)/creq_chan/func.project.txt --written $(HANDOFF_BAD)/$(1).txt \
	--report $(HANDOFF_BAD)/$(1).rpt > $(HANDOFF_BAD)/$(1).out

handoff-selftest: $(HANDOFF)/creq_chan/creq_chan.func.sdc $(TOP)/final/final.gds $(CHAN)/final/final.gds
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	perl -pe 'if (!$$done && s/^(set_output_delay .* -max )(\d+)/$$1 . ($$2 + 1)/e) { $$done = 1 }' $< > $(HANDOFF_BAD)/longer.sdc
	! cmp -s $< $(HANDOFF_BAD)/longer.sdc
	-$(call handoff_bad_session,longer)
	! $(call handoff_bad_check,longer)
	grep -q "^FAULT held constraints differ" $(HANDOFF_BAD)/longer.rpt
	{ cat $<; echo "set_false_path -from [get_ports {no_such_port}]"; } > $(HANDOFF_BAD)/unknown.sdc
	-$(call handoff_bad_session,unknown)
	! $(call handoff_bad_check,unknown)
	grep -q "^FAULT read with a message: .*no_such_port" $(HANDOFF_BAD)/unknown.rpt
	$(PYTHON) -c 'import sys, klayout.db as kdb; layout = kdb.Layout(); layout.read(sys.argv[1]); \
		layout.cell("creq_chan").clear(); layout.write(sys.argv[2])' $(TOP)/final/final.gds $(HANDOFF_BAD)/reference.gds
	! $(PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_BAD)/reference.gds --top creq_top $(HANDOFF_GDS_ARGS_creq_top) \
		--allow-empty '$(HANDOFF_BLACK_BOXES)' --report $(HANDOFF_BAD)/reference.rpt > $(HANDOFF_BAD)/reference.out
	grep -q "^FAULT creq_chan is a bare reference with no layout" $(HANDOFF_BAD)/reference.rpt
	@echo "handoff-selftest: PASS"
