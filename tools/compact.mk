# compact derivative
# The frozen RTL with the weight and decision-gate patches, synthesized at
# 117 MHz from inside its patched copy and laid out as a new database on an
# outline of its own. Its layout runs the base's stage scripts with
# FLOW_DERIVATIVE=compact, which reads flow/compact.tcl, into
# build/compact/pnr.
.PHONY: compact compact-source compact-synth compact-equivalence compact-place compact-cts compact-route \
  compact-place-check compact-equivalence-place compact-power-sources compact-handoff compact-fill

COMPACT_DIR := build/compact
COMPACT_SOURCE := $(COMPACT_DIR)/src
COMPACT_RTL := $(addprefix $(COMPACT_SOURCE)/,$(RTL))
COMPACT_BENCH := $(addprefix $(COMPACT_SOURCE)/,$(BENCH))
COMPACT_SDC := $(COMPACT_SOURCE)/constraints/bazarduzu_icic.sdc
COMPACT_SDCS := $(COMPACT_SDC) $(COMPACT_SOURCE)/constraints/bazarduzu_icic_shift.sdc
COMPACT_SYNTH_DIR := $(COMPACT_DIR)/synth
COMPACT_SYNTH_NETLIST := $(COMPACT_SYNTH_DIR)/bazarduzu_icic.v
COMPACT_PNR_DIR := $(COMPACT_DIR)/pnr
COMPACT_POWER_SOURCES := signoff/power_sources_compact.toml

compact: $(COMPACT_PNR_DIR)/finish.done $(COMPACT_DIR)/eq/eqcheck.pass $(COMPACT_DIR)/power_sources.pass
compact-source: $(COMPACT_SOURCE)/source.done
compact-synth: $(COMPACT_SYNTH_NETLIST)
compact-equivalence: $(COMPACT_DIR)/eq/eqcheck.pass
compact-place: $(COMPACT_PNR_DIR)/place.done
compact-cts: $(COMPACT_PNR_DIR)/cts.done
compact-route: $(COMPACT_PNR_DIR)/route.done
compact-place-check: $(COMPACT_PNR_DIR)/check_place.done
compact-equivalence-place: $(COMPACT_DIR)/eq_place/eqcheck.pass
compact-power-sources: $(COMPACT_DIR)/power_sources.pass
compact-handoff: $(COMPACT_PNR_DIR)/handoff.done
compact-fill: $(COMPACT_PNR_DIR)/fill_parasitics.done

# patched copy, as the decision-gate revision's
# Every case of the copy is written again by the patched generator and must
# come out as the patches have it.
COMPACT_SOURCE_COMMAND := cp -r $(ECO_PARTS) $(COMPACT_SOURCE) $(foreach patch,$(ECO_PATCHES),&& patch -p1 -d $(COMPACT_SOURCE) < $(patch))
$(eval $(call content_stamp,$(COMPACT_DIR)/source.sha256,$(ECO_PATCHES) $(ECO_PART_FILES),$(COMPACT_SOURCE_COMMAND),))

$(COMPACT_SOURCE)/source.done: $(COMPACT_DIR)/source.sha256
	rm -rf $(COMPACT_SOURCE) $(COMPACT_DIR)/cases
	mkdir -p $(COMPACT_SOURCE)
	($(COMPACT_SOURCE_COMMAND)) > $(COMPACT_DIR)/patch.log
	cp -r $(COMPACT_SOURCE)/tests/cases $(COMPACT_DIR)/cases
	cd $(COMPACT_SOURCE) && python3 model/make_cases.py
	diff -r $(COMPACT_DIR)/cases $(COMPACT_SOURCE)/tests/cases
	cp $< $@

