.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth equivalence sim floorplan place cts route finish gds place-check equivalence-place FORCE

# content stamps
# a stamp holds the hash of its inputs and command and is rewritten only
# when that hash changes, so a newer date alone rebuilds nothing. Order-only
# prerequisites are built before their content is hashed.
define content_stamp
$(1): FORCE | $(4)
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include tools/flow.mk

all: synth equivalence gds

synth: $(SYNTH_NETLIST)
equivalence: $(EQ_DIR)/eqcheck.pass
sim: $(SIM_DIR)/sim.pass

floorplan: $(PNR_DIR)/floorplan.done
place: $(PNR_DIR)/place.done
cts: $(PNR_DIR)/cts.done
route: $(PNR_DIR)/route.done
finish: $(PNR_DIR)/finish.done
gds: $(PNR_DIR)/finish.done

place-check: $(PNR_DIR)/check_place.done
equivalence-place: $(EQ_PLACE_DIR)/eqcheck.pass
