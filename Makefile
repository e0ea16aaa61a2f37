.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all fill handoff signoff own_base own_utilization own_clock own_eco own_eco_changes own_metal own_metal_changes own_grade_metal own_grade_eco synth equivalence sim floorplan place cts route finish gds place-check equivalence-place FORCE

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
include tools/compact.mk

all: synth equivalence gds fill handoff metal eco grade grade-equivalence grade-fill grade_metal grade_eco compact compact-fill

synth: $(SYNTH_NETLIST)
equivalence: $(EQ_PASS)
sim: $(SIM_DIR)/sim.pass

floorplan: $(PNR_DIR)/floorplan.done
place: $(PNR_DIR)/place.done
cts: $(PNR_DIR)/cts.done
route: $(PNR_DIR)/route.done
finish: $(PNR_DIR)/finish.done
gds: $(PNR_DIR)/finish.done
fill: $(PNR_DIR)/fill_parasitics.done
handoff: $(PNR_DIR)/handoff.done metal-handoff eco-handoff grade-handoff grade-metal-handoff grade-eco-handoff compact-handoff

place-check: $(PNR_DIR)/check_place.done
equivalence-place: $(EQ_PLACE_PASS)

# own checks of the layout
OWN_UTILIZATION_TARGET ?= 52
OWN_UTILIZATION_CEILING ?=
own_utilization:
	python3 scripts/placed_utilization.py --def $(OWN_DEF) --lef $(OWN_LEF) --target-pct $(OWN_UTILIZATION_TARGET) \
	  $(if $(OWN_UTILIZATION_CEILING),--ceiling-pct $(OWN_UTILIZATION_CEILING))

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

# fill
# The fill stage may change filler instances alone, so every other cell and
# every wire and via must equal the routed database's. The timing with fill
# runs both modes at both corners on the grounded-fill parasitics, beside
# the sign-off's without fill, whose slacks it must repeat.
.PHONY: own_fill_changes own_fill_timing own_density
FILL_START ?= $(PNR_DIR)/5_final.def
FILL_HELD_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1
own_fill_changes:
	@mkdir -p $(OWN_DIR)
	python3 scripts/eco_changes.py --base $(FILL_START) --changed $(OWN_DEF) --leave-out 'sg13g2_fill_*' 'sg13g2_decap_*' \
	  --limit 0 --list $(OWN_DIR)/fill_changes.txt
	python3 scripts/changed_layers.py --base $(FILL_START) --changed $(OWN_DEF) \
	  --lef $(OWN_PLATFORM)/lef/sg13g2_tech.lef --held $(FILL_HELD_LAYERS)

FILL_SHIFT_SDC ?= constraints/bazarduzu_icic_shift.sdc
own_fill_timing:
	python3 scripts/fill_timing.py --lef $(OWN_LEF) --netlist $(OWN_NETLIST) \
	  --mode func $(OWN_SDC) --mode shift $(FILL_SHIFT_SDC) \
	  --corner slow slow_1p08V_125C '$(call own_libs,slow_1p08V_125C,slow_1p08V_125C)' \
	  --corner fast fast_1p32V_m40C '$(call own_libs,fast_1p32V_m40C,fast_1p32V_m55C)' \
	  --fill-parasitics $(OWN_PARASITICS) --plain-parasitics $(OWN_SIGNOFF_DIR)/parasitics \
	  --signoff-report $(OWN_SIGNOFF_DIR)/report.json --openroad 'openroad -no_init -no_splash -exit -threads 1' \
	  --jobs $(OWN_THREADS) --out $(OWN_DIR)/fill_timing

# density of the final GDS by the kit's deck, on the layers that the block
# owns; TopMetal2 is the chip's
OWN_GDS ?= $(PNR_DIR)/6_fill.gds
own_density:
	python3 scripts/density_check.py $(OWN_GDS) --def $(OWN_DEF) --out-dir $(OWN_DIR)/density --threads $(OWN_THREADS)

