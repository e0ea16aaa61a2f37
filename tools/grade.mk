# 140 MHz grade of the base
# The grade is the frozen RTL synthesized and laid out for core_clk at
# 7.142 ns, on the base's outline, macro places and pins. Its layout runs
# the same stage scripts with FLOW_GRADE=140, which reads flow/grade_140.tcl,
# into build/grade/pnr.
.PHONY: grade-fill grade grade-synth grade-place grade-cts grade-route grade-equivalence grade-place-check grade-handoff

GRADE := 140
GRADE_DIR := build/grade
GRADE_SDC := constraints/bazarduzu_icic_140.sdc
GRADE_DESIGN := designs/bazarduzu_icic_140.json
GRADE_SYNTH_OPTIONS ?=

grade: $(GRADE_DIR)/pnr/finish.done
grade-synth: $(GRADE_DIR)/synth/bazarduzu_icic.v
grade-place: $(GRADE_DIR)/pnr/place.done
grade-cts: $(GRADE_DIR)/pnr/cts.done
grade-route: $(GRADE_DIR)/pnr/route.done
grade-equivalence: $(GRADE_DIR)/eq/eqcheck.pass
grade-place-check: $(GRADE_DIR)/pnr/check_place.done
grade-handoff: $(GRADE_DIR)/pnr/handoff.done
grade-fill: $(GRADE_DIR)/pnr/fill_parasitics.done

# synthesis at the grade's period
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/bazarduzu_icic.v
GRADE_SYNTH_COMMAND := SYNTH_SDC=$(GRADE_SDC) SYNTH_OPTIONS='$(GRADE_SYNTH_OPTIONS)' $(SYNTH) tools/synth.tcl $(GRADE_SYNTH_DIR) $(RTL)
$(eval $(call content_stamp,$(GRADE_SYNTH_DIR)/inputs.sha256,$(RTL) $(GRADE_SDC) tools/synth.tcl $(LIBERTY),$(GRADE_SYNTH_COMMAND),))

$(GRADE_SYNTH_NETLIST): $(GRADE_SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(GRADE_SYNTH_DIR)/hints
	$(GRADE_SYNTH_COMMAND) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(GRADE_SYNTH_DIR)/synth.log
	@cat $(GRADE_SYNTH_DIR)/cell_count.txt

# equivalence of the grade's netlist with the frozen RTL
GRADE_EQ_HINTS := $(GRADE_SYNTH_DIR)/hints
grade_eq_job = python3 tools/eqcheck_job.py --netlist $(1) --hints $(GRADE_EQ_HINTS) --folder $(2) --kit $(KIT) --threads $(THREADS) --budget 7200
$(eval $(call content_stamp,$(GRADE_DIR)/eq/inputs.sha256,$(GRADE_SYNTH_NETLIST) $(RTL) tools/eqcheck_job.py $(LIBERTY),$(call grade_eq_job,$(GRADE_SYNTH_NETLIST),$(GRADE_DIR)/eq) $(call eq_reference,$(GRADE_DIR)/eq),$(GRADE_SYNTH_NETLIST)))

$(GRADE_DIR)/eq/eqcheck.pass: $(GRADE_DIR)/eq/inputs.sha256
	rm -rf $(GRADE_DIR)/eq/in $@
	$(call grade_eq_job,$(GRADE_SYNTH_NETLIST),$(GRADE_DIR)/eq)
	$(call eq_reference,$(GRADE_DIR)/eq) $$(sed 's/^/--remove-port /' $(GRADE_DIR)/eq/in/removed_ports) $(RTL) > $(GRADE_DIR)/eq/reference.log 2>&1 || { cat $(GRADE_DIR)/eq/reference.log; exit 1; }
	cd $$(readlink -f $(GRADE_DIR)/eq) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@grep Verdict $(GRADE_DIR)/eq/eqcheck.out
	cp $(GRADE_DIR)/eq/inputs.sha256 $@

# layout stages
# the floorplan copies the base's pins, so the base's floorplan is an input
GRADE_PNR_DIR := $(GRADE_DIR)/pnr
GRADE_SDCS := $(GRADE_SDC) constraints/bazarduzu_icic_shift.sdc
GRADE_PNR := FLOW_GRADE=$(GRADE) PNR_DIR=$(GRADE_PNR_DIR) SYNTH_NETLIST=$(GRADE_SYNTH_NETLIST) $(PNR)
GRADE_SHARED = $(PNR_SHARED) flow/grade_$(GRADE).tcl
grade_input_floorplan := $(GRADE_SYNTH_NETLIST) $(PNR_DIR)/floorplan.done
grade_input_place := $(GRADE_PNR_DIR)/floorplan.done
grade_input_cts := $(GRADE_PNR_DIR)/place.done
grade_input_route := $(GRADE_PNR_DIR)/cts.done
grade_input_finish := $(GRADE_PNR_DIR)/route.done

define grade_stage
$(eval $(call content_stamp,$(GRADE_PNR_DIR)/$(1).sha256,flow/$(1).tcl $(GRADE_SHARED) $(pnr_script_$(1)) $(GRADE_SDCS) $(grade_input_$(1)),$(GRADE_PNR) -log $(GRADE_PNR_DIR)/$(1).log flow/$(1).tcl,$(grade_input_$(1))))

$(GRADE_PNR_DIR)/$(1).done: $(GRADE_PNR_DIR)/$(1).sha256
	rm -f $$@
	$(GRADE_PNR) -log $(GRADE_PNR_DIR)/$(1).log flow/$(1).tcl
	cp $(GRADE_PNR_DIR)/$(1).sha256 $$@
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call grade_stage,$(stage))))

