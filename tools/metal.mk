# weight revision: a metal-only change on the routed base
# The patched copy is synthesized from inside the copy, as for the decision
# gate, and the layout stage only reconnects cells of the base.
.PHONY: metal metal-source metal-synth metal-layout metal-eqcheck metal-cones metal-handoff

METAL_DIR := build/metal
METAL_THREADS := 4
METAL_PATCH := eco/weight_resolution.patch
METAL_SOURCE := $(METAL_DIR)/src
METAL_RTL := $(addprefix $(METAL_SOURCE)/,$(RTL))
METAL_BENCH := $(addprefix $(METAL_SOURCE)/,$(BENCH))

metal: $(METAL_DIR)/eq/eqcheck.pass $(METAL_DIR)/cones.pass
metal-source: $(METAL_SOURCE)/source.done
metal-synth: $(METAL_DIR)/synth/bazarduzu_icic.v
metal-layout: $(METAL_DIR)/pnr/metal.done
metal-eqcheck: $(METAL_DIR)/eq/eqcheck.pass
metal-cones: $(METAL_DIR)/cones.pass
metal-handoff: $(METAL_DIR)/pnr/handoff.done

# patched copy, whose cases must all come out of the patched generator
# exactly as the patch has them
METAL_SOURCE_FILES := $(METAL_PATCH) $(shell find $(ECO_PARTS) -type f -not -path '*/__pycache__/*' | sort)
METAL_SOURCE_COMMAND := cp -r $(ECO_PARTS) $(METAL_SOURCE) && patch -p1 -d $(METAL_SOURCE) < $(METAL_PATCH)
$(eval $(call content_stamp,$(METAL_DIR)/source.sha256,$(METAL_SOURCE_FILES),$(METAL_SOURCE_COMMAND),))

$(METAL_SOURCE)/source.done: $(METAL_DIR)/source.sha256
	rm -rf $(METAL_SOURCE) $(METAL_DIR)/cases
	mkdir -p $(METAL_SOURCE)
	($(METAL_SOURCE_COMMAND)) > $(METAL_DIR)/patch.log
	cp -r $(METAL_SOURCE)/tests/cases $(METAL_DIR)/cases
	cd $(METAL_SOURCE) && python3 model/make_cases.py
	diff -r $(METAL_DIR)/cases $(METAL_SOURCE)/tests/cases
	cp $< $@

# synthesis of the patched RTL
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_COMMAND := cd $(METAL_SOURCE) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(METAL_SYNTH_DIR) $(RTL)
$(eval $(call content_stamp,$(METAL_SYNTH_DIR)/inputs.sha256,$(METAL_SOURCE)/source.done tools/synth.tcl $(LIBERTY),$(METAL_SYNTH_COMMAND),$(METAL_SOURCE)/source.done))

