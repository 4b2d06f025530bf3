# release 1.2.1: release 1.2's change made on all layers of release 1.1's
# routed top, in build/creq_top_eco

ECO := $(BUILD)/creq_top_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# the frozen RTL and bench with the change applied, in a copy
STAMP_eco_src = $(RTL_TOP) tb/*.sv tb/*.svh $(ECO_PATCHES)
$(ECO)/src/.done: $(STAMPS)/eco_src.sha
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl tb $(ECO)/src/
	@for patch in $(ECO_PATCHES); do \
		echo "patch -p1 < $$patch"; \
		patch -d $(ECO)/src -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed 's|^|$(ECO)/src/|' rtl/chan/files.f > $(ECO)/src/chan.f
	sed 's|^|$(ECO)/src/|' rtl/top/files.f > $(ECO)/src/top.f
	touch $@

ECO_RTL := $(ECO)/src/.done
STAMP_synth_creq_top_eco = tools/synth.tcl designs/creq_top_eco.json $(ECO)/src/rtl/*/*.sv constraints/common.sdc \
	constraints/creq_top.func.sdc constraints/creq_top.crossings.sdc build/grade/grade.tcl $(SYNTH_CHAN_LIB)
$(STAMPS)/synth_creq_top_eco.sha: $(ECO_RTL) $(GRADED) $(SYNTH_CHAN_LIB)

.PHONY: eco-src synth-creq_top_eco

eco-src: $(ECO_RTL)
synth-creq_top_eco: $(ECO)/synth/synth.v
	@cat $(ECO)/synth/counts.txt

# the patch: the new netlist matched against release 1.1's routed netlist, the
# added registers' logic as RTL and the mends of the changed ones
ECO_LIBS := build/grade/lib/asap7sc7p5t_*_SS_nldm_*.lib build/grade/lib/fake*.lib $(CHAN)/views/creq_chan_SS.lib
STAMP_eco_patch = flow/eco_logic.py flow/eco_patch.py eco/rectify.txt $(TOP)/final/final.v $(ECO)/synth/synth.v $(ECO_LIBS)
$(STAMPS)/eco_patch.sha: $(TOP)/final/final.v $(ECO)/synth/synth.v $(CHAN_VIEWS) $(GRADED)
$(ECO)/patch/patch.sv $(ECO)/patch/ports.txt &: $(STAMPS)/eco_patch.sha
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_logic.py --old $(TOP)/final/final.v --new $(ECO)/synth/synth.v --lib $(ECO_LIBS) \
		--rectify eco/rectify.txt --patch $(ECO)/patch/patch.sv --connections $(ECO)/patch/ports.txt \
		--report $(ECO)/patch/logic.rpt

# the committed cell map, proved to turn the routed netlist into the new one
STAMP_eco_verify = flow/eco_patch.py eco/cell_map.txt $(TOP)/final/final.v $(ECO)/synth/synth.v $(ECO_LIBS)
$(STAMPS)/eco_verify.sha: $(TOP)/final/final.v $(ECO)/synth/synth.v $(CHAN_VIEWS) $(GRADED)
$(ECO)/patch/verify.rpt: $(STAMPS)/eco_verify.sha
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_patch.py --old $(TOP)/final/final.v --new $(ECO)/synth/synth.v --lib $(ECO_LIBS) \
		--map eco/cell_map.txt --report $@.tmp > $(@D)/verify.log 2>&1 \
		|| { tail -n 5 $(@D)/verify.log; echo "the cell map does not give the new netlist, see $(@D)/verify.log"; exit 1; }
	mv $@.tmp $@
	@tail -n 1 $@

# the cell map, written into the build folder; the layout applies the
# committed copy in eco/, and eco-map-check holds the two equal
ECO_CELL_KINDS := INVx1 INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AND3x1 OR3x1 NAND3x1 NOR3x1 AO21x1 AO22x1 \
	OA21x2 OA22x2 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1
STAMP_eco_map = flow/eco_cells.py tools/eco_map.tcl $(ECO)/patch/patch.sv $(ECO)/patch/ports.txt \
	$(TOP)/final/final.def $(TOP)/spares/spares.txt
$(STAMPS)/eco_map.sha: $(ECO)/patch/patch.sv $(TOP)/final/final.def
$(ECO)/patch/cell_map.txt: $(STAMPS)/eco_map.sha
	$(PYTHON) flow/eco_cells.py --patch $(ECO)/patch/patch.sv --ports $(ECO)/patch/ports.txt \
		--def $(TOP)/final/final.def --spares $(TOP)/spares/spares.txt --mapper "$(ECO_MAPPER)" \
		--kinds $(ECO_CELL_KINDS) --work $(ECO)/patch/map --out $@ \
		> $(ECO)/patch/cell_map.log 2>&1 || { tail -n 20 $(ECO)/patch/cell_map.log; exit 1; }
	@grep -v '^Note\|^Warning\|generated-by' $(ECO)/patch/cell_map.log | tail -n 9

.PHONY: eco-map eco-map-check eco-verify eco-verify-selftest

