.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all handoff signoff own_base own_utilization own_clock own_eco own_eco_changes own_metal own_metal_changes synth equivalence sim floorplan place cts route finish gds place-check equivalence-place FORCE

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
include tools/signoff.mk
include tools/eco.mk
include tools/metal.mk
include tools/grade.mk

all: synth equivalence gds handoff metal eco grade grade-equivalence

synth: $(SYNTH_NETLIST)
equivalence: $(EQ_PASS)
sim: $(SIM_DIR)/sim.pass

floorplan: $(PNR_DIR)/floorplan.done
place: $(PNR_DIR)/place.done
cts: $(PNR_DIR)/cts.done
route: $(PNR_DIR)/route.done
finish: $(PNR_DIR)/finish.done
gds: $(PNR_DIR)/finish.done
handoff: $(PNR_DIR)/handoff.done metal-handoff eco-handoff grade-handoff

place-check: $(PNR_DIR)/check_place.done
equivalence-place: $(EQ_PLACE_PASS)

# own checks of the layout
OWN_UTILIZATION_CEILING ?=
own_utilization:
	python3 scripts/placed_utilization.py --def $(OWN_DEF) --lef $(OWN_LEF) $(if $(OWN_UTILIZATION_CEILING),--ceiling-pct $(OWN_UTILIZATION_CEILING))

.PHONY: own_spares
own_spares:
	@mkdir -p $(OWN_DIR)
	python3 scripts/spare_cells.py --def $(OWN_DEF) --lef $(OWN_LEF) --list $(OWN_DIR)/spare_flops.txt

# decision loop at the slow corner; the ECO revision names its own netlist,
# parasitics and SDC through these variables
.PHONY: own_loop
LOOP_NETLIST ?= $(PNR_DIR)/5_final.v
LOOP_SPEF ?= $(OWN_PARASITICS)/slow_1p08V_125C.spef
LOOP_SDC ?= constraints/bazarduzu_icic.sdc
own_loop:
	LOOP_LEFS='$(OWN_LEF)' LOOP_LIBS='$(call own_libs,slow_1p08V_125C,slow_1p08V_125C)' \
	  LOOP_NETLIST=$(LOOP_NETLIST) LOOP_SPEF=$(LOOP_SPEF) LOOP_SDC=$(LOOP_SDC) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/loop_slack.tcl

own_clock:
	python3 scripts/clock_skew.py --def $(OWN_DEF) --netlist $(OWN_NETLIST) --lef $(OWN_LEF) \
	  --corner slow $(OWN_PARASITICS)/slow_1p08V_125C.spef '$(call own_libs,slow_1p08V_125C,slow_1p08V_125C)' \
	  --corner typical $(OWN_PARASITICS)/typ_1p20V_25C.spef '$(call own_libs,typ_1p20V_25C,typ_1p20V_25C)' \
	  --corner fast $(OWN_PARASITICS)/fast_1p32V_m40C.spef '$(call own_libs,fast_1p32V_m40C,fast_1p32V_m55C)' \
	  --sdc $(OWN_SDC) --openroad 'openroad -no_init -no_splash -exit -threads 1' --out $(OWN_DIR)/clock

# own checks of the ECO revision, on the parasitics of its own sign-off
# The idle and workload runs leave the decision gate off, so the power check
# runs copies of their cases with ENABLE and a threshold in every set.
ECO_OWN_DIR := $(ECO_DIR)/own
ECO_PARASITICS ?= build/signoff/bazarduzu_icic_eco/parasitics
ECO_GATE_CASES := $(ECO_OWN_DIR)/cases
# 32 gates about a tenth of the workload's data and auxiliary carriers
ECO_GATE_THRESHOLD := 32
ECO_OWN := OWN_DIR=$(ECO_OWN_DIR) OWN_NETLIST=$(ECO_PNR_DIR)/5_final.v OWN_DEF=$(ECO_PNR_DIR)/5_final.def \
  OWN_RTL='$(ECO_RTL)' OWN_BENCH='$(ECO_BENCH)' OWN_SDC=$(ECO_SOURCE)/constraints/bazarduzu_icic.sdc \
  OWN_IDLE_RUN='+test=idle +cases=$(ECO_GATE_CASES)' OWN_LOAD_RUN='+test=workload +cases=$(ECO_GATE_CASES)' \
  OWN_PARASITICS=$(ECO_PARASITICS) \
  LOOP_NETLIST=$(ECO_PNR_DIR)/5_final.v LOOP_SDC=$(ECO_SOURCE)/constraints/bazarduzu_icic.sdc

own_eco_changes:
	@mkdir -p $(ECO_OWN_DIR)
	python3 scripts/eco_changes.py --base $(ECO_START)/5_final.def --changed $(ECO_PNR_DIR)/5_final.def \
	  --leave-out 'sg13g2_fill_*' 'sg13g2_decap_*' --limit 300 --list $(ECO_OWN_DIR)/changes.txt

ECO_GATE_INPUTS := scripts/gate_cases.py $(addprefix $(ECO_SOURCE)/,model/icic_model.py model/make_cases.py \
  $(foreach case,workload idle,tests/cases/$(case)/columns.hex tests/cases/$(case)/config.hex))
ECO_GATE_COMMAND := python3 scripts/gate_cases.py --model $(ECO_SOURCE)/model --cases $(ECO_SOURCE)/tests/cases \
  --names workload idle --threshold $(ECO_GATE_THRESHOLD) --out $(ECO_GATE_CASES)
$(eval $(call content_stamp,$(ECO_OWN_DIR)/cases.sha256,$(ECO_GATE_INPUTS),$(ECO_GATE_COMMAND),))