# the kit's chip fill over the filled base inside a scratch seal ring; its
# Activ step fills two corner windows of 1 mm2, since over the whole block
# it needs more than 37 GB
.PHONY: chip-fill-probe
CHIP_FILL_WINDOWS := --activ-window 0 0 1000 1000 --activ-window 889.28 1649.78 1889.28 2649.78
chip-fill-probe: $(PNR_DIR)/fill.done
	python3 scripts/chip_fill_probe.py $(PNR_DIR)/6_fill.gds build/chip_fill $(CHIP_FILL_WINDOWS)

# own checks of an ECO revision, on the parasitics of its own sign-off
# The idle and workload runs leave the decision gate off, so the power check
# runs copies of their cases with ENABLE and a threshold in every set.
# 32 gates about a tenth of the workload's data and auxiliary carriers
ECO_GATE_THRESHOLD := 32

# $(1) prefix of the revision
define gate_cases
$(1)_GATE_CASES := $$($(1)_DIR)/own/cases
$(1)_GATE_INPUTS := scripts/gate_cases.py $$(addprefix $$($(1)_SOURCE)/,model/icic_model.py model/make_cases.py \
  $$(foreach case,workload idle,tests/cases/$$(case)/columns.hex tests/cases/$$(case)/config.hex))
$(1)_GATE_COMMAND := python3 scripts/gate_cases.py --model $$($(1)_SOURCE)/model --cases $$($(1)_SOURCE)/tests/cases \
  --names workload idle --threshold $(ECO_GATE_THRESHOLD) --out $$($(1)_DIR)/own/cases
$$(eval $$(call content_stamp,$$($(1)_DIR)/own/cases.sha256,$$($(1)_GATE_INPUTS),$$($(1)_GATE_COMMAND),))

$$($(1)_DIR)/own/cases.done: $$($(1)_DIR)/own/cases.sha256
	rm -rf $$($(1)_GATE_CASES)
	$$($(1)_GATE_COMMAND)
	cp $$< $$@
endef
$(eval $(call gate_cases,ECO))
$(eval $(call gate_cases,GRADE_ECO))

# the revision and start that the change checks compare, the base's
# revisions unless a target names others
CHANGES_START ?= $(ECO_START)
CHANGES_LAYOUT ?= $(ECO_PNR_DIR)
own_eco_changes:
	@mkdir -p $(OWN_DIR)
	python3 scripts/eco_changes.py --base $(CHANGES_START)/5_final.def --changed $(CHANGES_LAYOUT)/5_final.def \
	  --leave-out 'sg13g2_fill_*' 'sg13g2_decap_*' --limit 300 --list $(OWN_DIR)/changes.txt

ECO_OWN_DIR := $(ECO_DIR)/own
ECO_PARASITICS ?= build/signoff/bazarduzu_icic_eco/parasitics
ECO_OWN := OWN_DIR=$(ECO_OWN_DIR) OWN_NETLIST=$(ECO_PNR_DIR)/5_final.v OWN_DEF=$(ECO_PNR_DIR)/5_final.def \
  OWN_RTL='$(ECO_RTL)' OWN_BENCH='$(ECO_BENCH)' OWN_SDC=$(ECO_SDC) \
  OWN_IDLE_RUN='+test=idle +cases=$(ECO_GATE_CASES)' OWN_LOAD_RUN='+test=workload +cases=$(ECO_GATE_CASES)' \
  OWN_PARASITICS=$(ECO_PARASITICS) \
  LOOP_NETLIST=$(ECO_PNR_DIR)/5_final.v LOOP_SDC=$(ECO_SDC) \
  PORT_ARC_VIEW=$(ECO_PNR_DIR)/handoff/bazarduzu_icic_slow.lib PORT_ARC_NETLIST=$(ECO_PNR_DIR)/5_final.v \
  PORT_ARC_DEF=$(ECO_PNR_DIR)/5_final.def PORT_ARC_PARASITICS=$(ECO_PARASITICS) PORT_ARC_SDC=$(ECO_SDC)