# synthesis of the patched RTL against the copy's constraints
COMPACT_SYNTH_COMMAND := cd $(COMPACT_SOURCE) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(CURDIR)/$(COMPACT_SYNTH_DIR) $(RTL)
$(eval $(call content_stamp,$(COMPACT_SYNTH_DIR)/inputs.sha256,$(COMPACT_SOURCE)/source.done tools/synth.tcl $(LIBERTY),$(COMPACT_SYNTH_COMMAND),$(COMPACT_SOURCE)/source.done))

$(COMPACT_SYNTH_NETLIST): $(COMPACT_SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(COMPACT_SYNTH_DIR)/stages $(COMPACT_SYNTH_DIR)/hints
	($(COMPACT_SYNTH_COMMAND)) > $(COMPACT_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(COMPACT_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(COMPACT_SYNTH_DIR)/cell_count.txt

# equivalence with the patched RTL, of the synthesized and the placed netlist
# eqcheck refuses a path through a link, so it runs in the real folder
compact_eq_job = python3 tools/eqcheck_job.py --netlist $(1) --hints $(COMPACT_SYNTH_DIR)/hints --folder $(2) \
  --kit $(KIT) --threads $(THREADS) --budget 7200
compact_eq_reference = $(SYNTH) ref --top bazarduzu_icic $(addprefix --lib ,$(LIBERTY)) -o $(1)/in/ref.v \
  --findings $(1)/in/ref.findings

define compact_equivalence
$(eval $(call content_stamp,$(2)/inputs.sha256,$(1) $(COMPACT_SOURCE)/source.done tools/eqcheck_job.py $(LIBERTY),$(call compact_eq_job,$(1),$(2)) $(call compact_eq_reference,$(2)),$(1)))

$(2)/eqcheck.pass: $(2)/inputs.sha256
	rm -rf $(2)/in $$@
	$(call compact_eq_job,$(1),$(2))
	$(call compact_eq_reference,$(2)) $$$$(sed 's/^/--remove-port /' $(2)/in/removed_ports) $(COMPACT_RTL) > $(2)/reference.log 2>&1 || { cat $(2)/reference.log; exit 1; }
	cd $$$$(readlink -f $(2)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@grep Verdict $(2)/eqcheck.out
	cp $(2)/inputs.sha256 $$@
endef
$(eval $(call compact_equivalence,$(COMPACT_SYNTH_NETLIST),$(COMPACT_DIR)/eq))

# layout stages
COMPACT_PNR := FLOW_DERIVATIVE=compact PNR_DIR=$(COMPACT_PNR_DIR) SYNTH_NETLIST=$(COMPACT_SYNTH_NETLIST) $(PNR)
COMPACT_SHARED = $(PNR_SHARED) flow/compact.tcl
compact_input_floorplan := $(COMPACT_SYNTH_NETLIST) $(PNR_DIR)/floorplan.done
compact_input_place := $(COMPACT_PNR_DIR)/floorplan.done
compact_input_cts := $(COMPACT_PNR_DIR)/place.done
compact_input_route := $(COMPACT_PNR_DIR)/cts.done
compact_input_finish := $(COMPACT_PNR_DIR)/route.done

define compact_stage
$(eval $(call content_stamp,$(COMPACT_PNR_DIR)/$(1).sha256,flow/$(1).tcl $(COMPACT_SHARED) $(pnr_script_$(1)) $(COMPACT_SDCS) $(compact_input_$(1)),$(COMPACT_PNR) -log $(COMPACT_PNR_DIR)/$(1).log flow/$(1).tcl,$(compact_input_$(1))))

$(COMPACT_PNR_DIR)/$(1).done: $(COMPACT_PNR_DIR)/$(1).sha256
	rm -f $$@
	$(COMPACT_PNR) -log $(COMPACT_PNR_DIR)/$(1).log flow/$(1).tcl
	cp $(COMPACT_PNR_DIR)/$(1).sha256 $$@
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call compact_stage,$(stage))))

# checks of the placed layout in each mode
$(eval $(call content_stamp,$(COMPACT_PNR_DIR)/check_place.sha256,tools/check_place.tcl flow/check_place.tcl $(COMPACT_SHARED) $(COMPACT_SDCS) $(COMPACT_PNR_DIR)/place.done,$(COMPACT_PNR) tools/check_place.tcl,$(COMPACT_PNR_DIR)/place.done))

$(COMPACT_PNR_DIR)/check_place.done: $(COMPACT_PNR_DIR)/check_place.sha256
	rm -f $@
	CHECK_MODE=func FLOW_DERIVATIVE=compact PNR_DIR=$(COMPACT_PNR_DIR) $(PNR_CHECK) -log $(COMPACT_PNR_DIR)/check_place_func.log tools/check_place.tcl
	CHECK_MODE=shift FLOW_DERIVATIVE=compact PNR_DIR=$(COMPACT_PNR_DIR) $(PNR_CHECK) -log $(COMPACT_PNR_DIR)/check_place_shift.log tools/check_place.tcl
	cp $(COMPACT_PNR_DIR)/check_place.sha256 $@

# the placed netlist, with its scan chains
COMPACT_EQ_PLACE_NETLIST := $(COMPACT_DIR)/eq_place/netlist/bazarduzu_icic.v

$(COMPACT_EQ_PLACE_NETLIST): $(COMPACT_PNR_DIR)/place.done
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(COMPACT_PNR_DIR)/2_place.odb $@ > $(@D)/write_netlist.tcl
	$(PNR) -log $(@D)/write_netlist.log $(@D)/write_netlist.tcl

$(eval $(call compact_equivalence,$(COMPACT_EQ_PLACE_NETLIST),$(COMPACT_DIR)/eq_place))

# the committed feed points must be the ones that the final DEF gives
$(COMPACT_DIR)/power_sources.pass: $(COMPACT_PNR_DIR)/finish.done $(COMPACT_POWER_SOURCES) scripts/power_sources.py
	rm -f $@
	python3 scripts/power_sources.py $(COMPACT_PNR_DIR)/5_final.def > $(COMPACT_DIR)/power_sources.toml
	diff -u $(COMPACT_POWER_SOURCES) $(COMPACT_DIR)/power_sources.toml || { echo "feed points $(COMPACT_POWER_SOURCES) differ from those of the final DEF"; exit 1; }
	touch $@

# fill and the parasitics with it
$(eval $(call fill_stages,$(COMPACT_PNR),$(COMPACT_PNR_DIR),$(COMPACT_SHARED),FLOW_DERIVATIVE=compact PNR_DIR=$(COMPACT_PNR_DIR)))

# hand-off views, one corner a session
COMPACT_HANDOFF_TIMER := $(subst $(PNR),$(HANDOFF_TIMER),$(COMPACT_PNR))
$(eval $(call content_stamp,$(COMPACT_PNR_DIR)/handoff.sha256,$(HANDOFF_SCRIPTS) $(COMPACT_SHARED) $(COMPACT_SDCS) $(COMPACT_PNR_DIR)/fill_parasitics.done,$(COMPACT_PNR) $(COMPACT_HANDOFF_TIMER) $(HANDOFF_SCRIPTS) $(HANDOFF_CORNERS) $(HANDOFF_MODES),$(COMPACT_PNR_DIR)/fill_parasitics.done))

$(COMPACT_PNR_DIR)/handoff.done: $(COMPACT_PNR_DIR)/handoff.sha256
	rm -rf $@ $(COMPACT_PNR_DIR)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(COMPACT_PNR) -log $(COMPACT_PNR_DIR)/handoff_$$corner.log flow/handoff.tcl || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(COMPACT_HANDOFF_TIMER) -log $(COMPACT_PNR_DIR)/handoff_sdc_$${mode}_$$corner.log \
	      flow/handoff_sdc.tcl || exit 1; \
	  done; \
	done
	cp $(COMPACT_PNR_DIR)/handoff.sha256 $@