$(ECO_OWN_DIR)/cases.done: $(ECO_OWN_DIR)/cases.sha256
	rm -rf $(ECO_GATE_CASES)
	$(ECO_GATE_COMMAND)
	cp $< $@

own_eco: $(ECO_OWN_DIR)/cases.done
	failed=0; for check in own_eco_changes own_scan own_reset own_utilization own_power own_clock own_loop; do \
	  $(MAKE) --no-print-directory $$check $(ECO_OWN) || failed=1; \
	done; exit $$failed

# own checks of the weight revision, on the parasitics of its own sign-off
# No cell may be added, removed, moved or resized, fill included; the one
# spare flop that took a register's name is matched by the layout stage's
# list of renames. Via3 and every layer above it are held.
METAL_OWN_DIR := $(METAL_DIR)/own
METAL_PARASITICS ?= build/signoff/bazarduzu_icic_metal/parasitics
METAL_HELD_LAYERS := Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1
METAL_OWN := OWN_DIR=$(METAL_OWN_DIR) OWN_NETLIST=$(METAL_PNR_DIR)/5_final.v OWN_DEF=$(METAL_PNR_DIR)/5_final.def \
  OWN_RTL='$(METAL_RTL)' OWN_BENCH='$(METAL_BENCH)' OWN_SDC=$(METAL_SOURCE)/constraints/bazarduzu_icic.sdc \
  OWN_IDLE_RUN='+test=idle +cases=$(METAL_SOURCE)/tests/cases' OWN_LOAD_RUN='+test=workload +cases=$(METAL_SOURCE)/tests/cases' \
  OWN_PARASITICS=$(METAL_PARASITICS) \
  LOOP_NETLIST=$(METAL_PNR_DIR)/5_final.v LOOP_SDC=$(METAL_SOURCE)/constraints/bazarduzu_icic.sdc

own_metal_changes:
	@mkdir -p $(METAL_OWN_DIR)
	python3 scripts/eco_changes.py --base $(METAL_START)/5_final.def --changed $(METAL_PNR_DIR)/5_final.def \
	  --limit 0 --renamed $$(cat $(METAL_PNR_DIR)/renamed.txt) --list $(METAL_OWN_DIR)/changes.txt
	python3 scripts/changed_layers.py --base $(METAL_START)/5_final.def --changed $(METAL_PNR_DIR)/5_final.def \
	  --lef $(OWN_PLATFORM)/lef/sg13g2_tech.lef --held $(METAL_HELD_LAYERS)

own_metal:
	failed=0; for check in own_metal_changes own_scan own_reset own_utilization own_power own_clock own_loop; do \
	  $(MAKE) --no-print-directory $$check $(METAL_OWN) || failed=1; \
	done; exit $$failed

# own checks of the base, on the parasitics of its sign-off
.PHONY: own_base
own_base:
	failed=0; for check in own_scan own_reset own_utilization own_spares own_power own_clock own_loop; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; exit $$failed

# own checks of the 140 MHz grade, on the parasitics of its sign-off
# The bench runs at the grade's period for power, and the grade's abstract
# must match the base's in size, pins and supply pins.
GRADE_OWN_DIR := $(GRADE_DIR)/own
GRADE_PARASITICS ?= build/signoff/bazarduzu_icic_140/parasitics
GRADE_OWN := OWN_DIR=$(GRADE_OWN_DIR) OWN_NETLIST=$(GRADE_PNR_DIR)/5_final.v OWN_DEF=$(GRADE_PNR_DIR)/5_final.def \
  OWN_SDC=$(GRADE_SDC) OWN_IDLE_RUN='+test=idle +period_ns=7.142' OWN_LOAD_RUN='+test=workload +period_ns=7.142' \
  OWN_PARASITICS=$(GRADE_PARASITICS) OWN_UTILIZATION_CEILING=52.9 \
  LOOP_NETLIST=$(GRADE_PNR_DIR)/5_final.v LOOP_SDC=$(GRADE_SDC)

.PHONY: own_grade own_abstract
own_abstract:
	python3 scripts/compare_abstract.py --reference $(PNR_DIR)/handoff/bazarduzu_icic.lef \
	  --candidate $(GRADE_PNR_DIR)/handoff/bazarduzu_icic.lef

own_grade:
	failed=0; for check in own_scan own_reset own_utilization own_spares own_power own_clock own_loop own_abstract; do \
	  $(MAKE) --no-print-directory $$check $(GRADE_OWN) || failed=1; \
	done; exit $$failed

# sign-off of the four databases, then the own checks of each on its parasitics
# every step runs, so that each miss is printed, and the target fails if
# any of them failed; SIGNOFF_FLAGS may add --record or --release
SIGNOFF_DIR := build/signoff/bazarduzu_icic
SIGNOFF_FLAGS ?=
signoff: all
	failed=0; \
	signoff run signoff/bazarduzu_icic.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || failed=1; \
	signoff run signoff/bazarduzu_icic_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)_metal || failed=1; \
	signoff run signoff/bazarduzu_icic_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)_eco || failed=1; \
	signoff run signoff/bazarduzu_icic_140.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)_140 || failed=1; \
	$(MAKE) --no-print-directory own_base OWN_PARASITICS=$(SIGNOFF_DIR)/parasitics || failed=1; \
	$(MAKE) --no-print-directory own_metal METAL_PARASITICS=$(SIGNOFF_DIR)_metal/parasitics || failed=1; \
	$(MAKE) --no-print-directory own_eco ECO_PARASITICS=$(SIGNOFF_DIR)_eco/parasitics || failed=1; \
	$(MAKE) --no-print-directory own_grade GRADE_PARASITICS=$(SIGNOFF_DIR)_140/parasitics || failed=1; \
	exit $$failed
