# weight revision: a metal-only change on a routed database
# The patched copy is synthesized from inside the copy, as for the decision
# gate, and the layout stage only reconnects cells of its start. The base's
# revision starts from build/pnr, the 140 MHz grade's from build/grade/pnr.
METAL_THREADS := 4
METAL_PATCH := eco/weight_resolution.patch

# $(1) prefix, $(2) folder, $(3) start's layout folder, $(4) functional SDC,
# $(5) settings of the grade for synthesis and layout, $(6) committed frozen
# table
define metal_revision
$(1)_DIR := $(2)
$(1)_SOURCE := $(2)/src
$(1)_RTL := $(addprefix $(2)/src/,$(RTL))
$(1)_BENCH := $(addprefix $(2)/src/,$(BENCH))
$(1)_SDC := $(2)/src/constraints/$(4)
$(1)_START := $(2)/base
$(1)_SYNTH_DIR := $(2)/synth
$(1)_PNR_DIR := $(2)/pnr
$(1)_EQ_DIR := $(2)/eq
$(1)_FROZEN := $(6)

# patched copy, whose cases must all come out of the patched generator
# exactly as the patch has them
$(1)_SOURCE_COMMAND := cp -r $(ECO_PARTS) $(2)/src && patch -p1 -d $(2)/src < $(METAL_PATCH)
$(call content_stamp,$(2)/source.sha256,$(METAL_PATCH) $(ECO_PART_FILES),$$($(1)_SOURCE_COMMAND),)

$(2)/src/source.done: $(2)/source.sha256
	rm -rf $(2)/src $(2)/cases
	mkdir -p $(2)/src
	($$($(1)_SOURCE_COMMAND)) > $(2)/patch.log
	cp -r $(2)/src/tests/cases $(2)/cases
	cd $(2)/src && python3 model/make_cases.py
	diff -r $(2)/cases $(2)/src/tests/cases
	cp $$< $$@

# synthesis of the patched RTL against the copy's constraints
$(1)_SYNTH_COMMAND := cd $(2)/src && $(5) $(SYNTH) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(2)/synth $(RTL)
$(call content_stamp,$(2)/synth/inputs.sha256,$(2)/src/source.done tools/synth.tcl $(LIBERTY),$$($(1)_SYNTH_COMMAND),$(2)/src/source.done)

$(2)/synth/bazarduzu_icic.v: $(2)/synth/inputs.sha256
	rm -rf $$@ $(2)/synth/stages $(2)/synth/hints
	($$($(1)_SYNTH_COMMAND)) > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; exit 1; }
	@cat $(2)/synth/cell_count.txt

# copy of the routed start, which the change starts from and its sign-off
# compares with
$(1)_START_COMMAND := cp $(addprefix $(3)/5_final.,odb v def gds) $(2)/base
$(call content_stamp,$(2)/base/inputs.sha256,$(addprefix $(3)/5_final.,odb v def gds),$$($(1)_START_COMMAND),$(3)/finish.done)

$(2)/base/base.done: $(2)/base/inputs.sha256
	$$($(1)_START_COMMAND)
	cp $$< $$@

# layout: reconnection of spare cells and rerouting below the held layers
$(1)_PNR := $(5) PNR_DIR=$(2)/pnr THREADS=$(METAL_THREADS) METAL_BASE=$(2)/base \
  METAL_SYNTH=$(2)/synth/bazarduzu_icic.v METAL_SDC=$(2)/src/constraints/$(4) \
  laypnr -no_init -no_splash -exit -threads $(METAL_THREADS) -log $(2)/pnr/metal.log eco/weight_metal.tcl
$(call content_stamp,$(2)/pnr/inputs.sha256,$(2)/base/base.done $(2)/synth/bazarduzu_icic.v eco/weight_metal.tcl $(PNR_SHARED) scripts/merge_gds.py,$$($(1)_PNR),$(2)/base/base.done $(2)/synth/bazarduzu_icic.v)

$(2)/pnr/metal.done: $(2)/pnr/inputs.sha256
	rm -f $$@
	$$($(1)_PNR)
	cp $$< $$@

# the committed frozen table must be the one that the layout stage wrote
$(2)/frozen.pass: $(2)/pnr/metal.done $(6)
	rm -f $$@
	diff -u $(6) $(2)/pnr/frozen.toml || { echo "frozen table $(6) differs from the one the layout wrote"; exit 1; }
	touch $$@

# the cone matcher of the stacked change must find nothing new in the
# weight revision against its own synthesis
$(1)_CONES_COMMAND := python3 eco/cone_patch.py --base $(2)/pnr/5_final.v --new $(2)/synth/bazarduzu_icic.v \
  $(addprefix --liberty ,$(LIBERTY)) --patch $(2)/cones.tcl --expect-none