own_eco: $(ECO_OWN_DIR)/cases.done
	failed=0; for check in own_eco_changes own_scan own_reset own_utilization own_power own_clock own_loop own_port_arc; do \
	  $(MAKE) --no-print-directory $$check $(ECO_OWN) || failed=1; \
	done; exit $$failed

# own checks of a weight revision, on the parasitics of its own sign-off
# No cell may be added, removed, moved or resized, fill included; the one
# spare flop that took a register's name is matched by the layout stage's
# list of renames. Via3 and every layer above it are held.
METAL_HELD_LAYERS := Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1
METAL_CHANGES_START ?= $(METAL_START)
METAL_CHANGES_LAYOUT ?= $(METAL_PNR_DIR)
own_metal_changes:
	@mkdir -p $(OWN_DIR)
	python3 scripts/eco_changes.py --base $(METAL_CHANGES_START)/5_final.def --changed $(METAL_CHANGES_LAYOUT)/5_final.def \
	  --limit 0 --renamed $$(cat $(METAL_CHANGES_LAYOUT)/renamed.txt) --list $(OWN_DIR)/changes.txt
	python3 scripts/changed_layers.py --base $(METAL_CHANGES_START)/5_final.def --changed $(METAL_CHANGES_LAYOUT)/5_final.def \
	  --lef $(OWN_PLATFORM)/lef/sg13g2_tech.lef --held $(METAL_HELD_LAYERS)

METAL_OWN_DIR := $(METAL_DIR)/own
METAL_PARASITICS ?= build/signoff/bazarduzu_icic_metal/parasitics
METAL_OWN := OWN_DIR=$(METAL_OWN_DIR) OWN_NETLIST=$(METAL_PNR_DIR)/5_final.v OWN_DEF=$(METAL_PNR_DIR)/5_final.def \
  OWN_RTL='$(METAL_RTL)' OWN_BENCH='$(METAL_BENCH)' OWN_SDC=$(METAL_SDC) \
  OWN_IDLE_RUN='+test=idle +cases=$(METAL_SOURCE)/tests/cases' OWN_LOAD_RUN='+test=workload +cases=$(METAL_SOURCE)/tests/cases' \
  OWN_PARASITICS=$(METAL_PARASITICS) \
  LOOP_NETLIST=$(METAL_PNR_DIR)/5_final.v LOOP_SDC=$(METAL_SDC) \
  PORT_ARC_VIEW=$(METAL_PNR_DIR)/handoff/bazarduzu_icic_slow.lib PORT_ARC_NETLIST=$(METAL_PNR_DIR)/5_final.v \
  PORT_ARC_DEF=$(METAL_PNR_DIR)/5_final.def PORT_ARC_PARASITICS=$(METAL_PARASITICS) PORT_ARC_SDC=$(METAL_SDC)

own_metal:
	failed=0; for check in own_metal_changes own_scan own_reset own_utilization own_power own_clock own_loop own_port_arc; do \
	  $(MAKE) --no-print-directory $$check $(METAL_OWN) || failed=1; \
	done; exit $$failed

# own checks of the base, on the parasitics of its sign-off
.PHONY: own_base
own_base:
	failed=0; for check in own_fill_changes own_density own_fill_timing own_scan own_reset own_utilization own_spares own_power \
	  own_clock own_loop own_port_arc; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; exit $$failed