# the proof must fail on a copy of the map whose mend of read data bit 8
# takes the select of address 3 in place of CONFIG's
eco-verify-selftest: $(TOP)/final/final.v $(ECO)/synth/synth.v
	@mkdir -p $(ECO)/selftest
	sed '/^eco_cell_[0-9]* AO21x1_ASAP7_75t_R logic:u_bridge.core_rdata\[8\] /s/ A1=_04351_ / A1=_04344_ /' eco/cell_map.txt \
		> $(ECO)/selftest/cell_map.txt
	! cmp -s eco/cell_map.txt $(ECO)/selftest/cell_map.txt
	! $(PYTHON) flow/eco_patch.py --old $(TOP)/final/final.v --new $(ECO)/synth/synth.v --lib $(ECO_LIBS) \
		--map $(ECO)/selftest/cell_map.txt --report $(ECO)/selftest/verify.rpt > $(ECO)/selftest/verify.log 2>&1
	grep -q "^FAIL: u_bridge.core_rdata\[8\]: the mapped next state is not equal to the new netlist's" $(ECO)/selftest/verify.rpt
	@echo "eco-verify-selftest: PASS"

eco-verify: $(ECO)/patch/verify.rpt

eco-map: $(ECO)/patch/cell_map.txt

eco-map-check: $(ECO)/patch/cell_map.txt
	@diff -u eco/cell_map.txt $< > $(ECO)/patch/cell_map.diff \
		|| { head -n 40 $(ECO)/patch/cell_map.diff; echo "eco/cell_map.txt is not what the patch gives now: make eco-map and copy it"; exit 1; }
	@echo "eco-map-check: the committed cell map is the patch's"

# layout: the cell map applied to release 1.1's routed top, the new cells
# placed and repaired, the touched nets routed alone and their wiring
# spliced into the layout
ECO_ENV := LEVEL=creq_top ECO_DIR=$(ECO) ECO_CELL_MAP=eco/cell_map.txt
STAMP_eco_place = $(TOP)/final/final.odb eco/cell_map.txt flow/eco_place.tcl flow/eco_settings.tcl $(FLOW_SETTINGS) \
	$(TOP_SDC) $(CHAN_VIEWS)
$(STAMPS)/eco_place.sha: $(TOP)/final/final.odb $(GRADED) $(ECO)/patch/verify.rpt $(CHAN_VIEWS)
$(ECO)/place/place.odb $(ECO)/place/place.def $(ECO)/place/touched.txt $(ECO)/place/added.txt &: $(STAMPS)/eco_place.sha
	$(call layout_stage,creq_top,eco_place,place,$(ECO_ENV))

STAMP_eco_route = $(ECO)/place/place.odb $(ECO)/place/touched.txt $(ECO)/place/added.txt flow/eco_route.tcl \
	flow/eco_settings.tcl $(FLOW_SETTINGS)
$(STAMPS)/eco_route.sha: $(ECO)/place/place.odb
$(ECO)/route/scratch.def $(ECO)/route/touched.txt &: $(STAMPS)/eco_route.sha
	$(call layout_stage,creq_top,eco_route,route,$(ECO_ENV))

$(ECO)/route/eco.def: $(ECO)/route/scratch.def $(ECO)/route/touched.txt flow/eco_splice.py
	$(PYTHON) flow/eco_splice.py --layout $(ECO)/place/place.def --routed $< --touched $(ECO)/route/touched.txt --out $@

STAMP_eco_final = $(ECO)/route/eco.def flow/eco_final.tcl flow/gds_merge.py flow/eco_settings.tcl $(FLOW_SETTINGS) \
	$(CHAN_VIEWS) $(CHAN)/final/final.gds
$(STAMPS)/eco_final.sha: $(ECO)/route/eco.def $(CHAN_VIEWS) $(CHAN)/final/final.gds
$(ECO)/final/final.odb $(ECO)/final/final.def $(ECO)/final/final.v $(ECO)/final/final.gds &: $(STAMPS)/eco_final.sha
	$(call layout_stage,creq_top,eco_final,final,$(ECO_ENV))

.PHONY: eco-layout
eco-layout: $(ECO)/final/final.gds

# release 1.1's base: the rebuilt top must be release 1.1's, byte for byte
ECO_BASE_SUMS := --sums runs/release-1.1/manifest.txt --sums eco/base_layout.sha256
ECO_BASE_FILES := --file creq_top/creq_top.gds=$(TOP)/final/final.gds --file creq_top/creq_top.v=$(TOP)/final/final.v \
	--file creq_top/final.def=$(TOP)/final/final.def
.PHONY: eco-base-check eco-base-check-selftest
eco-base-check: $(TOP)/final/final.def $(TOP)/final/final.gds $(TOP)/final/final.v
	$(PYTHON) scripts/base_check.py $(ECO_BASE_SUMS) $(ECO_BASE_FILES) --name eco-base