# checks of the placed layout in each mode
$(eval $(call content_stamp,$(GRADE_PNR_DIR)/check_place.sha256,tools/check_place.tcl flow/check_place.tcl $(GRADE_SHARED) $(GRADE_SDCS) $(GRADE_PNR_DIR)/place.done,$(GRADE_PNR) tools/check_place.tcl,$(GRADE_PNR_DIR)/place.done))

$(GRADE_PNR_DIR)/check_place.done: $(GRADE_PNR_DIR)/check_place.sha256
	rm -f $@
	CHECK_MODE=func FLOW_GRADE=$(GRADE) PNR_DIR=$(GRADE_PNR_DIR) $(PNR_CHECK) -log $(GRADE_PNR_DIR)/check_place_func.log tools/check_place.tcl
	CHECK_MODE=shift FLOW_GRADE=$(GRADE) PNR_DIR=$(GRADE_PNR_DIR) $(PNR_CHECK) -log $(GRADE_PNR_DIR)/check_place_shift.log tools/check_place.tcl
	cp $(GRADE_PNR_DIR)/check_place.sha256 $@

# fill and the parasitics with it
$(eval $(call fill_stages,$(GRADE_PNR),$(GRADE_PNR_DIR),$(GRADE_SHARED),FLOW_GRADE=$(GRADE) PNR_DIR=$(GRADE_PNR_DIR)))

# hand-off views, one corner a session
GRADE_HANDOFF_TIMER := $(subst $(PNR),$(HANDOFF_TIMER),$(GRADE_PNR))
$(eval $(call content_stamp,$(GRADE_PNR_DIR)/handoff.sha256,$(HANDOFF_SCRIPTS) $(GRADE_SHARED) $(GRADE_SDCS) $(GRADE_PNR_DIR)/fill_parasitics.done,$(GRADE_PNR) $(GRADE_HANDOFF_TIMER) $(HANDOFF_SCRIPTS) $(HANDOFF_CORNERS) $(HANDOFF_MODES),$(GRADE_PNR_DIR)/fill_parasitics.done))

$(GRADE_PNR_DIR)/handoff.done: $(GRADE_PNR_DIR)/handoff.sha256
	rm -rf $@ $(GRADE_PNR_DIR)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(GRADE_PNR) -log $(GRADE_PNR_DIR)/handoff_$$corner.log flow/handoff.tcl || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(GRADE_HANDOFF_TIMER) -log $(GRADE_PNR_DIR)/handoff_sdc_$${mode}_$$corner.log \
	      flow/handoff_sdc.tcl || exit 1; \
	  done; \
	done
	cp $(GRADE_PNR_DIR)/handoff.sha256 $@