# own checks of the 140 MHz grade, on the parasitics of its sign-off
# The bench runs at the grade's period for power, and the grade's abstract
# must match the base's in size, pins and supply pins.
GRADE_OWN_DIR := $(GRADE_DIR)/own
GRADE_PARASITICS ?= $(GRADE_PNR_DIR)/fill_parasitics
GRADE_SIGNOFF_DIR ?= build/signoff/bazarduzu_icic_140
GRADE_OWN := OWN_DIR=$(GRADE_OWN_DIR) OWN_NETLIST=$(GRADE_PNR_DIR)/5_final.v OWN_DEF=$(GRADE_PNR_DIR)/6_fill.def \
  OWN_GDS=$(GRADE_PNR_DIR)/6_fill.gds FILL_START=$(GRADE_PNR_DIR)/5_final.def OWN_SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) \
  OWN_SDC=$(GRADE_SDC) OWN_IDLE_RUN='+test=idle +period_ns=7.142' OWN_LOAD_RUN='+test=workload +period_ns=7.142' \
  OWN_PARASITICS=$(GRADE_PARASITICS) OWN_UTILIZATION_CEILING=52.9 \
  LOOP_NETLIST=$(GRADE_PNR_DIR)/5_final.v LOOP_SDC=$(GRADE_SDC) \
  PORT_ARC_VIEW=$(GRADE_PNR_DIR)/handoff/bazarduzu_icic_slow.lib PORT_ARC_NETLIST=$(GRADE_PNR_DIR)/5_final.v \
  PORT_ARC_DEF=$(GRADE_PNR_DIR)/6_fill.def PORT_ARC_PARASITICS=$(GRADE_PARASITICS) PORT_ARC_SDC=$(GRADE_SDC)

.PHONY: own_grade own_abstract own_grade_metal own_grade_eco
ABSTRACT_CANDIDATE ?= $(GRADE_PNR_DIR)/handoff/bazarduzu_icic.lef
ABSTRACT_OUTLINE ?=
own_abstract:
	python3 scripts/compare_abstract.py --reference $(PNR_DIR)/handoff/bazarduzu_icic.lef \
	  --candidate $(ABSTRACT_CANDIDATE) $(if $(ABSTRACT_OUTLINE),--outline $(ABSTRACT_OUTLINE))

# clock-to-output of the slow hand-off view against the sign-off's slow
# timing of the same arc, the base's unless a target names another database
.PHONY: own_port_arc
PORT_ARC_VIEW ?= $(PNR_DIR)/handoff/bazarduzu_icic_slow.lib
PORT_ARC_NETLIST ?= $(PNR_DIR)/5_final.v
PORT_ARC_DEF ?= $(PNR_DIR)/6_fill.def
PORT_ARC_PARASITICS ?= $(OWN_PARASITICS)
PORT_ARC_SDC ?= constraints/bazarduzu_icic.sdc
own_port_arc:
	python3 scripts/port_arc.py --view $(PORT_ARC_VIEW) --netlist $(PORT_ARC_NETLIST) --def $(PORT_ARC_DEF) \
	  --spef $(PORT_ARC_PARASITICS)/slow_1p08V_125C.spef --sdc $(PORT_ARC_SDC) \
	  --lef $(OWN_LEF) --lib $(call own_libs,slow_1p08V_125C,slow_1p08V_125C) \
	  --openroad 'openroad -no_init -no_splash -exit -threads 1' --out $(OWN_DIR)/port_arc

own_grade:
	failed=0; for check in own_fill_changes own_density own_fill_timing own_scan own_reset own_utilization own_spares own_power \
	  own_clock own_loop own_abstract own_port_arc; do \
	  $(MAKE) --no-print-directory $$check $(GRADE_OWN) || failed=1; \
	done; exit $$failed