$(METAL_SYNTH_DIR)/bazarduzu_icic.v: $(METAL_SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(METAL_SYNTH_DIR)/stages $(METAL_SYNTH_DIR)/hints
	($(METAL_SYNTH_COMMAND)) > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(METAL_SYNTH_DIR)/cell_count.txt

# copy of the routed base, which the change starts from and its sign-off
# compares with
METAL_START := $(METAL_DIR)/base
METAL_START_COMMAND := cp $(addprefix $(PNR_DIR)/5_final.,odb v def gds) $(METAL_START)
$(eval $(call content_stamp,$(METAL_START)/inputs.sha256,$(addprefix $(PNR_DIR)/5_final.,odb v def gds),$(METAL_START_COMMAND),$(PNR_DIR)/finish.done))

$(METAL_START)/base.done: $(METAL_START)/inputs.sha256
	$(METAL_START_COMMAND)
	cp $< $@

# layout: reconnection of spare cells and rerouting below the held layers
METAL_PNR_DIR := $(METAL_DIR)/pnr
METAL_PNR := PNR_DIR=$(METAL_PNR_DIR) THREADS=$(METAL_THREADS) METAL_BASE=$(METAL_START) \
  METAL_SYNTH=$(METAL_SYNTH_DIR)/bazarduzu_icic.v METAL_SDC=$(METAL_SOURCE)/constraints/bazarduzu_icic.sdc \
  laypnr -no_init -no_splash -exit -threads $(METAL_THREADS) -log $(METAL_PNR_DIR)/metal.log eco/weight_metal.tcl
$(eval $(call content_stamp,$(METAL_PNR_DIR)/inputs.sha256,$(METAL_START)/base.done $(METAL_SYNTH_DIR)/bazarduzu_icic.v eco/weight_metal.tcl $(PNR_SHARED) scripts/merge_gds.py,$(METAL_PNR),$(METAL_START)/base.done $(METAL_SYNTH_DIR)/bazarduzu_icic.v))

$(METAL_PNR_DIR)/metal.done: $(METAL_PNR_DIR)/inputs.sha256
	rm -f $@
	$(METAL_PNR)
	cp $< $@

# the cone matcher of the stacked change must find nothing new in the
# weight revision against its own synthesis
METAL_CONES_COMMAND := python3 eco/cone_patch.py --base $(METAL_PNR_DIR)/5_final.v --new $(METAL_SYNTH_DIR)/bazarduzu_icic.v \
  $(addprefix --liberty ,$(LIBERTY)) --patch $(METAL_DIR)/cones.tcl --expect-none
$(eval $(call content_stamp,$(METAL_DIR)/cones.sha256,$(METAL_PNR_DIR)/metal.done eco/cone_patch.py,$(METAL_CONES_COMMAND),$(METAL_PNR_DIR)/metal.done))

$(METAL_DIR)/cones.pass: $(METAL_DIR)/cones.sha256
	rm -f $@
	$(METAL_CONES_COMMAND) > $(METAL_DIR)/cones.log || { cat $(METAL_DIR)/cones.log; exit 1; }
	@tail -1 $(METAL_DIR)/cones.log
	cp $< $@

# equivalence of the changed netlist with the patched RTL
# eqcheck refuses a path through a link, so it runs in the real folder
METAL_EQ_DIR := $(METAL_DIR)/eq
METAL_EQ_JOB := python3 tools/eqcheck_job.py --netlist $(METAL_PNR_DIR)/5_final.v --hints $(METAL_SYNTH_DIR)/hints \
  --folder $(METAL_EQ_DIR) --kit $(KIT) --threads $(THREADS)
METAL_EQ_REFERENCE := $(SYNTH) ref --top bazarduzu_icic $(addprefix --lib ,$(LIBERTY)) -o $(METAL_EQ_DIR)/in/ref.v \
  --findings $(METAL_EQ_DIR)/in/ref.findings
$(eval $(call content_stamp,$(METAL_EQ_DIR)/inputs.sha256,$(METAL_PNR_DIR)/metal.done $(METAL_SYNTH_DIR)/bazarduzu_icic.v tools/eqcheck_job.py $(LIBERTY),$(METAL_EQ_JOB) $(METAL_EQ_REFERENCE),$(METAL_PNR_DIR)/metal.done))

$(METAL_EQ_DIR)/eqcheck.pass: $(METAL_EQ_DIR)/inputs.sha256
	rm -rf $(METAL_EQ_DIR)/in $@
	$(METAL_EQ_JOB)
	$(METAL_EQ_REFERENCE) $$(sed 's/^/--remove-port /' $(METAL_EQ_DIR)/in/removed_ports) $(METAL_RTL) > $(METAL_EQ_DIR)/reference.log 2>&1 || { cat $(METAL_EQ_DIR)/reference.log; exit 1; }
	cd $$(readlink -f $(METAL_EQ_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@grep Verdict $(METAL_EQ_DIR)/eqcheck.out
	cp $(METAL_EQ_DIR)/inputs.sha256 $@

# hand-off views, one corner a session, from inside the patched copy so that
# the copy's constraints are handed off
METAL_HANDOFF_DIR := $(METAL_PNR_DIR)/handoff
METAL_HANDOFF := cd $(METAL_SOURCE) && PNR_DIR=$(CURDIR)/$(METAL_PNR_DIR) $(PNR)
$(eval $(call content_stamp,$(METAL_HANDOFF_DIR).sha256,flow/handoff.tcl $(PNR_SHARED) $(METAL_PNR_DIR)/metal.done $(addprefix $(METAL_SOURCE)/,$(SDC)),$(METAL_HANDOFF) flow/handoff.tcl $(HANDOFF_CORNERS),$(METAL_PNR_DIR)/metal.done))

$(METAL_HANDOFF_DIR).done: $(METAL_HANDOFF_DIR).sha256
	rm -rf $@ $(METAL_HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  (export HANDOFF_CORNER=$$corner; $(METAL_HANDOFF) -log $(CURDIR)/$(METAL_PNR_DIR)/handoff_$$corner.log \
	    $(CURDIR)/flow/handoff.tcl) || exit 1; \
	done
	cp $< $@
