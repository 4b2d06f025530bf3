# layout through placement, both levels

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad

CHAN := $(BUILD)/creq_chan
TOP := $(BUILD)/creq_top
FLOW_SETTINGS := flow/settings.tcl flow/common.tcl
GRADED := $(BUILD)/grade/.done
CHAN_SDC := constraints/common.sdc constraints/creq_chan.func.sdc
TOP_SDC := constraints/common.sdc constraints/creq_top.func.sdc constraints/creq_top.crossings.sdc
PARTITION_VIEWS := $(CHAN)/abstract/creq_chan.lef $(CHAN)/abstract/creq_chan.lib

# one stage: $(call layout_stage,level,script,log[,environment])
define layout_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(@D)
	$(4) LEVEL=$(1) BUILD_DIR=$(BUILD) $(PNR) flow/$(2).tcl > $(@D)/$(3).log 2>&1 \
		|| { tail -n 40 $(@D)/$(3).log; echo "$(1) $(3) failed, see $(@D)/$(3).log"; exit 1; }
endef

# partition
STAMP_floorplan_creq_chan = $(CHAN)/synth/synth.v build/grade/grade.tcl flow/floorplan_chan.tcl $(FLOW_SETTINGS) $(CHAN_SDC)
$(STAMPS)/floorplan_creq_chan.sha: $(CHAN)/synth/synth.v $(GRADED)
$(CHAN)/floorplan/floorplan.odb $(CHAN)/floorplan/floorplan.def &: $(STAMPS)/floorplan_creq_chan.sha
	$(call layout_stage,creq_chan,floorplan_chan,floorplan)

STAMP_scan_creq_chan = $(CHAN)/floorplan/floorplan.odb flow/scan.tcl $(FLOW_SETTINGS) $(CHAN_SDC)
$(STAMPS)/scan_creq_chan.sha: $(CHAN)/floorplan/floorplan.odb
$(CHAN)/scan/scan.odb: $(STAMPS)/scan_creq_chan.sha
	$(call layout_stage,creq_chan,scan,scan)

STAMP_pdn_creq_chan = $(CHAN)/scan/scan.odb flow/pdn_chan.tcl $(FLOW_SETTINGS) $(CHAN_SDC)
$(STAMPS)/pdn_creq_chan.sha: $(CHAN)/scan/scan.odb
$(CHAN)/pdn/pdn.odb: $(STAMPS)/pdn_creq_chan.sha
	$(call layout_stage,creq_chan,pdn_chan,pdn)

STAMP_spares_creq_chan = $(CHAN)/pdn/pdn.odb flow/spares.tcl $(FLOW_SETTINGS) $(CHAN_SDC)
$(STAMPS)/spares_creq_chan.sha: $(CHAN)/pdn/pdn.odb
$(CHAN)/spares/spares.odb $(CHAN)/spares/spares.txt &: $(STAMPS)/spares_creq_chan.sha
	$(call layout_stage,creq_chan,spares,spares)

STAMP_place_creq_chan = $(CHAN)/spares/spares.odb flow/place.tcl $(FLOW_SETTINGS) $(CHAN_SDC)
$(STAMPS)/place_creq_chan.sha: $(CHAN)/spares/spares.odb
$(CHAN)/place/place.odb $(CHAN)/place/place.def &: $(STAMPS)/place_creq_chan.sha
	$(call layout_stage,creq_chan,place,place)

STAMP_cts_creq_chan = $(CHAN)/place/place.odb flow/cts.tcl $(FLOW_SETTINGS) $(CHAN_SDC)
$(STAMPS)/cts_creq_chan.sha: $(CHAN)/place/place.odb
$(CHAN)/cts/cts.odb $(CHAN)/cts/cts.def &: $(STAMPS)/cts_creq_chan.sha
	$(call layout_stage,creq_chan,cts,cts)

STAMP_route_creq_chan = $(CHAN)/cts/cts.odb flow/route.tcl $(FLOW_SETTINGS) $(CHAN_SDC) $(PNR_HOOKS)
$(STAMPS)/route_creq_chan.sha: $(CHAN)/cts/cts.odb
$(CHAN)/route/route.odb $(CHAN)/route/route.def &: $(STAMPS)/route_creq_chan.sha
	$(call layout_stage,creq_chan,route,route)

