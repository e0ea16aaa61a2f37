# tools
THREADS ?= 8
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM := poppy sim
EQUIV := eqcheck

# kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
           $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
           $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# design files
design = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL := $(call design,["files"])
BENCH := $(call design,["bench"]["files"])
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_ARGUMENTS := $(call design,["bench"]["plusargs"])
SDC := constraints/bazarduzu_icic.sdc constraints/bazarduzu_icic_shift.sdc

# synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/bazarduzu_icic.v
SYNTH_COMMAND := $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL)
$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha256,$(RTL) constraints/bazarduzu_icic.sdc tools/synth.tcl $(LIBERTY),$(SYNTH_COMMAND),))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/hints
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_count.txt

# equivalence of a netlist with the RTL
# eqcheck refuses a path through a link, and build is one: it runs in the
# real folder, with its inputs one folder below.
EQ_DIR := build/eq
EQ_HINTS := $(SYNTH_DIR)/hints
eq_job = python3 tools/eqcheck_job.py --netlist $(1) --hints $(EQ_HINTS) --folder $(2) --kit $(KIT) --threads $(THREADS) --budget 7200
eq_reference = $(SYNTH) ref --top bazarduzu_icic $(addprefix --lib ,$(LIBERTY)) -o $(1)/in/ref.v --findings $(1)/in/ref.findings

define equivalence
$(eval $(call content_stamp,$(2)/inputs.sha256,$(1) $(RTL) tools/eqcheck_job.py $(LIBERTY),$(call eq_job,$(1),$(2)) $(call eq_reference,$(2)),$(1)))