$(call content_stamp,$(2)/cones.sha256,$(2)/pnr/metal.done eco/cone_patch.py,$$($(1)_CONES_COMMAND),$(2)/pnr/metal.done)

$(2)/cones.pass: $(2)/cones.sha256
	rm -f $$@
	$$($(1)_CONES_COMMAND) > $(2)/cones.log || { cat $(2)/cones.log; exit 1; }
	@tail -1 $(2)/cones.log
	cp $$< $$@

# equivalence of the changed netlist with the patched RTL
# eqcheck refuses a path through a link, so it runs in the real folder
$(1)_EQ_JOB := python3 tools/eqcheck_job.py --netlist $(2)/pnr/5_final.v --hints $(2)/synth/hints \
  --folder $(2)/eq --kit $(KIT) --threads $(THREADS)
$(1)_EQ_REFERENCE := $(SYNTH) ref --top bazarduzu_icic $(addprefix --lib ,$(LIBERTY)) -o $(2)/eq/in/ref.v \
  --findings $(2)/eq/in/ref.findings
$(call content_stamp,$(2)/eq/inputs.sha256,$(2)/pnr/metal.done $(2)/synth/bazarduzu_icic.v tools/eqcheck_job.py $(LIBERTY),$$($(1)_EQ_JOB) $$($(1)_EQ_REFERENCE),$(2)/pnr/metal.done)

$(2)/eq/eqcheck.pass: $(2)/eq/inputs.sha256
	rm -rf $(2)/eq/in $$@
	$$($(1)_EQ_JOB)
	$$($(1)_EQ_REFERENCE) $$$$(sed 's/^/--remove-port /' $(2)/eq/in/removed_ports) $$($(1)_RTL) > $(2)/eq/reference.log 2>&1 || { cat $(2)/eq/reference.log; exit 1; }
	cd $$$$(readlink -f $(2)/eq) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@grep Verdict $(2)/eq/eqcheck.out
	cp $(2)/eq/inputs.sha256 $$@

# hand-off views, one corner a session, from inside the patched copy so that
# the copy's constraints are handed off
$(1)_HANDOFF := cd $(2)/src && $(5) PNR_DIR=$(CURDIR)/$(2)/pnr $(PNR)
$(1)_HANDOFF_TIMER := cd $(2)/src && $(5) PNR_DIR=$(CURDIR)/$(2)/pnr $(HANDOFF_TIMER)
$(call content_stamp,$(2)/pnr/handoff.sha256,$(HANDOFF_SCRIPTS) $(PNR_SHARED) $(2)/pnr/metal.done $(addprefix $(2)/src/,constraints/$(4) constraints/bazarduzu_icic_shift.sdc),$$($(1)_HANDOFF) $$($(1)_HANDOFF_TIMER) $(HANDOFF_SCRIPTS) $(HANDOFF_CORNERS) $(HANDOFF_MODES),$(2)/pnr/metal.done)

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

# ECO_PARTS and ECO_PART_FILES, the parts of the patched copy, come from eco.mk
$(eval $(call metal_revision,METAL,build/metal,$(PNR_DIR),bazarduzu_icic.sdc,,eco/bazarduzu_icic_metal.frozen.toml))
$(eval $(call metal_revision,GRADE_METAL,build/grade_metal,build/grade/pnr,bazarduzu_icic_140.sdc,FLOW_GRADE=140 SYNTH_SDC=constraints/bazarduzu_icic_140.sdc,eco/bazarduzu_icic_140_metal.frozen.toml))

.PHONY: metal metal-source metal-synth metal-layout metal-eqcheck metal-cones metal-handoff
metal: $(METAL_DIR)/eq/eqcheck.pass $(METAL_DIR)/cones.pass $(METAL_DIR)/frozen.pass
metal-source: $(METAL_SOURCE)/source.done
metal-synth: $(METAL_DIR)/synth/bazarduzu_icic.v
metal-layout: $(METAL_DIR)/pnr/metal.done
metal-eqcheck: $(METAL_DIR)/eq/eqcheck.pass
metal-cones: $(METAL_DIR)/cones.pass
metal-handoff: $(METAL_DIR)/pnr/handoff.done

.PHONY: grade_metal grade-metal-source grade-metal-synth grade-metal-layout grade-metal-eqcheck grade-metal-handoff
grade_metal: $(GRADE_METAL_DIR)/eq/eqcheck.pass $(GRADE_METAL_DIR)/cones.pass $(GRADE_METAL_DIR)/frozen.pass
grade-metal-source: $(GRADE_METAL_SOURCE)/source.done
grade-metal-synth: $(GRADE_METAL_DIR)/synth/bazarduzu_icic.v
grade-metal-layout: $(GRADE_METAL_DIR)/pnr/metal.done
grade-metal-eqcheck: $(GRADE_METAL_DIR)/eq/eqcheck.pass
grade-metal-handoff: $(GRADE_METAL_DIR)/pnr/handoff.done