# ECO_SPEF_DIR may name a sign-off run's parasitics of this same routed database
ECO_SPEF_DIR ?=
export ECO_SPEF_DIR
STAMP_eco_creq_chan = $(CHAN)/route/route.odb flow/eco.tcl $(FLOW_SETTINGS) $(CHAN_SDC) $(PNR_HOOKS) \
	$(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef))
$(STAMPS)/eco_creq_chan.sha: $(CHAN)/route/route.odb
$(CHAN)/eco/eco.odb $(CHAN)/eco/eco.def &: $(STAMPS)/eco_creq_chan.sha
	$(call layout_stage,creq_chan,eco,eco)

STAMP_recover_creq_chan = $(CHAN)/eco/eco.odb flow/recover.tcl $(FLOW_SETTINGS) $(CHAN_SDC)
$(STAMPS)/recover_creq_chan.sha: $(CHAN)/eco/eco.odb
$(CHAN)/recover/recover.odb $(CHAN)/recover/recover.def &: $(STAMPS)/recover_creq_chan.sha
	$(call layout_stage,creq_chan,recover,recover)

STAMP_final_creq_chan = $(CHAN)/recover/recover.odb flow/final.tcl flow/gds_merge.py $(FLOW_SETTINGS) $(CHAN_SDC)
$(STAMPS)/final_creq_chan.sha: $(CHAN)/recover/recover.odb
$(CHAN)/final/final.odb $(CHAN)/final/final.def $(CHAN)/final/final.v $(CHAN)/final/final.gds &: $(STAMPS)/final_creq_chan.sha
	$(call layout_stage,creq_chan,final,final)

# timing views of the routed partition, one corner a session
VIEW_CORNERS := SS TT FF
# and the budget views at SS and FF, for the top's repair stages
CHAN_VIEWS := $(CHAN)/views/creq_chan.lef $(VIEW_CORNERS:%=$(CHAN)/views/creq_chan_%.lib) \
	$(CHAN)/views/budget/creq_chan_SS.lib $(CHAN)/views/budget/creq_chan_FF.lib
STAMP_views_creq_chan = $(CHAN)/final/final.odb flow/views.tcl flow/budget_view.py $(FLOW_SETTINGS) $(CHAN_SDC) \
	build/grade/grade.tcl
$(STAMPS)/views_creq_chan.sha: $(CHAN)/final/final.odb
$(CHAN_VIEWS) &: $(STAMPS)/views_creq_chan.sha
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(CHAN)/views
	@for corner in $(VIEW_CORNERS); do \
		echo "LEVEL=creq_chan VIEW_CORNER=$$corner $(PNR) flow/views.tcl"; \
		LEVEL=creq_chan VIEW_CORNER=$$corner BUILD_DIR=$(BUILD) $(PNR) flow/views.tcl > $(CHAN)/views/views_$$corner.log 2>&1 \
			|| { tail -n 40 $(CHAN)/views/views_$$corner.log; echo "creq_chan views failed, see $(CHAN)/views/views_$$corner.log"; exit 1; }; \
	done
	@mkdir -p $(CHAN)/views/budget
	@for corner in SS FF; do \
		echo "$(PYTHON) flow/budget_view.py --corner $$corner"; \
		$(PYTHON) flow/budget_view.py --corner $$corner --lib $(CHAN)/views/creq_chan_$$corner.lib \
			--slacks $(CHAN)/views/port_slack_$$corner.txt --grade $(BUILD)/grade/grade.tcl --settings flow/settings.tcl \
			--out $(CHAN)/views/budget/creq_chan_$$corner.lib || exit 1; \
	done

# this view of the placed partition serves the top's synthesis
STAMP_abstract_creq_chan = $(CHAN)/place/place.odb flow/abstract.tcl $(FLOW_SETTINGS) $(CHAN_SDC)
$(STAMPS)/abstract_creq_chan.sha: $(CHAN)/place/place.odb
$(PARTITION_VIEWS) &: $(STAMPS)/abstract_creq_chan.sha
	$(call layout_stage,creq_chan,abstract,abstract)