# own checks of the grade's weight revision, at 7.142 ns on the parasitics of
# its own sign-off: nothing but the wiring of the lower layers changes
# against the grade, and its abstract stays the base's
GRADE_METAL_PARASITICS ?= build/signoff/bazarduzu_icic_140_metal/parasitics
GRADE_METAL_OWN := OWN_DIR=$(GRADE_METAL_DIR)/own OWN_NETLIST=$(GRADE_METAL_PNR_DIR)/5_final.v \
  OWN_DEF=$(GRADE_METAL_PNR_DIR)/5_final.def OWN_RTL='$(GRADE_METAL_RTL)' OWN_BENCH='$(GRADE_METAL_BENCH)' \
  OWN_SDC=$(GRADE_METAL_SDC) OWN_PARASITICS=$(GRADE_METAL_PARASITICS) OWN_UTILIZATION_CEILING=52.9 \
  OWN_IDLE_RUN='+test=idle +period_ns=7.142 +cases=$(GRADE_METAL_SOURCE)/tests/cases' \
  OWN_LOAD_RUN='+test=workload +period_ns=7.142 +cases=$(GRADE_METAL_SOURCE)/tests/cases' \
  LOOP_NETLIST=$(GRADE_METAL_PNR_DIR)/5_final.v LOOP_SDC=$(GRADE_METAL_SDC) \
  METAL_CHANGES_START=$(GRADE_METAL_START) METAL_CHANGES_LAYOUT=$(GRADE_METAL_PNR_DIR) \
  ABSTRACT_CANDIDATE=$(GRADE_METAL_PNR_DIR)/handoff/bazarduzu_icic.lef \
  PORT_ARC_VIEW=$(GRADE_METAL_PNR_DIR)/handoff/bazarduzu_icic_slow.lib PORT_ARC_NETLIST=$(GRADE_METAL_PNR_DIR)/5_final.v \
  PORT_ARC_DEF=$(GRADE_METAL_PNR_DIR)/5_final.def PORT_ARC_PARASITICS=$(GRADE_METAL_PARASITICS) PORT_ARC_SDC=$(GRADE_METAL_SDC)

# slack through every pin that the weight change rewires, and from the
# register that feeds the new one: on the grade with the grade's
# parasitics before the change, on the revision with its own after it; the
# slow corner gives setup, the fast corner hold
own_weight_slack = SLACK_LEFS='$(OWN_LEF)' SLACK_LIBS='$(call own_libs,$(2),$(3))' SLACK_NETLIST=$(4)/5_final.v \
  SLACK_SPEF=$(5)/$(1).spef SLACK_SDC=$(GRADE_METAL_SDC) SLACK_CHANGES=$(GRADE_METAL_PNR_DIR)/metal_changes.txt \
  $(if $(filter before,$(6)),SLACK_RENAMED="$$(cat $(GRADE_METAL_PNR_DIR)/renamed.txt)") \
  SLACK_ITEMS='from {u_output_unit.divisor\[10\]\[7\]$$_DFF_PP0_/Q}' \
  openroad -no_init -no_splash -exit -threads 1 scripts/endpoint_slack.tcl > $(OWN_DIR)/weight_slack_$(6)_$(1).txt \
  || { tail -5 $(OWN_DIR)/weight_slack_$(6)_$(1).txt; exit 1; }; grep 'endpoint slack' $(OWN_DIR)/weight_slack_$(6)_$(1).txt
own_weight_slack:
	@mkdir -p $(OWN_DIR)
	$(call own_weight_slack,slow_1p08V_125C,slow_1p08V_125C,slow_1p08V_125C,$(GRADE_PNR_DIR),$(GRADE_PARASITICS),before)
	$(call own_weight_slack,fast_1p32V_m40C,fast_1p32V_m40C,fast_1p32V_m55C,$(GRADE_PNR_DIR),$(GRADE_PARASITICS),before)
	$(call own_weight_slack,slow_1p08V_125C,slow_1p08V_125C,slow_1p08V_125C,$(GRADE_METAL_PNR_DIR),$(OWN_PARASITICS),after)
	$(call own_weight_slack,fast_1p32V_m40C,fast_1p32V_m40C,fast_1p32V_m55C,$(GRADE_METAL_PNR_DIR),$(OWN_PARASITICS),after)

own_grade_metal:
	failed=0; for check in own_metal_changes own_weight_slack own_scan own_reset own_utilization own_power own_clock own_loop own_abstract own_port_arc; do \
	  $(MAKE) --no-print-directory $$check $(GRADE_METAL_OWN) || failed=1; \
	done; exit $$failed

