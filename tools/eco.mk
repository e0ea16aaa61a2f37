# decision gate ECO on a routed weight revision
# Synthesis runs from inside the patched copy, so that tools/synth.tcl reads
# the copy's constraints, which time the new registers' crossing. The base's
# revision starts from build/metal, the 140 MHz grade's from build/grade_metal,
# whose copy also takes the grade's constraint patch.
ECO_THREADS := 4

# $(1) prefix, $(2) folder, $(3) weight revision's folder, $(4) patches,
# $(5) functional SDC, $(6) settings of the grade for synthesis and layout,
# $(7) committed frozen table
define eco_revision
$(1)_DIR := $(2)
$(1)_SOURCE := $(2)/src
$(1)_RTL := $(addprefix $(2)/src/,$(RTL))
$(1)_BENCH := $(addprefix $(2)/src/,$(BENCH))
$(1)_SDC := $(2)/src/constraints/$(5)
$(1)_START := $(2)/base
$(1)_SYNTH_DIR := $(2)/synth
$(1)_PNR_DIR := $(2)/pnr
$(1)_EQ_DIR := $(2)/eq
$(1)_FROZEN := $(7)

# patched copy
# The decision gate stacks on the weight revision, so the patches apply in
# turn. Every case of the copy is written again by the patched generator and
# must come out as the patches have it.
$(1)_SOURCE_COMMAND := cp -r $(ECO_PARTS) $(2)/src $(foreach patch,$(4),&& patch -p1 -d $(2)/src < $(patch))
$(call content_stamp,$(2)/source.sha256,$(4) $(ECO_PART_FILES),$$($(1)_SOURCE_COMMAND),)

$(2)/src/source.done: $(2)/source.sha256
	rm -rf $(2)/src $(2)/cases
	mkdir -p $(2)/src
	($$($(1)_SOURCE_COMMAND)) > $(2)/patch.log
	cp -r $(2)/src/tests/cases $(2)/cases
	cd $(2)/src && python3 model/make_cases.py
	diff -r $(2)/cases $(2)/src/tests/cases
	cp $$< $$@

# synthesis of the patched RTL against the copy's constraints
$(1)_SYNTH_COMMAND := cd $(2)/src && $(6) $(SYNTH) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(2)/synth $(RTL)
$(call content_stamp,$(2)/synth/inputs.sha256,$(2)/src/source.done tools/synth.tcl $(LIBERTY),$$($(1)_SYNTH_COMMAND),$(2)/src/source.done)

$(2)/synth/bazarduzu_icic.v: $(2)/synth/inputs.sha256
	rm -rf $$@ $(2)/synth/stages $(2)/synth/hints
	($$($(1)_SYNTH_COMMAND)) > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; exit 1; }
	@cat $(2)/synth/cell_count.txt

# copy of the weight revision, which the layout starts from and the sign-off
# compares with
$(1)_START_COMMAND := cp $(addprefix $(3)/pnr/5_final.,odb v def) $(2)/base
$(call content_stamp,$(2)/base/inputs.sha256,$(addprefix $(3)/pnr/5_final.,odb v def),$$($(1)_START_COMMAND),$(3)/pnr/metal.done)

$(2)/base/base.done: $(2)/base/inputs.sha256
	$$($(1)_START_COMMAND)
	cp $$< $$@

# cells of the new netlist that the start lacks
$(1)_CONES_COMMAND := python3 eco/cone_patch.py --base $(2)/base/5_final.v --new $(2)/synth/bazarduzu_icic.v \
  $(addprefix --liberty ,$(LIBERTY)) --patch $(2)/cones.tcl
$(call content_stamp,$(2)/cones.sha256,$(2)/base/base.done $(2)/synth/bazarduzu_icic.v eco/cone_patch.py,$$($(1)_CONES_COMMAND),$(2)/base/base.done $(2)/synth/bazarduzu_icic.v)

$(2)/cones.tcl: $(2)/cones.sha256
	$$($(1)_CONES_COMMAND) > $(2)/cones.log || { cat $(2)/cones.log; exit 1; }
	@head -1 $(2)/cones.log

# layout
$(1)_PNR := $(6) PNR_DIR=$(2)/pnr THREADS=$(ECO_THREADS) ECO_BASE=$(2)/base ECO_PATCH=$(2)/cones.tcl \
  ECO_SDC=$(2)/src/constraints/$(5) \
  laypnr -no_init -no_splash -exit -threads $(ECO_THREADS) -log $(2)/pnr/eco.log eco/eco.tcl
$(call content_stamp,$(2)/pnr/inputs.sha256,$(2)/base/base.done $(2)/cones.tcl eco/eco.tcl eco/supply_pins.tcl $(PNR_SHARED) scripts/merge_gds.py,$$($(1)_PNR),$(2)/cones.tcl)

$(2)/pnr/eco.done: $(2)/pnr/inputs.sha256
	rm -f $$@
	$$($(1)_PNR)
	cp $$< $$@

# the committed frozen table must be the one that the layout stage wrote
$(2)/frozen.pass: $(2)/pnr/eco.done $(7)
	rm -f $$@
	diff -u $(7) $(2)/pnr/frozen.toml || { echo "frozen table $(7) differs from the one the layout wrote"; exit 1; }
	touch $$@