STAMP_picture_creq_chan = $(CHAN)/place/place.def flow/picture.tcl flow/settings.tcl
$(STAMPS)/picture_creq_chan.sha: $(CHAN)/place/place.def
$(CHAN)/place/place.png: $(STAMPS)/picture_creq_chan.sha
	LEVEL=creq_chan BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit flow/picture.tcl \
		> $(CHAN)/place/picture.log 2>&1 || { tail -n 20 $(CHAN)/place/picture.log; exit 1; }
	@test -s $@ || { echo "no picture written, see $(CHAN)/place/picture.log"; exit 1; }

# pictures of the routed levels, for the README and the physical plan
.PHONY: pictures-final
pictures-final: $(CHAN)/final/final.def $(TOP)/final/final.def
	@for level in creq_chan creq_top; do \
		LEVEL=$$level STAGE=final WIDTH=$$([ $$level = creq_top ] && echo 500 || echo 600) BUILD_DIR=$(BUILD) \
			QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit flow/picture.tcl > $(BUILD)/$$level/final/picture.log 2>&1 \
			|| { tail -n 20 $(BUILD)/$$level/final/picture.log; exit 1; }; \
		test -s $(BUILD)/$$level/final/final.png || { echo "no picture of $$level written"; exit 1; }; \
	done

# top
# the top's layout places the routed partition's views, which sign-off reads too
TOP_PARTITION_VIEWS := $(CHAN)/views/creq_chan.lef $(CHAN)/views/creq_chan_SS.lib
STAMP_floorplan_creq_top = $(TOP)/synth/synth.v build/grade/grade.tcl $(TOP_PARTITION_VIEWS) flow/floorplan_top.tcl \
	$(FLOW_SETTINGS) $(TOP_SDC) runs/release-1.3/dropin/creq_top.abstract.txt
$(STAMPS)/floorplan_creq_top.sha: $(TOP)/synth/synth.v $(GRADED) $(TOP_PARTITION_VIEWS)
$(TOP)/floorplan/floorplan.odb $(TOP)/floorplan/floorplan.def &: $(STAMPS)/floorplan_creq_top.sha
	$(call layout_stage,creq_top,floorplan_top,floorplan)

STAMP_scan_creq_top = $(TOP)/floorplan/floorplan.odb flow/scan.tcl $(FLOW_SETTINGS) $(TOP_SDC)
$(STAMPS)/scan_creq_top.sha: $(TOP)/floorplan/floorplan.odb
$(TOP)/scan/scan.odb: $(STAMPS)/scan_creq_top.sha
	$(call layout_stage,creq_top,scan,scan)

STAMP_pdn_creq_top = $(TOP)/scan/scan.odb flow/pdn_top.tcl $(FLOW_SETTINGS) $(TOP_SDC)
$(STAMPS)/pdn_creq_top.sha: $(TOP)/scan/scan.odb
$(TOP)/pdn/pdn.odb: $(STAMPS)/pdn_creq_top.sha
	$(call layout_stage,creq_top,pdn_top,pdn)

STAMP_spares_creq_top = $(TOP)/pdn/pdn.odb flow/spares.tcl $(FLOW_SETTINGS) $(TOP_SDC)
$(STAMPS)/spares_creq_top.sha: $(TOP)/pdn/pdn.odb
$(TOP)/spares/spares.odb $(TOP)/spares/spares.txt &: $(STAMPS)/spares_creq_top.sha
	$(call layout_stage,creq_top,spares,spares)

STAMP_place_creq_top = $(TOP)/spares/spares.odb flow/place.tcl $(FLOW_SETTINGS) $(TOP_SDC) $(CHAN_VIEWS)
$(STAMPS)/place_creq_top.sha: $(TOP)/spares/spares.odb $(CHAN_VIEWS)
$(TOP)/place/place.odb $(TOP)/place/place.def &: $(STAMPS)/place_creq_top.sha
	$(call layout_stage,creq_top,place,place)

# from the tree on, the top times the partition by its routed views
STAMP_cts_creq_top = $(TOP)/place/place.odb flow/cts.tcl flow/cts_top.tcl $(FLOW_SETTINGS) $(TOP_SDC) \
	$(PNR_HOOKS) $(CHAN_VIEWS)