$(2)/eqcheck.pass: $(2)/inputs.sha256
	rm -rf $(2)/in $$@
	$(call eq_job,$(1),$(2))
	$(call eq_reference,$(2)) $$$$(sed 's/^/--remove-port /' $(2)/in/removed_ports) $(RTL) > $(2)/reference.log 2>&1 || { cat $(2)/reference.log; exit 1; }
	cd $$$$(readlink -f $(2)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@grep Verdict $(2)/eqcheck.out
	cp $(2)/inputs.sha256 $$@
endef

# the synthesized netlist
EQ_PASS := $(EQ_DIR)/eqcheck.pass
$(eval $(call equivalence,$(SYNTH_NETLIST),$(EQ_DIR)))

# layout stages
# each stage is a laypnr script in flow, run from the root, writing into
# build/pnr; shared flow files count as inputs of every stage.
PNR_DIR := build/pnr
PNR_STAGES := floorplan place cts route finish
PNR_SHARED = $(filter-out $(PNR_STAGES:%=flow/%.tcl) flow/grade_%.tcl flow/compact.tcl flow/handoff.tcl flow/handoff_sdc.tcl flow/fill.tcl flow/fill_parasitics.tcl,$(wildcard flow/*))
export PNR_DIR SYNTH_NETLIST THREADS

pnr_input_floorplan := $(SYNTH_NETLIST) $(SDC)
pnr_input_place := $(PNR_DIR)/floorplan.done
pnr_input_cts := $(PNR_DIR)/place.done
pnr_input_route := $(PNR_DIR)/cts.done
pnr_input_finish := $(PNR_DIR)/route.done
pnr_script_finish := scripts/merge_gds.py

define pnr_stage
$(eval $(call content_stamp,$(PNR_DIR)/$(1).sha256,flow/$(1).tcl $(PNR_SHARED) $(pnr_script_$(1)) $(SDC) $(pnr_input_$(1)),$(PNR) -log $(PNR_DIR)/$(1).log flow/$(1).tcl,$(pnr_input_$(1))))

$(PNR_DIR)/$(1).done: $(PNR_DIR)/$(1).sha256
	rm -f $$@
	$(PNR) -log $(PNR_DIR)/$(1).log flow/$(1).tcl
	cp $(PNR_DIR)/$(1).sha256 $$@
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

# hand-off views, one corner a session
HANDOFF_CORNERS := slow fast
# each corner's constraints of each mode come from OpenROAD's timer, which
# reads the sign-off's helper for the port budgets as the project does
HANDOFF_MODES := func shift
HANDOFF_TIMER := openroad -no_init -no_splash -exit -threads $(THREADS)
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_sdc.tcl
$(eval $(call content_stamp,$(PNR_DIR)/handoff.sha256,$(HANDOFF_SCRIPTS) $(PNR_SHARED) $(SDC) $(PNR_DIR)/fill_parasitics.done,$(PNR) $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS) $(HANDOFF_CORNERS) $(HANDOFF_MODES),$(PNR_DIR)/fill_parasitics.done))

$(PNR_DIR)/handoff.done: $(PNR_DIR)/handoff.sha256
	rm -rf $@ $(PNR_DIR)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner $(PNR) -log $(PNR_DIR)/handoff_$$corner.log flow/handoff.tcl || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(HANDOFF_TIMER) -log $(PNR_DIR)/handoff_sdc_$${mode}_$$corner.log \
	      flow/handoff_sdc.tcl || exit 1; \
	  done; \
	done
	cp $(PNR_DIR)/handoff.sha256 $@

# fill and the parasitics with it
# The fill stage puts decap cells in place of plain fill where they keep
# the rules and writes the GDS with fill. Its metal shapes then join a
# grounded net for an extraction by OpenROAD, as the sign-off's, since the
# router's own extraction differs from it. $(1) layout command, $(2)
# layout folder, $(3) shared flow files, $(4) the layout's environment
FILL_SCRIPTS := scripts/decap_sites.py scripts/merge_gds.py scripts/fill_layout.py
FILL_PARASITICS_SCRIPTS := scripts/fill_shapes.py
FILL_EXTRACT := openroad -no_init -no_splash -exit -threads $(THREADS)

define fill_stages
$(call content_stamp,$(2)/fill.sha256,flow/fill.tcl $(3) $(FILL_SCRIPTS) $(2)/finish.done,$(1) flow/fill.tcl,$(2)/finish.done)

$(2)/fill.done: $(2)/fill.sha256
	rm -f $$@
	$(1) -log $(2)/fill.log flow/fill.tcl
	cp $(2)/fill.sha256 $$@

$(call content_stamp,$(2)/fill_parasitics.sha256,flow/fill_parasitics.tcl $(3) $(FILL_PARASITICS_SCRIPTS) $(2)/fill.done,$(4) $(FILL_EXTRACT) flow/fill_parasitics.tcl,$(2)/fill.done)

$(2)/fill_parasitics.done: $(2)/fill_parasitics.sha256
	rm -f $$@
	$(4) $(FILL_EXTRACT) flow/fill_parasitics.tcl > $(2)/fill_parasitics.log 2>&1 || { tail -20 $(2)/fill_parasitics.log; exit 1; }
	@grep 'fill parasitics:' $(2)/fill_parasitics.log
	cp $(2)/fill_parasitics.sha256 $$@
endef
$(eval $(call fill_stages,$(PNR),$(PNR_DIR),$(PNR_SHARED),PNR_DIR=$(PNR_DIR)))

# the placed netlist, with its scan chains
EQ_PLACE_DIR := $(EQ_DIR)/place
EQ_PLACE_NETLIST := $(EQ_PLACE_DIR)/netlist/bazarduzu_icic.v

$(EQ_PLACE_NETLIST): $(PNR_DIR)/place.done
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(PNR_DIR)/2_place.odb $@ > $(@D)/write_netlist.tcl
	$(PNR) -log $(@D)/write_netlist.log $(@D)/write_netlist.tcl

EQ_PLACE_PASS := $(EQ_PLACE_DIR)/eqcheck.pass
$(eval $(call equivalence,$(EQ_PLACE_NETLIST),$(EQ_PLACE_DIR)))

# checks of the placed layout in each mode
# the run stops at any name that matches nothing and at anything dropped
PNR_CHECK := laypnr -no_init -no_splash --no-guess -exit -threads $(THREADS)
$(eval $(call content_stamp,$(PNR_DIR)/check_place.sha256,tools/check_place.tcl flow/check_place.tcl $(PNR_SHARED) $(SDC) $(PNR_DIR)/place.done,$(PNR) tools/check_place.tcl,$(PNR_DIR)/place.done))

$(PNR_DIR)/check_place.done: $(PNR_DIR)/check_place.sha256
	rm -f $@
	CHECK_MODE=func $(PNR_CHECK) -log $(PNR_DIR)/check_place_func.log tools/check_place.tcl
	CHECK_MODE=shift $(PNR_CHECK) -log $(PNR_DIR)/check_place_shift.log tools/check_place.tcl
	cp $(PNR_DIR)/check_place.sha256 $@

# simulation of the bench
SIM_DIR := build/sim
SIM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x16_c2_bm_bist.v \
              RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_COMMAND := $(SIM) -DFUNCTIONAL $(SIM_MODELS) $(RTL) $(BENCH) --top $(BENCH_TOP) --seed 1 --threads $(THREADS) $(BENCH_ARGUMENTS)
$(eval $(call content_stamp,$(SIM_DIR)/inputs.sha256,$(RTL) $(BENCH),$(SIM_COMMAND),))

$(SIM_DIR)/sim.pass: $(SIM_DIR)/inputs.sha256
	rm -f $@
	$(SIM_COMMAND) > $(SIM_DIR)/sim.log 2>&1 || { tail -20 $(SIM_DIR)/sim.log; exit 1; }
	cp $(SIM_DIR)/inputs.sha256 $@