# own checks of the grade's decision-gate revision, at 7.142 ns on the
# parasitics of its own sign-off, with the gate enabled for power; the
# revision has 52 +- 1% to work in
GRADE_ECO_PARASITICS ?= build/signoff/bazarduzu_icic_140_eco/parasitics
GRADE_ECO_OWN := OWN_DIR=$(GRADE_ECO_DIR)/own OWN_NETLIST=$(GRADE_ECO_PNR_DIR)/5_final.v \
  OWN_DEF=$(GRADE_ECO_PNR_DIR)/5_final.def OWN_RTL='$(GRADE_ECO_RTL)' OWN_BENCH='$(GRADE_ECO_BENCH)' \
  OWN_SDC=$(GRADE_ECO_SDC) OWN_PARASITICS=$(GRADE_ECO_PARASITICS) \
  OWN_IDLE_RUN='+test=idle +period_ns=7.142 +cases=$(GRADE_ECO_GATE_CASES)' \
  OWN_LOAD_RUN='+test=workload +period_ns=7.142 +cases=$(GRADE_ECO_GATE_CASES)' \
  LOOP_NETLIST=$(GRADE_ECO_PNR_DIR)/5_final.v LOOP_SDC=$(GRADE_ECO_SDC) \
  CHANGES_START=$(GRADE_ECO_START) CHANGES_LAYOUT=$(GRADE_ECO_PNR_DIR) \
  ABSTRACT_CANDIDATE=$(GRADE_ECO_PNR_DIR)/handoff/bazarduzu_icic.lef \
  PORT_ARC_VIEW=$(GRADE_ECO_PNR_DIR)/handoff/bazarduzu_icic_slow.lib PORT_ARC_NETLIST=$(GRADE_ECO_PNR_DIR)/5_final.v \
  PORT_ARC_DEF=$(GRADE_ECO_PNR_DIR)/5_final.def PORT_ARC_PARASITICS=$(GRADE_ECO_PARASITICS) PORT_ARC_SDC=$(GRADE_ECO_SDC)

own_grade_eco: $(GRADE_ECO_DIR)/own/cases.done
	failed=0; for check in own_eco_changes own_scan own_reset own_utilization own_power own_clock own_loop own_abstract own_port_arc; do \
	  $(MAKE) --no-print-directory $$check $(GRADE_ECO_OWN) || failed=1; \
	done; exit $$failed

# own checks of the compact derivative, on the parasitics of its own
# sign-off, with the gate enabled for power; its utilization is held to
# 60 +- 1%, and its abstract to its own outline and the base's pin order
$(eval $(call gate_cases,COMPACT))
COMPACT_PARASITICS ?= $(COMPACT_PNR_DIR)/fill_parasitics
COMPACT_SIGNOFF_DIR ?= build/signoff/bazarduzu_icic_compact
COMPACT_OWN := OWN_DIR=$(COMPACT_DIR)/own OWN_NETLIST=$(COMPACT_PNR_DIR)/5_final.v \
  OWN_DEF=$(COMPACT_PNR_DIR)/6_fill.def OWN_GDS=$(COMPACT_PNR_DIR)/6_fill.gds FILL_START=$(COMPACT_PNR_DIR)/5_final.def \
  OWN_SIGNOFF_DIR=$(COMPACT_SIGNOFF_DIR) FILL_SHIFT_SDC=$(COMPACT_SOURCE)/constraints/bazarduzu_icic_shift.sdc OWN_RTL='$(COMPACT_RTL)' OWN_BENCH='$(COMPACT_BENCH)' \
  OWN_SDC=$(COMPACT_SDC) OWN_PARASITICS=$(COMPACT_PARASITICS) OWN_UTILIZATION_TARGET=60 \
  OWN_IDLE_RUN='+test=idle +cases=$(COMPACT_GATE_CASES)' OWN_LOAD_RUN='+test=workload +cases=$(COMPACT_GATE_CASES)' \
  LOOP_NETLIST=$(COMPACT_PNR_DIR)/5_final.v LOOP_SDC=$(COMPACT_SDC) \
  ABSTRACT_CANDIDATE=$(COMPACT_PNR_DIR)/handoff/bazarduzu_icic_compact.lef ABSTRACT_OUTLINE=$(COMPACT_PNR_DIR)/5_final.def \
  PORT_ARC_VIEW=$(COMPACT_PNR_DIR)/handoff/bazarduzu_icic_compact_slow.lib PORT_ARC_NETLIST=$(COMPACT_PNR_DIR)/5_final.v \
  PORT_ARC_DEF=$(COMPACT_PNR_DIR)/6_fill.def PORT_ARC_PARASITICS=$(COMPACT_PARASITICS) PORT_ARC_SDC=$(COMPACT_SDC)