$(STAMPS)/cts_creq_top.sha: $(TOP)/place/place.odb $(CHAN_VIEWS)
$(TOP)/cts/cts.odb $(TOP)/cts/cts.def &: $(STAMPS)/cts_creq_top.sha
	$(call layout_stage,creq_top,cts,cts)

STAMP_route_creq_top = $(TOP)/cts/cts.odb flow/route.tcl $(FLOW_SETTINGS) $(TOP_SDC) $(PNR_HOOKS) $(CHAN_VIEWS)
$(STAMPS)/route_creq_top.sha: $(TOP)/cts/cts.odb $(CHAN_VIEWS)
$(TOP)/route/route.odb $(TOP)/route/route.def &: $(STAMPS)/route_creq_top.sha
	$(call layout_stage,creq_top,route,route)

# the top's ECO takes a sign-off run's parasitics from TOP_ECO_SPEF_DIR alone,
# so that one level's files never reach the other's ECO
TOP_ECO_SPEF_DIR ?=
STAMP_eco_creq_top = $(TOP)/route/route.odb flow/eco.tcl $(FLOW_SETTINGS) $(TOP_SDC) $(PNR_HOOKS) $(CHAN_VIEWS) \
	$(if $(TOP_ECO_SPEF_DIR),$(wildcard $(TOP_ECO_SPEF_DIR)/*.spef))
$(STAMPS)/eco_creq_top.sha: $(TOP)/route/route.odb $(CHAN_VIEWS)
$(TOP)/eco/eco.odb $(TOP)/eco/eco.def &: $(STAMPS)/eco_creq_top.sha
	$(call layout_stage,creq_top,eco,eco,ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR))

STAMP_recover_creq_top = $(TOP)/eco/eco.odb flow/recover.tcl $(FLOW_SETTINGS) $(TOP_SDC) $(CHAN_VIEWS)
$(STAMPS)/recover_creq_top.sha: $(TOP)/eco/eco.odb $(CHAN_VIEWS)
$(TOP)/recover/recover.odb $(TOP)/recover/recover.def &: $(STAMPS)/recover_creq_top.sha
	$(call layout_stage,creq_top,recover,recover)

STAMP_final_creq_top = $(TOP)/recover/recover.odb flow/final.tcl flow/gds_merge.py $(FLOW_SETTINGS) $(TOP_SDC) \
	$(CHAN_VIEWS) $(CHAN)/final/final.gds
$(STAMPS)/final_creq_top.sha: $(TOP)/recover/recover.odb $(CHAN_VIEWS) $(CHAN)/final/final.gds
$(TOP)/final/final.odb $(TOP)/final/final.def $(TOP)/final/final.v $(TOP)/final/final.gds &: $(STAMPS)/final_creq_top.sha
	$(call layout_stage,creq_top,final,final)

# floorplan and scan check
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py
CHECK_DIR := $(BUILD)/check_floorplan

.PHONY: place-chan route-chan final-chan views-chan place-top cts-top route-top final-top picture check-floorplan check-floorplan-chan check-floorplan-top check-floorplan-selftest

place-chan: $(CHAN)/place/place.odb
route-chan: $(CHAN)/route/route.odb
final-chan: $(CHAN)/final/final.gds
views-chan: $(CHAN_VIEWS)
place-top: $(TOP)/place/place.odb
cts-top: $(TOP)/cts/cts.odb
route-top: $(TOP)/route/route.odb
final-top: $(TOP)/final/final.gds
picture: $(CHAN)/place/place.png

check-floorplan: check-floorplan-chan check-floorplan-top

check-floorplan-chan: $(CHAN)/place/place.def
	$(CHECK_FLOORPLAN) --level creq_chan --def $<

check-floorplan-top: $(TOP)/place/place.def $(TOP_PARTITION_VIEWS)
	$(CHECK_FLOORPLAN) --level creq_top --def $< --lef $(CHAN)/views/creq_chan.lef

# the check must fail on a partition whose smp_valid pin was moved to the east edge
check-floorplan-selftest: $(CHAN)/place/place.def
	@mkdir -p $(CHECK_DIR)
	awk '/^DIEAREA/ { east = $$7 } /^ *- smp_valid / { pin = 1 } \
		pin && /PLACED|FIXED/ { sub(/\( -?[0-9]+ /, "( " east " ") } pin && /;/ { pin = 0 } { print }' \
		$< > $(CHECK_DIR)/moved_pin.def
	! cmp -s $< $(CHECK_DIR)/moved_pin.def
	! $(CHECK_FLOORPLAN) --level creq_chan --def $(CHECK_DIR)/moved_pin.def > $(CHECK_DIR)/moved_pin.log 2>&1
	grep -q "smp_valid is on the east edge, not the west" $(CHECK_DIR)/moved_pin.log
	# on one whose spare NAND2 of cluster c00 was resized
	sed -e 's/^\( *- spare_c00_nand2x1_1 \)NAND2x1_/\1NAND2x2_/' $< > $(CHECK_DIR)/resized_spare.def
	! cmp -s $< $(CHECK_DIR)/resized_spare.def
	! $(CHECK_FLOORPLAN) --level creq_chan --def $(CHECK_DIR)/resized_spare.def > $(CHECK_DIR)/resized_spare.log 2>&1
	grep -q "spare_c00_nand2x1_1 is NAND2x2_ASAP7_75t_R, not NAND2x1_ASAP7_75t_R" $(CHECK_DIR)/resized_spare.log
	# on one whose tie cell of cluster c13 was put a row up
	awk '/^ *- spare_c13_tielo / { $$8 = $$8 + 270 } { print }' $< > $(CHECK_DIR)/split_cluster.def
	! cmp -s $< $(CHECK_DIR)/split_cluster.def
	! $(CHECK_FLOORPLAN) --level creq_chan --def $(CHECK_DIR)/split_cluster.def > $(CHECK_DIR)/split_cluster.log 2>&1
	grep -q "cluster c13 stands in 2 rows, not one" $(CHECK_DIR)/split_cluster.log
	# and on settings that hold every register within 8 um of a cluster
	sed -e 's/^array set spare_reach {creq_chan [0-9.]*/array set spare_reach {creq_chan 8.0/' flow/settings.tcl \
		> $(CHECK_DIR)/short_reach.tcl
	! cmp -s flow/settings.tcl $(CHECK_DIR)/short_reach.tcl
	! $(CHECK_FLOORPLAN) --level creq_chan --def $< --settings $(CHECK_DIR)/short_reach.tcl > $(CHECK_DIR)/short_reach.log 2>&1
	grep -q "from the nearest spare cluster, over 8.0 um" $(CHECK_DIR)/short_reach.log
	# and, as a routed level, on a target that the level meets with its spares and misses without them;
	# the log gives three decimals, so the target stands 0.0195 above the figure read, which the
	# level meets however the figure was rounded
	$(CHECK_FLOORPLAN) --level creq_chan --def $< --stage route > $(CHECK_DIR)/routed.log 2>&1 || true
	sed -n 's/.*(utilization \([0-9.]*\), \([0-9.]*\) without spare cells.*/\1 \2/p' $(CHECK_DIR)/routed.log | head -n 1 \
		| awk '{ if ($$1 - $$2 < 0.002) exit 1; printf "%.4f\n", $$1 + 0.0195 }' > $(CHECK_DIR)/spare_target.txt
	sed -e "s/^set utilization .*/set utilization $$(cat $(CHECK_DIR)/spare_target.txt)/" flow/settings.tcl > $(CHECK_DIR)/spare_target.tcl
	! cmp -s flow/settings.tcl $(CHECK_DIR)/spare_target.tcl
	! $(CHECK_FLOORPLAN) --level creq_chan --def $< --stage route --settings $(CHECK_DIR)/spare_target.tcl \
		> $(CHECK_DIR)/spare_target.log 2>&1
	! grep -q "^.*utilization [0-9.]* is not within 0.02" $(CHECK_DIR)/spare_target.log
	grep -q "utilization without spare cells [0-9.]* is not within 0.02 of" $(CHECK_DIR)/spare_target.log
	@echo "check-floorplan-selftest: PASS"