# the check must fail on a copy of the rebuilt DEF with one character changed
eco-base-check-selftest: $(TOP)/final/final.def
	@mkdir -p $(ECO)/selftest
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN creq_topx ;/' $(TOP)/final/final.def > $(ECO)/selftest/final.def
	! $(PYTHON) scripts/base_check.py $(ECO_BASE_SUMS) --file creq_top/final.def=$(ECO)/selftest/final.def \
		--name eco-base > $(ECO)/selftest/base.log 2>&1
	grep -q "^CHECK eco-base: FAIL .*not the recorded" $(ECO)/selftest/base.log
	@echo "eco-base-check-selftest: PASS"

# masks: each GDS layer of the top, and whether release 1.2.1 changes it;
# an all-layer change may change any of them, base layers too
MASK_METALS := M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9
MASK_BASE ?= $(TOP)/final/final.gds
MASK_NEW ?= $(ECO)/final/final.gds
MASK_ALLOWED ?= all
MASK_KIT ?= $(FLOW_HOME)/platforms/asap7
MASK_DIR := $(BUILD)/mask_list
MASK_COMPARE = $(PYTHON) scripts/mask_list.py compare --kit $(MASK_KIT) --base $(MASK_BASE)

.PHONY: mask-list mask-list-selftest

STAMP_mask_list = scripts/mask_list.py $(MASK_BASE) $(MASK_NEW)
$(STAMPS)/mask_list.sha: $(MASK_BASE) $(MASK_NEW)
$(MASK_DIR)/mask_list.txt: $(STAMPS)/mask_list.sha
	@mkdir -p $(MASK_DIR)
	$(MASK_COMPARE) --new $(MASK_NEW) --allowed "$(MASK_ALLOWED)" --out $@.tmp > $(MASK_DIR)/run.log 2>&1 \
		|| { tail -n 5 $(MASK_DIR)/run.log; exit 1; }
	mv $@.tmp $@

mask-list: $(MASK_DIR)/mask_list.txt
	@grep -h "^CHECK mask-list:" $(MASK_DIR)/run.log

# the check must fail on a copy of the base with one gate shape of one standard
# cell moved, and name the gate layer alone
mask-list-selftest: $(MASK_BASE)
	@mkdir -p $(MASK_DIR)/selftest
	$(PYTHON) scripts/mask_list.py break --gds $(MASK_BASE) --layer 7/0 --out $(MASK_DIR)/selftest/moved_gate.gds
	! $(MASK_COMPARE) --new $(MASK_DIR)/selftest/moved_gate.gds --allowed "$(MASK_METALS)" \
		--out $(MASK_DIR)/selftest/mask_list.txt > $(MASK_DIR)/selftest/run.log 2>&1
	grep -q "^CHECK mask-list: FAIL 1 layer outside the allowed set differs: 7/0 (Gate drawing)$$" \
		$(MASK_DIR)/selftest/run.log
	grep -q "^ *7 *0  Gate drawing  *differs " $(MASK_DIR)/selftest/mask_list.txt
	@echo "mask-list-selftest: PASS"

# the project's checks on the changed top: its final netlist, layout and RTL
ECO_CHECKS := $(BUILD)/checks_eco
ECO_CHECK_VARS := CHECKS=$(ECO_CHECKS) FINAL_DB_creq_top=$(ECO)/final/final.odb CLOCK_DB_creq_top=$(ECO)/final/final.odb \
	SCAN_NETLIST_creq_top=$(ECO)/final/final.v SCAN_DEF_creq_top=$(ECO)/final/final.def \
	FLAT_TOP_NETLIST=$(ECO)/final/final.v FLAT_TOP_DB=$(ECO)/final/final.odb \
	XPROP_RTL="-f models/files.f -f $(ECO)/src/chan.f -f $(ECO)/src/top.f"

.PHONY: checks-eco check-floorplan-eco signoff-creq_top_121

checks-eco: $(ECO)/final/final.gds $(ECO_RTL)
	$(MAKE) checks $(ECO_CHECK_VARS)

check-floorplan-eco: $(ECO)/final/final.def $(TOP_PARTITION_VIEWS)
	$(CHECK_FLOORPLAN) --level creq_top --def $(ECO)/final/final.def --stage route --lef $(CHAN)/views/creq_chan.lef \
		--spare-map eco/cell_map.txt

signoff-creq_top_121: $(ECO)/final/final.gds $(ECO)/synth/synth.v signoff-creq_chan
	$(SIGNOFF) run signoff/creq_top_121.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# a picture of the change over the north block, for the documents
.PHONY: eco-picture
STAMP_eco_picture = $(ECO)/final/final.def $(ECO)/route/touched.txt $(ECO)/place/added.txt eco/cell_map.txt \
	flow/eco_picture.tcl flow/settings.tcl
$(STAMPS)/eco_picture.sha: $(ECO)/final/final.def
$(ECO)/final/eco.png: $(STAMPS)/eco_picture.sha
	LEVEL=creq_top BUILD_DIR=$(BUILD) ECO_DIR=$(ECO) ECO_CELL_MAP=eco/cell_map.txt QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -exit flow/eco_picture.tcl > $(ECO)/final/picture.log 2>&1 \
		|| { tail -n 20 $(ECO)/final/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written, see $(ECO)/final/picture.log"; exit 1; }

eco-picture: $(ECO)/final/eco.png