.PHONY: own_compact
own_compact: $(COMPACT_DIR)/own/cases.done
	failed=0; for check in own_fill_changes own_density own_fill_timing own_scan own_reset own_utilization own_spares own_power \
	  own_clock own_loop own_abstract own_port_arc; do \
	  $(MAKE) --no-print-directory $$check $(COMPACT_OWN) || failed=1; \
	done; exit $$failed

# delivered constraints of the seven databases
# Each hand-off SDC is read by a fresh timer with the sign-off's
# installation covered, and must give again the port slacks that the
# hand-off session found under the project's own constraints.
SDC_READ_DIRS := $(PNR_DIR) $(METAL_PNR_DIR) $(ECO_PNR_DIR) $(GRADE_PNR_DIR) $(GRADE_METAL_PNR_DIR) $(GRADE_ECO_PNR_DIR) \
  $(COMPACT_PNR_DIR)
SDC_READ_LIBS_slow := $(call own_libs,slow_1p08V_125C,slow_1p08V_125C)
SDC_READ_LIBS_fast := $(call own_libs,fast_1p32V_m40C,fast_1p32V_m55C)
.PHONY: own_sdc_read
own_sdc_read:
	@mkdir -p build/own/sdc_read
	failed=0; for folder in $(SDC_READ_DIRS); do \
	  view=$$(basename $$(ls $$folder/handoff/*.lef) .lef) || { failed=1; continue; }; \
	  for corner in slow fast; do \
	    libs="$(SDC_READ_LIBS_slow)"; [ $$corner = fast ] && libs="$(SDC_READ_LIBS_fast)"; \
	    for mode in func shift; do \
	      suffix=""; [ $$mode = shift ] && suffix=_shift; \
	      python3 scripts/sdc_read.py --sdc $$folder/handoff/$$view$${suffix}_$$corner.sdc --netlist $$folder/handoff/$$view.v \
	        --spef $$folder/handoff/$${view}_$$corner.spef --lib $$libs --slacks $$folder/handoff_sdc_$${mode}_$$corner.slacks \
	        --log build/own/sdc_read/$$(echo $$folder | tr / _)_$${mode}_$$corner.log || failed=1; \
	    done; \
	  done; \
	done; exit $$failed

# sign-off of the seven databases, then the own checks of each on its parasitics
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
	signoff run signoff/bazarduzu_icic_140_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)_140_metal || failed=1; \
	signoff run signoff/bazarduzu_icic_140_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)_140_eco || failed=1; \
	signoff run signoff/bazarduzu_icic_compact.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)_compact || failed=1; \
	$(MAKE) --no-print-directory own_base OWN_SIGNOFF_DIR=$(SIGNOFF_DIR) || failed=1; \
	$(MAKE) --no-print-directory own_metal METAL_PARASITICS=$(SIGNOFF_DIR)_metal/parasitics || failed=1; \
	$(MAKE) --no-print-directory own_eco ECO_PARASITICS=$(SIGNOFF_DIR)_eco/parasitics || failed=1; \
	$(MAKE) --no-print-directory own_grade GRADE_SIGNOFF_DIR=$(SIGNOFF_DIR)_140 || failed=1; \
	$(MAKE) --no-print-directory own_grade_metal GRADE_METAL_PARASITICS=$(SIGNOFF_DIR)_140_metal/parasitics || failed=1; \
	$(MAKE) --no-print-directory own_grade_eco GRADE_ECO_PARASITICS=$(SIGNOFF_DIR)_140_eco/parasitics || failed=1; \
	$(MAKE) --no-print-directory own_compact COMPACT_SIGNOFF_DIR=$(SIGNOFF_DIR)_compact || failed=1; \
	$(MAKE) --no-print-directory own_sdc_read || failed=1; \
	exit $$failed