# equivalence of the ECO netlist with the patched RTL
# eqcheck refuses a path through a link, so it runs in the real folder
$(1)_EQ_JOB := python3 tools/eqcheck_job.py --netlist $(2)/pnr/5_final.v --hints $(2)/synth/hints \
  --folder $(2)/eq --kit $(KIT) --threads $(THREADS)
$(1)_EQ_REFERENCE := $(SYNTH) ref --top bazarduzu_icic $(addprefix --lib ,$(LIBERTY)) -o $(2)/eq/in/ref.v \
  --findings $(2)/eq/in/ref.findings
$(call content_stamp,$(2)/eq/inputs.sha256,$(2)/pnr/eco.done $(2)/synth/bazarduzu_icic.v tools/eqcheck_job.py $(LIBERTY),$$($(1)_EQ_JOB) $$($(1)_EQ_REFERENCE),$(2)/pnr/eco.done)

$(2)/eq/eqcheck.pass: $(2)/eq/inputs.sha256
	rm -rf $(2)/eq/in $$@
	$$($(1)_EQ_JOB)
	$$($(1)_EQ_REFERENCE) $$$$(sed 's/^/--remove-port /' $(2)/eq/in/removed_ports) $$($(1)_RTL) > $(2)/eq/reference.log 2>&1 || { cat $(2)/eq/reference.log; exit 1; }
	cd $$$$(readlink -f $(2)/eq) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@grep Verdict $(2)/eq/eqcheck.out
	cp $(2)/eq/inputs.sha256 $$@

# hand-off views of the ECO revision, one corner a session
# The layout script runs from inside the patched copy, so that it reads and
# hands off the copy's constraints. The views go to the ECO layout's folder.
$(1)_HANDOFF := cd $(2)/src && $(6) PNR_DIR=$(CURDIR)/$(2)/pnr $(PNR)
$(1)_HANDOFF_TIMER := cd $(2)/src && $(6) PNR_DIR=$(CURDIR)/$(2)/pnr $(HANDOFF_TIMER)
$(call content_stamp,$(2)/pnr/handoff.sha256,$(HANDOFF_SCRIPTS) $(PNR_SHARED) $(2)/pnr/eco.done $(addprefix $(2)/src/,constraints/$(5) constraints/bazarduzu_icic_shift.sdc),$$($(1)_HANDOFF) $$($(1)_HANDOFF_TIMER) $(HANDOFF_SCRIPTS) $(HANDOFF_CORNERS) $(HANDOFF_MODES),$(2)/pnr/eco.done)

$(2)/pnr/handoff.done: $(2)/pnr/handoff.sha256
	rm -rf $$@ $(2)/pnr/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  (export HANDOFF_CORNER=$$$$corner; $$($(1)_HANDOFF) -log $(CURDIR)/$(2)/pnr/handoff_$$$$corner.log \
	    $(CURDIR)/flow/handoff.tcl) || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    (export HANDOFF_CORNER=$$$$corner HANDOFF_MODE=$$$$mode; $$($(1)_HANDOFF_TIMER) \
	      -log $(CURDIR)/$(2)/pnr/handoff_sdc_$$$${mode}_$$$$corner.log $(CURDIR)/flow/handoff_sdc.tcl) || exit 1; \
	  done; \
	done
	cp $$< $$@
endef

ECO_PARTS := rtl tb model tests constraints doc
ECO_PART_FILES := $(shell find $(ECO_PARTS) -type f -not -path '*/__pycache__/*' | sort)
ECO_PATCHES := eco/weight_resolution.patch eco/decision_gate.patch

$(eval $(call eco_revision,ECO,build/eco,build/metal,$(ECO_PATCHES),bazarduzu_icic.sdc,,eco/bazarduzu_icic_eco.frozen.toml))
$(eval $(call eco_revision,GRADE_ECO,build/grade_eco,build/grade_metal,$(ECO_PATCHES) eco/decision_gate_140.patch,bazarduzu_icic_140.sdc,FLOW_GRADE=140 SYNTH_SDC=constraints/bazarduzu_icic_140.sdc,eco/bazarduzu_icic_140_eco.frozen.toml))

.PHONY: eco eco-source eco-synth eco-cones eco-layout eco-eqcheck eco-handoff
eco: $(ECO_DIR)/eq/eqcheck.pass $(ECO_DIR)/frozen.pass
eco-source: $(ECO_SOURCE)/source.done
eco-synth: $(ECO_DIR)/synth/bazarduzu_icic.v
eco-cones: $(ECO_DIR)/cones.tcl
eco-layout: $(ECO_DIR)/pnr/eco.done
eco-eqcheck: $(ECO_DIR)/eq/eqcheck.pass
eco-handoff: $(ECO_DIR)/pnr/handoff.done

.PHONY: grade_eco grade-eco-source grade-eco-synth grade-eco-cones grade-eco-layout grade-eco-eqcheck grade-eco-handoff
grade_eco: $(GRADE_ECO_DIR)/eq/eqcheck.pass $(GRADE_ECO_DIR)/frozen.pass
grade-eco-source: $(GRADE_ECO_SOURCE)/source.done
grade-eco-synth: $(GRADE_ECO_DIR)/synth/bazarduzu_icic.v
grade-eco-cones: $(GRADE_ECO_DIR)/cones.tcl
grade-eco-layout: $(GRADE_ECO_DIR)/pnr/eco.done
grade-eco-eqcheck: $(GRADE_ECO_DIR)/eq/eqcheck.pass
grade-eco-handoff: $(GRADE_ECO_DIR)/pnr/handoff.done
