# decision gate ECO on the routed weight revision
# Synthesis runs from inside the patched copy, so that tools/synth.tcl reads
# the copy's constraints, which time the new registers' crossing.
.PHONY: eco eco-source eco-synth eco-cones eco-layout eco-eqcheck eco-handoff

ECO_DIR := build/eco
ECO_BASE := build/metal/pnr
ECO_THREADS := 4
ECO_PATCHES := eco/weight_resolution.patch eco/decision_gate.patch
ECO_SOURCE := $(ECO_DIR)/src
ECO_PARTS := rtl tb model tests constraints doc
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_BENCH := $(addprefix $(ECO_SOURCE)/,$(BENCH))

eco: $(ECO_DIR)/eq/eqcheck.pass
eco-source: $(ECO_SOURCE)/source.done
eco-synth: $(ECO_DIR)/synth/bazarduzu_icic.v
eco-cones: $(ECO_DIR)/cones.tcl
eco-layout: $(ECO_DIR)/pnr/eco.done
eco-eqcheck: $(ECO_DIR)/eq/eqcheck.pass
eco-handoff: $(ECO_DIR)/pnr/handoff.done

# patched copy
# The decision gate stacks on the weight revision, so both patches apply in
# turn. Every case of the copy is written again by the patched generator and
# must come out as the patches have it.
ECO_SOURCE_FILES := $(ECO_PATCHES) $(shell find $(ECO_PARTS) -type f -not -path '*/__pycache__/*' | sort)
ECO_SOURCE_COMMAND := cp -r $(ECO_PARTS) $(ECO_SOURCE) $(foreach patch,$(ECO_PATCHES),&& patch -p1 -d $(ECO_SOURCE) < $(patch))
$(eval $(call content_stamp,$(ECO_DIR)/source.sha256,$(ECO_SOURCE_FILES),$(ECO_SOURCE_COMMAND),))

$(ECO_SOURCE)/source.done: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SOURCE) $(ECO_DIR)/cases
	mkdir -p $(ECO_SOURCE)
	($(ECO_SOURCE_COMMAND)) > $(ECO_DIR)/patch.log
	cp -r $(ECO_SOURCE)/tests/cases $(ECO_DIR)/cases
	cd $(ECO_SOURCE) && python3 model/make_cases.py
	diff -r $(ECO_DIR)/cases $(ECO_SOURCE)/tests/cases
	cp $< $@

# synthesis of the patched RTL
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_COMMAND := cd $(ECO_SOURCE) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO_SYNTH_DIR) $(RTL)
$(eval $(call content_stamp,$(ECO_SYNTH_DIR)/inputs.sha256,$(ECO_SOURCE)/source.done tools/synth.tcl $(LIBERTY),$(ECO_SYNTH_COMMAND),$(ECO_SOURCE)/source.done))

