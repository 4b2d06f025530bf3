# machine proofs of the mutants that the bench leaves and the run record
# argues equivalent, each beside a twin that is not equivalent
# the proofs run one at a time, so that a proof by PDR takes one core and one
# by k-induction two, its base case and its induction step

FORMAL := $(BUILD)/formal
FORMAL_RUN := formal/run_proof.sh

MUTANT_PROOFS := sequencer_ctrl means_sign_bit sequencer_fresh sequencer_fetch_word history_pointer

# sources of each changed copy
FORMAL_SEQUENCER := rtl/top/lock_sequencer.sv rtl/lib/clock_gate.sv
FORMAL_ENGINE := rtl/lib/clock_gate.sv rtl/lib/mem_means.sv rtl/lib/mem_locked.sv rtl/top/lock_sequencer.sv \
	rtl/top/lock_engine.sv
FORMAL_SOURCES_sequencer_ctrl := $(FORMAL_SEQUENCER)
FORMAL_SOURCES_sequencer_fresh := $(FORMAL_SEQUENCER)
FORMAL_SOURCES_sequencer_fetch_word := $(FORMAL_SEQUENCER)
FORMAL_SOURCES_means_sign_bit := $(FORMAL_ENGINE)
FORMAL_SOURCES_history_pointer := $(FORMAL_ENGINE)

# proofs whose assumptions another proof shows
FORMAL_NEEDS_sequencer_fresh := engine_lemmas
FORMAL_NEEDS_sequencer_fetch_word := engine_lemmas

.PHONY: mutant-proofs mutant-proofs-selftest

# every proof runs, whichever fails, and the target fails if one did
mutant-proofs:
	$(MAKE) -j1 -k $(MUTANT_PROOFS:%=$(FORMAL)/%.proved)
	@echo "mutant-proofs: all $(words $(MUTANT_PROOFS)) mutants proved equivalent"

mutant-proofs-selftest:
	$(MAKE) -j1 -k $(MUTANT_PROOFS:%=$(FORMAL)/%_twin.failed) $(FORMAL)/engine_lemmas_twin.failed
	@echo "mutant-proofs-selftest: every twin failed its proof"

FORMAL_INPUTS = formal/$(1).sby $(wildcard formal/*.sv formal/*.svh formal/models/*.v) $(RTL_TOP) rtl/chan/chan_regs.sv \
	$(FORMAL_RUN)

# a proof and its twin, each on a changed copy of the RTL renamed beside the original
define FORMAL_PROOF
$(FORMAL)/src/$(1).sv $(FORMAL)/src/$(1)_twin.sv: $(FORMAL)/src/%.sv: formal/mutants/%.patch formal/mutant_copy.sh \
		$(FORMAL_SOURCES_$(1))
	formal/mutant_copy.sh $$< $$@ _mutant $(FORMAL_SOURCES_$(1))

$(FORMAL)/$(1).proved: $(call FORMAL_INPUTS,$(1)) $(FORMAL)/src/$(1).sv $(FORMAL_NEEDS_$(1):%=$(FORMAL)/%.proved)
	$(FORMAL_RUN) $(1) mutant $(FORMAL)/$(1) PASS
	@touch $$@

$(FORMAL)/$(1)_twin.failed: $(call FORMAL_INPUTS,$(1)) $(FORMAL)/src/$(1)_twin.sv
	$(FORMAL_RUN) $(1) twin $(FORMAL)/$(1)_twin FAIL
	@touch $$@
endef

$(foreach proof,$(MUTANT_PROOFS),$(eval $(call FORMAL_PROOF,$(proof))))

# the engine's promises to its sequencers; its twin keeps the module names
$(FORMAL)/src/engine_lemmas_twin.sv: formal/mutants/engine_lemmas_twin.patch formal/mutant_copy.sh rtl/top/lock_engine.sv
	formal/mutant_copy.sh $< $@ "" rtl/top/lock_engine.sv

$(FORMAL)/engine_lemmas.proved: $(call FORMAL_INPUTS,engine_lemmas)
	$(FORMAL_RUN) engine_lemmas proof $(FORMAL)/engine_lemmas PASS
	@touch $@

$(FORMAL)/engine_lemmas_twin.failed: $(call FORMAL_INPUTS,engine_lemmas) $(FORMAL)/src/engine_lemmas_twin.sv
	$(FORMAL_RUN) engine_lemmas twin $(FORMAL)/engine_lemmas_twin FAIL
	@touch $@

# proofs that the top's gated modules keep release 1.3's outputs cycle for
# cycle, each beside a twin whose gate misses one term of its enable
# release 1.3's modules are rebuilt from the current ones by a reverse patch
GATING_PROOFS := gating_regs gating_bridge gating_arbiter gating_engine

GATING_SOURCE_gating_regs := rtl/top/top_regs.sv
GATING_SOURCE_gating_bridge := rtl/top/bridge_core.sv
GATING_SOURCE_gating_arbiter := rtl/top/cfg_arbiter.sv
GATING_SOURCE_gating_engine := rtl/top/lock_engine.sv

.PHONY: gating-proofs gating-proofs-selftest

gating-proofs:
	$(MAKE) -j1 -k $(GATING_PROOFS:%=$(FORMAL)/%.proved)
	@echo "gating-proofs: all $(words $(GATING_PROOFS)) gated modules proved equal to release 1.3"

gating-proofs-selftest:
	$(MAKE) -j1 -k $(GATING_PROOFS:%=$(FORMAL)/%_twin.failed)
	@echo "gating-proofs-selftest: every twin failed its proof"

define GATING_PROOF
$(FORMAL)/src/$(1)_release.sv: formal/gating/release_1.3.patch formal/mutant_copy.sh $(GATING_SOURCE_$(1))
	formal/mutant_copy.sh $$< $$@ _release $(GATING_SOURCE_$(1))

# the twin keeps the module names and stands in for the gated module
$(FORMAL)/src/$(1)_twin.sv: formal/gating/$(patsubst gating_%,%,$(1))_twin.patch formal/mutant_copy.sh \
		$(GATING_SOURCE_$(1))
	formal/mutant_copy.sh $$< $$@ "" $(GATING_SOURCE_$(1))

$(FORMAL)/$(1).proved: $(call FORMAL_INPUTS,$(1)) $(FORMAL)/src/$(1)_release.sv
	$(FORMAL_RUN) $(1) gated $(FORMAL)/$(1) PASS
	@touch $$@

$(FORMAL)/$(1)_twin.failed: $(call FORMAL_INPUTS,$(1)) $(FORMAL)/src/$(1)_release.sv $(FORMAL)/src/$(1)_twin.sv
	$(FORMAL_RUN) $(1) twin $(FORMAL)/$(1)_twin FAIL
	@touch $$@
endef

$(foreach proof,$(GATING_PROOFS),$(eval $(call GATING_PROOF,$(proof))))
