# own checks beside the sign-off
OWN_DIR ?= build/own
OWN_THREADS := 4
OWN_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
OWN_SRAM := $(KIT)/sg13g2_sram
OWN_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# the revision under check: the base by default, the ECO from the own_eco target
OWN_NETLIST ?= $(PNR_DIR)/5_final.v
OWN_DEF ?= $(PNR_DIR)/6_fill.def
OWN_RTL ?= $(RTL)
OWN_BENCH ?= $(BENCH)
OWN_SDC ?= constraints/bazarduzu_icic.sdc
OWN_IDLE_RUN ?= +test=idle
OWN_LOAD_RUN ?= +test=workload

# parasitics of the layout under check: for a filled database its own
# extraction with the fill, beside the sign-off's without it
OWN_PARASITICS ?= $(PNR_DIR)/fill_parasitics
OWN_SIGNOFF_DIR ?= build/signoff/bazarduzu_icic

# views as the layout flow reads them
OWN_LEF := $(OWN_PLATFORM)/lef/sg13g2_tech.lef $(OWN_PLATFORM)/lef/sg13g2_stdcell.lef $(OWN_MACROS:%=$(OWN_SRAM)/lef/%.lef)
own_libs = $(OWN_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(OWN_MACROS:%=$(OWN_SRAM)/lib/%_$(2).lib)

# simulation
# poppy runs the kit's cell models with -nospecify. The kit's model of the
# clock gate passed the idle and workload runs on the final netlist, so no
# model of its own replaces it.
own_sim = $(SIM) {files} --top {top} --seed 1 --threads $(OWN_THREADS) -nospecify -DFUNCTIONAL --cache $(OWN_DIR)/$(1)/cache {plusargs}
# poppy ends a run at -timeout with exit 1 and writes the window's SAIF,
# which the script checks for its length instead
OWN_ACTIVITY := --activity {saif} --activity-scope {scope} --activity-from {start_ps} -timeout {end_ps}

# checks
# they judge the layout as it stands and never rebuild it, since the
# parasitics come from a sign-off run of that same layout
.PHONY: own_scan own_reset own_power

own_scan:
	python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --liberty $(LIBERTY) --models $(SIM_MODELS) \
	  --simulator '$(call own_sim,scan)' --out $(OWN_DIR)/scan

own_reset:
	python3 scripts/reset_unknowns.py --rtl $(OWN_RTL) --models $(SIM_MODELS) \
	  --simulator '$(call own_sim,reset)' --out $(OWN_DIR)/reset

own_power:
	python3 scripts/standard_cell_power.py --netlist $(OWN_NETLIST) --bench $(OWN_BENCH) --top $(BENCH_TOP) \
	  --models $(SIM_MODELS) --simulator '$(call own_sim,power)' --activity '$(OWN_ACTIVITY)' \
	  --idle-run '$(OWN_IDLE_RUN)' --load-run '$(OWN_LOAD_RUN)' \
	  --def $(OWN_DEF) --lef $(OWN_LEF) --lib $(call own_libs,typ_1p20V_25C,typ_1p20V_25C) \
	  --spef $(OWN_PARASITICS)/typ_1p20V_25C.spef --sdc $(OWN_SDC) \
	  --openroad 'openroad -no_init -no_splash -exit -threads $(OWN_THREADS)' --out $(OWN_DIR)/power