$(ECO_SYNTH_DIR)/bazarduzu_icic.v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints
	($(ECO_SYNTH_COMMAND)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cell_count.txt

# copy of the weight revision, which the layout starts from and the sign-off
# compares with
ECO_START := $(ECO_DIR)/base
ECO_START_COMMAND := cp $(addprefix $(ECO_BASE)/5_final.,odb v def) $(ECO_START)
$(eval $(call content_stamp,$(ECO_START)/inputs.sha256,$(addprefix $(ECO_BASE)/5_final.,odb v def),$(ECO_START_COMMAND),$(ECO_BASE)/metal.done))

$(ECO_START)/base.done: $(ECO_START)/inputs.sha256
	$(ECO_START_COMMAND)
	cp $< $@

# cells of the new netlist that the base lacks
ECO_CONES_COMMAND := python3 eco/cone_patch.py --base $(ECO_START)/5_final.v --new $(ECO_SYNTH_DIR)/bazarduzu_icic.v \
  $(addprefix --liberty ,$(LIBERTY)) --patch $(ECO_DIR)/cones.tcl
$(eval $(call content_stamp,$(ECO_DIR)/cones.sha256,$(ECO_START)/base.done $(ECO_SYNTH_DIR)/bazarduzu_icic.v eco/cone_patch.py,$(ECO_CONES_COMMAND),$(ECO_START)/base.done $(ECO_SYNTH_DIR)/bazarduzu_icic.v))

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/cones.sha256
	$(ECO_CONES_COMMAND) > $(ECO_DIR)/cones.log || { cat $(ECO_DIR)/cones.log; exit 1; }
	@head -1 $(ECO_DIR)/cones.log

# layout
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_PNR := PNR_DIR=$(ECO_PNR_DIR) THREADS=$(ECO_THREADS) ECO_BASE=$(ECO_START) ECO_PATCH=$(ECO_DIR)/cones.tcl \
  ECO_SDC=$(ECO_SOURCE)/constraints/bazarduzu_icic.sdc \
  laypnr -no_init -no_splash -exit -threads $(ECO_THREADS) -log $(ECO_PNR_DIR)/eco.log eco/eco.tcl
$(eval $(call content_stamp,$(ECO_PNR_DIR)/inputs.sha256,$(ECO_START)/base.done $(ECO_DIR)/cones.tcl eco/eco.tcl eco/supply_pins.tcl $(PNR_SHARED) scripts/merge_gds.py,$(ECO_PNR),$(ECO_DIR)/cones.tcl))

$(ECO_PNR_DIR)/eco.done: $(ECO_PNR_DIR)/inputs.sha256
	rm -f $@
	$(ECO_PNR)
	cp $< $@

# equivalence of the ECO netlist with the patched RTL
# eqcheck refuses a path through a link, so it runs in the real folder
ECO_EQ_DIR := $(ECO_DIR)/eq
ECO_EQ_JOB := python3 tools/eqcheck_job.py --netlist $(ECO_PNR_DIR)/5_final.v --hints $(ECO_SYNTH_DIR)/hints \
  --folder $(ECO_EQ_DIR) --kit $(KIT) --threads $(THREADS)
ECO_EQ_REFERENCE := $(SYNTH) ref --top bazarduzu_icic $(addprefix --lib ,$(LIBERTY)) -o $(ECO_EQ_DIR)/in/ref.v \
  --findings $(ECO_EQ_DIR)/in/ref.findings
$(eval $(call content_stamp,$(ECO_EQ_DIR)/inputs.sha256,$(ECO_PNR_DIR)/eco.done $(ECO_SYNTH_DIR)/bazarduzu_icic.v tools/eqcheck_job.py $(LIBERTY),$(ECO_EQ_JOB) $(ECO_EQ_REFERENCE),$(ECO_PNR_DIR)/eco.done))

$(ECO_EQ_DIR)/eqcheck.pass: $(ECO_EQ_DIR)/inputs.sha256
	rm -rf $(ECO_EQ_DIR)/in $@
	$(ECO_EQ_JOB)
	$(ECO_EQ_REFERENCE) $$(sed 's/^/--remove-port /' $(ECO_EQ_DIR)/in/removed_ports) $(ECO_RTL) > $(ECO_EQ_DIR)/reference.log 2>&1 || { cat $(ECO_EQ_DIR)/reference.log; exit 1; }
	cd $$(readlink -f $(ECO_EQ_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@grep Verdict $(ECO_EQ_DIR)/eqcheck.out
	cp $(ECO_EQ_DIR)/inputs.sha256 $@

# hand-off views of the ECO revision, one corner a session
# The layout script runs from inside the patched copy, so that it reads and
# hands off the copy's constraints. The views go to the ECO layout's folder.
ECO_HANDOFF_DIR := $(ECO_PNR_DIR)/handoff
ECO_HANDOFF := cd $(ECO_SOURCE) && PNR_DIR=$(CURDIR)/$(ECO_PNR_DIR) $(PNR)
$(eval $(call content_stamp,$(ECO_HANDOFF_DIR).sha256,flow/handoff.tcl $(PNR_SHARED) $(ECO_PNR_DIR)/eco.done $(addprefix $(ECO_SOURCE)/,$(SDC)),$(ECO_HANDOFF) flow/handoff.tcl $(HANDOFF_CORNERS),$(ECO_PNR_DIR)/eco.done))

$(ECO_HANDOFF_DIR).done: $(ECO_HANDOFF_DIR).sha256
	rm -rf $@ $(ECO_HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  (export HANDOFF_CORNER=$$corner; $(ECO_HANDOFF) -log $(CURDIR)/$(ECO_PNR_DIR)/handoff_$$corner.log \
	    $(CURDIR)/flow/handoff.tcl) || exit 1; \
	done
	cp $< $@
