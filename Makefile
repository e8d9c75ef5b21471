# Slider-DECAP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ENGINES ?= 5
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# Design description
# $(call design_value,DESIGN_FILE,KEYS)
design_value = $(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda part, key: part[key], sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))
design_field = $(call design_value,design.json,$(1))

RTL_FILES := $(call design_field,files)
BENCH_TOP := $(call design_field,bench top)
BENCH_FILES := $(call design_field,bench files)
BENCH_PLUSARGS := $(call design_field,bench plusargs)
MODEL_FILES := $(sort $(wildcard tb/models/*.sv))
SDC_FILES := constraints/func.sdc constraints/shift.sdc
SIGNOFF_CONFIG := signoff/slider_decap.toml

# Threads of the sign-off command's partial runs, fewer where CI runs them
# beside the layout flow. Whole sign-offs take THREADS.
SIGNOFF_THREADS ?= $(THREADS)

SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/slider_decap.synth.v
PNR_DIR := build/a0
DFT_DIR := build/dft

# Layout stage whose netlist the scan and reset checks read
DFT_STAGE := final
DFT_NETLIST := $(DFT_DIR)/$(DFT_STAGE).v

# Stage scripts, each with the scripts that it sources
FLOORPLAN_SCRIPTS = flow/config.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/config.tcl flow/place.tcl flow/spares.tcl
CTS_SCRIPTS = flow/config.tcl flow/cts.tcl
ROUTE_SCRIPTS = flow/config.tcl flow/route.tcl flow/decap.tcl flow/cell_capacitance.csv flow/signoff_timing.tcl scripts/timing_correlation.tcl
REPAIR_SCRIPTS = flow/config.tcl flow/repair.tcl flow/signoff_timing.tcl scripts/timing_correlation.tcl
FINISH_SCRIPTS = flow/config.tcl flow/finish.tcl

# Content stamps
# A stage runs again when the hash of its inputs, settings and tool version
# changes. File dates are ignored, because build/ outlives the checkout.
# $(call hash_inputs,FILES,SETTINGS,VERSION_COMMAND)
define hash_inputs
@mkdir -p $(@D)
@new=$@.$$$$.new; { sha256sum $(1) && echo '$(2)' && $(3); } > $$new && \
  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

.PHONY: slvt-check slvt-check-b0 slvt-check-a1 slvt-check-b1 slvt-check-c0 slvt-check-d0 early-b0 early-a1 early-b1 early-c0 early-d0
.PHONY: timing-correlation-d0 views-d0 abstract-check-d0 port-timing-d0 measure-c0-at-d0 layout-check-d0 route-check-d0 scan-shift-d0 reset-check-d0 equiv-d0 spare-check-d0 decap-check-d0 hold-classes-d0 signoff-d0 power-d0 gate-checks-d0 signoff-function-d0
.PHONY: d0-src d0-synth equiv-d0-synth d0-floorplan d0-place d0-cts d0-route d0-repair d0 gds-d0
.PHONY: timing-correlation-c0 timing-correlation-check
.PHONY: gate-checks-c0 decap-need-c0 port-timing-c0 signoff-function-c0 abstract-check-c0 power-b1 power-c0 views-c0 signoff-c0 gds-c0 model-check-c0 layout-check-c0 route-check-c0 scan-shift-c0 reset-check-c0 equiv-c0 spare-check-c0 decap-check-c0 hold-classes-c0 c0-src c0-synth equiv-c0-synth c0-floorplan c0-place c0-cts c0-route c0-repair c0
.PHONY: a1-src a1-synth equiv-a1-synth a1 b1 gds-a1 gds-b1 masks-a1 masks-b1 equiv-a1 equiv-b1 scan-shift-a1 scan-shift-b1 \
  reset-check-a1 reset-check-b1 views-a1 views-b1 spare-check-a1 spare-check-b1 signoff-a1 signoff-b1
.PHONY: spare-check spare-check-b0 decap-check cell-capacitance synth floorplan place cts route repair finish gds early early-synth equiv bench scan-shift reset-check layout-check route-check layout-signoff equiv-layout signoff-function signoff views eco gds-b0 eco-check equiv-b0 signoff-b0 signoff-a0 scan-shift-b0 reset-check-b0 views-b0 pin-table sdc-check handoff hold-classes model-check test clean FORCE

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl,ENGINES=$(ENGINES),$(synthesis_version))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/slider_decap.area.rpt

# Physical stages
floorplan: $(PNR_DIR)/1_floorplan.def

$(PNR_DIR)/1_floorplan.sha256: $(NETLIST) FORCE
	$(call hash_inputs,$(NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(PNR_DIR)/1_floorplan.def: $(PNR_DIR)/1_floorplan.sha256
	$(call place_and_route,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log)

place: $(PNR_DIR)/2_place.def

$(PNR_DIR)/2_place.sha256: $(PNR_DIR)/1_floorplan.def FORCE
	$(call hash_inputs,$(PNR_DIR)/1_floorplan.odb $(SDC_FILES) $(PLACE_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(PNR_DIR)/2_place.def: $(PNR_DIR)/2_place.sha256
	$(call place_and_route,flow/place.tcl,$(PNR_DIR)/2_place.log)

cts: $(PNR_DIR)/3_cts.def

$(PNR_DIR)/3_cts.sha256: $(PNR_DIR)/2_place.def FORCE
	$(call hash_inputs,$(PNR_DIR)/2_place.odb $(SDC_FILES) $(CTS_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(PNR_DIR)/3_cts.def: $(PNR_DIR)/3_cts.sha256
	$(call place_and_route,flow/cts.tcl,$(PNR_DIR)/3_cts.log)

route: $(PNR_DIR)/4_route.def

$(PNR_DIR)/4_route.sha256: $(PNR_DIR)/3_cts.def FORCE
	$(call hash_inputs,$(PNR_DIR)/3_cts.odb $(SDC_FILES) $(ROUTE_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(PNR_DIR)/4_route.def: $(PNR_DIR)/4_route.sha256
	$(call place_and_route,flow/route.tcl,$(PNR_DIR)/4_route.log)

repair: $(PNR_DIR)/5_repair.def

$(PNR_DIR)/5_repair.sha256: $(PNR_DIR)/4_route.def FORCE
	$(call hash_inputs,$(PNR_DIR)/4_route.odb $(SDC_FILES) $(REPAIR_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(PNR_DIR)/5_repair.def: $(PNR_DIR)/5_repair.sha256
	$(call place_and_route,flow/repair.tcl,$(PNR_DIR)/5_repair.log)

finish: $(PNR_DIR)/final.def

$(PNR_DIR)/final.sha256: $(PNR_DIR)/5_repair.def FORCE
	$(call hash_inputs,$(PNR_DIR)/5_repair.odb $(FINISH_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(PNR_DIR)/final.def: $(PNR_DIR)/final.sha256
	$(call place_and_route,flow/finish.tcl,$(PNR_DIR)/final.log)

# GDS
# KLayout streams the final DEF with the platform's layer map, and places the
# cells' own layouts as instances. The SRAMs have no layout and stay empty.
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(call design_field,macros),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_LIBRARIES := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# $(call gds_inputs,LAYOUT_DIR) and $(call merge_gds,LAYOUT_DIR)
gds_inputs = $(call hash_inputs,$(1)/final.def scripts/merge_gds.py $(GDS_LEFS) $(GDS_LIBRARIES),,klayout -v)

define merge_gds
$(PYTHON_EXE) scripts/merge_gds.py --def $(1)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
  $(addprefix --black-box ,$(call design_field,macros)) --out $(1)/final.gds 2>&1 | tee $(1)/final_gds.log
endef

gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final_gds.sha256: $(PNR_DIR)/final.def FORCE
	$(call gds_inputs,$(PNR_DIR))

$(PNR_DIR)/final.gds: $(PNR_DIR)/final_gds.sha256
	$(call merge_gds,$(PNR_DIR))

# B0: timing ECO on a copy of A0's routed database
B0_DIR := build/b0
ECO_SCRIPTS = flow/config.tcl flow/eco.tcl
B0_SDC_FILE := constraints/b0.sdc
B0_PERIOD_PS := 709.2
B0_SIGNOFF_CONFIG := signoff/slider_decap_b0.toml

eco: $(B0_DIR)/final.def

$(B0_DIR)/eco.sha256: $(PNR_DIR)/final.def FORCE
	$(call hash_inputs,$(PNR_DIR)/final.odb $(SDC_FILES) $(B0_SDC_FILE) $(ECO_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(B0_DIR)/final.def: $(B0_DIR)/eco.sha256
	$(call place_and_route,flow/eco.tcl,$(B0_DIR)/eco.log)

gds-b0: $(B0_DIR)/final.gds

$(B0_DIR)/final_gds.sha256: $(B0_DIR)/final.def FORCE
	$(call gds_inputs,$(B0_DIR))

$(B0_DIR)/final.gds: $(B0_DIR)/final_gds.sha256
	$(call merge_gds,$(B0_DIR))

# The ECO's budget of changed and added cells and SLVT share, and the
# deliberate bad case that must fail
eco-check: $(B0_DIR)/final.def
	python3 scripts/check_eco.py $(B0_DIR)/reports/eco.txt
	! python3 scripts/check_eco.py tests/cases/bad_eco_summary.txt > build/checks_bad_eco.log 2>&1

# Equivalence of every ECO round's netlist and of B0's final netlist with the RTL
equiv-b0: $(B0_DIR)/final.def
	for netlist in $(sort $(wildcard $(B0_DIR)/round*.v)) $(B0_DIR)/final.v; do \
	  $(call prove_layout,build/equiv_b0/$$(basename $$netlist .v),$$netlist,$(RTL_FILES)) || exit 1; \
	done

# Scan shift and reset of B0's final netlist. The ECO keeps A0's chains.
B0_DFT_DIR := build/dft_b0

scan-shift-b0: $(B0_DIR)/final.def
	@mkdir -p $(B0_DFT_DIR)
	python3 scripts/scan_shift.py --netlist $(B0_DIR)/final.v --chains $(PNR_DIR)/scan_chains.txt --work $(B0_DFT_DIR)/scan_shift \
	  --simulate '$(call simulate_gates,{top},{sources})' --self-test 2>&1 | tee $(B0_DFT_DIR)/scan_shift.log

reset-check-b0: $(B0_DIR)/final.def
	@mkdir -p $(B0_DFT_DIR)
	python3 scripts/reset_check.py --netlist final_b0=$(B0_DIR)/final.v \
	  --work $(B0_DFT_DIR)/reset_check --simulate '$(call simulate_gates,{top},{sources})' --self-test 2>&1 \
	  | tee $(B0_DFT_DIR)/reset_check.log

# Whole sign-off of B0, then the project's own checks of the ECO
signoff-b0: gds-b0
	signoff run $(B0_SIGNOFF_CONFIG) -j $(THREADS) $(RECORD)
	python3 scripts/ir_map.py build/signoff/slider_decap_b0/ir/VDD.voltage.csv --out $(B0_DIR)/reports/ir_vdd.png
	python3 scripts/ir_map.py build/signoff/slider_decap_b0/ir/VSS.voltage.csv --ground --out $(B0_DIR)/reports/ir_vss.png
	$(MAKE) eco-check equiv-b0 scan-shift-b0 reset-check-b0 spare-check-b0 slvt-check-b0

# A1 and B1: a functional fix in metal
# The fix is made on copies of A0's and B0's routed databases. Its RTL and
# testbench changes are patches on a copy of the frozen sources, which the
# fixed netlists are proved and signed off against. A1 runs at A0's period
# and B1 at B0's.
A1_SRC_DIR := build/a1_src
A1_DESIGN := $(A1_SRC_DIR)/design.json
A1_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
A1_RTL_FILES = $(call design_value,$(A1_DESIGN),files)
A1_SYNTH_DIR := build/a1_synth
A1_NETLIST := $(A1_SYNTH_DIR)/slider_decap.synth.v
A1_DIR := build/a1
B1_DIR := build/b1
A1_DFT_DIR := build/dft_a1
B1_DFT_DIR := build/dft_b1
A1_SIGNOFF_CONFIG := signoff/slider_decap_a1.toml
B1_SIGNOFF_CONFIG := signoff/slider_decap_b1.toml
FIX_SCRIPTS = $(sort flow/config.tcl flow/metal_fix.tcl scripts/layer_changes.py $(wildcard flow/metal_fix* scripts/metal_fix*))
FIX_OUTPUTS := final.odb final.v scan_chains.txt reports/used_spares.txt

# Patched sources
# The testbench patch is applied once it exists. Hunks must match exactly, so
# that a patch made against other sources stops here rather than landing in
# the wrong place. A patch may also change the copied design.json.
a1-src: $(A1_DESIGN)

$(A1_SRC_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,design.json $(sort $(shell find rtl tb -type f)) $(A1_PATCHES) scripts/relocate_design.py,patches=$(strip $(A1_PATCHES)),patch --version | sed -n 1p)

$(A1_DESIGN): $(A1_SRC_DIR)/inputs.sha256
	rm -rf $(A1_SRC_DIR)/rtl $(A1_SRC_DIR)/tb $@
	cp -R rtl tb design.json $(A1_SRC_DIR)/
	for patch_file in $(A1_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(A1_SRC_DIR) < $$patch_file || exit 1; \
	done
	python3 scripts/relocate_design.py $(A1_SRC_DIR) $@ $(A1_SRC_DIR)/tb/*.f

# Synthesis of the patched RTL, for the proofs only
a1-synth: $(A1_NETLIST)

$(A1_SYNTH_DIR)/inputs.sha256: $(A1_DESIGN) FORCE
	$(call hash_inputs,$(A1_DESIGN) $(A1_RTL_FILES) constraints/func.sdc tools/synth.tcl,ENGINES=$(ENGINES),$(synthesis_version))

$(A1_NETLIST): $(A1_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(A1_SYNTH_DIR),$(A1_RTL_FILES)) > $(A1_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(A1_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(A1_SYNTH_DIR)/slider_decap.area.rpt

equiv-a1-synth: $(A1_NETLIST)
	$(call prove_equal,$(A1_SYNTH_DIR))

# Fix stages
# Both read A0's scan chains, which B0 kept. A run that leaves any of
# FIX_OUTPUTS missing or empty fails, because the later checks would
# otherwise read what an earlier run left.
# $(call metal_fix,START_DIR,FIX_DIR[,SETTINGS])
define metal_fix
rm -f $(addprefix $(2)/,$(FIX_OUTPUTS))
FIX_START=$(1)/final.odb FIX_DIR=$(2) ENGINES=$(ENGINES) $(3) $(call place_and_route,flow/metal_fix.tcl,$(2)/metal_fix.log)
for file in $(FIX_OUTPUTS); do \
  [ -s $(2)/$$file ] || { echo "FAIL  the fix left no $(2)/$$file"; exit 1; }; \
done
endef

a1: $(A1_DIR)/final.def

$(A1_DIR)/fix.sha256: $(PNR_DIR)/final.def FORCE
	$(call hash_inputs,$(PNR_DIR)/final.odb $(PNR_DIR)/scan_chains.txt $(SDC_FILES) $(FIX_SCRIPTS),THREADS=$(THREADS) ENGINES=$(ENGINES),$(place_and_route_version))

$(A1_DIR)/final.def: $(A1_DIR)/fix.sha256
	$(call metal_fix,$(PNR_DIR),$(A1_DIR))

b1: $(B1_DIR)/final.def

$(B1_DIR)/fix.sha256: $(B0_DIR)/final.def FORCE
	$(call hash_inputs,$(B0_DIR)/final.odb $(PNR_DIR)/scan_chains.txt $(SDC_FILES) $(B0_SDC_FILE) $(FIX_SCRIPTS),THREADS=$(THREADS) ENGINES=$(ENGINES) CORE_PERIOD_PS=$(B0_PERIOD_PS),$(place_and_route_version))

$(B1_DIR)/final.def: $(B1_DIR)/fix.sha256
	$(call metal_fix,$(B0_DIR),$(B1_DIR),CORE_PERIOD_PS=$(B0_PERIOD_PS) EXTRA_SDC=$(B0_SDC_FILE))

gds-a1: $(A1_DIR)/final.gds

$(A1_DIR)/final_gds.sha256: $(A1_DIR)/final.def FORCE
	$(call gds_inputs,$(A1_DIR))

$(A1_DIR)/final.gds: $(A1_DIR)/final_gds.sha256
	$(call merge_gds,$(A1_DIR))

gds-b1: $(B1_DIR)/final.gds

$(B1_DIR)/final_gds.sha256: $(B1_DIR)/final.def FORCE
	$(call gds_inputs,$(B1_DIR))

$(B1_DIR)/final.gds: $(B1_DIR)/final_gds.sha256
	$(call merge_gds,$(B1_DIR))

# Equivalence of each fix's final netlist with the patched RTL, with the
# patched RTL's synthesis stages as hints
equiv-a1: $(A1_DIR)/final.def $(A1_NETLIST)
	RENAMES=$(A1_DIR)/reports/register_names.txt $(call prove_layout,build/equiv_a1,$(A1_DIR)/final.v,$(A1_RTL_FILES),$(A1_SYNTH_DIR)/stages)

equiv-b1: $(B1_DIR)/final.def $(A1_NETLIST)
	RENAMES=$(B1_DIR)/reports/register_names.txt $(call prove_layout,build/equiv_b1,$(B1_DIR)/final.v,$(A1_RTL_FILES),$(A1_SYNTH_DIR)/stages)

# Scan shift and reset of each fix's final netlist, on the chains that the fix
# left and with the patched tree's SRAM models
# $(call fix_scan_shift,FIX_DIR,DFT_DIR) and $(call fix_reset_check,LABEL,FIX_DIR,DFT_DIR)
define fix_scan_shift
@mkdir -p $(2)
python3 scripts/scan_shift.py --netlist $(1)/final.v --chains $(1)/scan_chains.txt --models $(A1_SRC_DIR)/tb/models \
  --work $(2)/scan_shift --simulate '$(call simulate_gates,{top},{sources})' --self-test 2>&1 | tee $(2)/scan_shift.log
endef

define fix_reset_check
@mkdir -p $(3)
python3 scripts/reset_check.py --netlist $(1)=$(2)/final.v --models $(A1_SRC_DIR)/tb/models \
  --work $(3)/reset_check --simulate '$(call simulate_gates,{top},{sources})' --self-test 2>&1 | tee $(3)/reset_check.log
endef

scan-shift-a1: $(A1_DIR)/final.def $(A1_DESIGN)
	$(call fix_scan_shift,$(A1_DIR),$(A1_DFT_DIR))

scan-shift-b1: $(B1_DIR)/final.def $(A1_DESIGN)
	$(call fix_scan_shift,$(B1_DIR),$(B1_DFT_DIR))

reset-check-a1: $(A1_DIR)/final.def $(A1_DESIGN)
	$(call fix_reset_check,final_a1,$(A1_DIR),$(A1_DFT_DIR))

reset-check-b1: $(B1_DIR)/final.def $(A1_DESIGN)
	$(call fix_reset_check,final_b1,$(B1_DIR),$(B1_DFT_DIR))

# Whole sign-off of each fix, then the project's own checks of it
signoff-a1: gds-a1 a1-synth
	signoff run $(A1_SIGNOFF_CONFIG) -j $(THREADS) $(RECORD)
	python3 scripts/ir_map.py build/signoff/slider_decap_a1/ir/VDD.voltage.csv --out $(A1_DIR)/reports/ir_vdd.png
	python3 scripts/ir_map.py build/signoff/slider_decap_a1/ir/VSS.voltage.csv --ground --out $(A1_DIR)/reports/ir_vss.png
	$(MAKE) equiv-a1-synth equiv-a1 scan-shift-a1 reset-check-a1 spare-check-a1 masks-a1 slvt-check-a1

signoff-b1: gds-b1 a1-synth
	signoff run $(B1_SIGNOFF_CONFIG) -j $(THREADS) $(RECORD)
	python3 scripts/ir_map.py build/signoff/slider_decap_b1/ir/VDD.voltage.csv --out $(B1_DIR)/reports/ir_vdd.png
	python3 scripts/ir_map.py build/signoff/slider_decap_b1/ir/VSS.voltage.csv --ground --out $(B1_DIR)/reports/ir_vss.png
	$(MAKE) equiv-a1-synth equiv-b1 scan-shift-b1 reset-check-b1 spare-check-b1 masks-b1 slvt-check-b1

# Masks of A1 and B1: each GDS compared layer by layer with its start's
# (A0's, B0's), flattened, by XOR. Every drawing layer but M1 to M7 and V1 to
# V6 must be unchanged. The bad case compares B0 with A0, whose ECO resized
# and swapped cells, and must fail on the base layers.
MASK_SETTINGS = --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --name "31/0=placement blockage (DEF)" --held --may-change M1,M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6 --jobs 4

masks-a1: $(A1_DIR)/reports/masks.txt

$(A1_DIR)/reports/masks.txt: $(PNR_DIR)/final.gds $(A1_DIR)/final.gds scripts/mask_changes.py
	$(PYTHON_EXE) scripts/mask_changes.py $(PNR_DIR)/final.gds $(A1_DIR)/final.gds $(MASK_SETTINGS) --report $@.new
	mv $@.new $@

masks-b1: $(B1_DIR)/reports/masks.txt

$(B1_DIR)/reports/masks.txt: $(PNR_DIR)/final.gds $(B0_DIR)/final.gds $(B1_DIR)/final.gds scripts/mask_changes.py
	$(PYTHON_EXE) scripts/mask_changes.py $(B0_DIR)/final.gds $(B1_DIR)/final.gds $(MASK_SETTINGS) --report $@.new
	! $(PYTHON_EXE) scripts/mask_changes.py $(PNR_DIR)/final.gds $(B0_DIR)/final.gds $(MASK_SETTINGS) \
	  --report build/checks_bad_masks.txt > build/checks_bad_masks.log 2>&1
	grep -q '^held masks changed: .*GCut' build/checks_bad_masks.txt && grep -q '^FAIL  held masks changed' build/checks_bad_masks.log
	@echo "PASS  the bad case (B0 against A0) fails on: $$(sed -n 's/^held masks changed: //p' build/checks_bad_masks.txt)"
	mv $@.new $@

# C0: the low-power stepping
# New base layers on A0's outline, pins and grid, at B0's period. Its RTL is
# A1's patched RTL with the power changes of eco/c0_power.patch on top, and
# its bench is A1's. The layout runs the same stage scripts as A0 with C0's
# netlist, period and settings.
C0_SRC_DIR := build/c0_src
C0_DESIGN := $(C0_SRC_DIR)/design.json
C0_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch) eco/c0_power.patch
C0_RTL_FILES = $(call design_value,$(C0_DESIGN),files)
C0_SYNTH_DIR := build/c0_synth
C0_NETLIST := $(C0_SYNTH_DIR)/slider_decap.synth.v
C0_DIR := build/c0
C0_DFT_DIR := build/dft_c0
C0_SIGNOFF_CONFIG := signoff/slider_decap_c0.toml
C0_SIGNOFF_DIR := build/signoff/slider_decap_c0
C0_SETTINGS := flow/c0_settings.tcl
C0_GATED_MODEL := tests/models/fakeregfile_128x64.sv
C0_FLOW = NETLIST=$(C0_NETLIST) BUILD=$(C0_DIR) CORE_PERIOD_PS=$(B0_PERIOD_PS) FLOW_SETTINGS=$(C0_SETTINGS) \
  FLOW_HOOKS=$(FLOW_HOOKS_FILE)

c0-src: $(C0_DESIGN)

$(C0_SRC_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,design.json $(sort $(shell find rtl tb -type f)) $(C0_PATCHES) $(C0_GATED_MODEL) scripts/relocate_design.py,patches=$(strip $(C0_PATCHES)),patch --version | sed -n 1p)

# The patched bench keeps the locked models. gated_models holds the same
# models with the buffer macro's gated-port model in place of the locked
# one, for the project's own runs of C0's RTL and netlist.
$(C0_DESIGN): $(C0_SRC_DIR)/inputs.sha256
	rm -rf $(C0_SRC_DIR)/rtl $(C0_SRC_DIR)/tb $(C0_SRC_DIR)/gated_models $@
	cp -R rtl tb design.json $(C0_SRC_DIR)/
	for patch_file in $(C0_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C0_SRC_DIR) < $$patch_file || exit 1; \
	done
	cp -R $(C0_SRC_DIR)/tb/models $(C0_SRC_DIR)/gated_models
	cp $(C0_GATED_MODEL) $(C0_SRC_DIR)/gated_models/
	python3 scripts/relocate_design.py $(C0_SRC_DIR) $@ $(C0_SRC_DIR)/tb/*.f

# Synthesis at B0's period
c0-synth: $(C0_NETLIST)

$(C0_SYNTH_DIR)/inputs.sha256: $(C0_DESIGN) FORCE
	$(call hash_inputs,$(C0_DESIGN) $(C0_RTL_FILES) constraints/func.sdc tools/synth.tcl,ENGINES=$(ENGINES) CORE_PERIOD_PS=$(B0_PERIOD_PS),$(synthesis_version))

$(C0_NETLIST): $(C0_SYNTH_DIR)/inputs.sha256
	CORE_PERIOD_PS=$(B0_PERIOD_PS) $(call synthesize,$(C0_SYNTH_DIR),$(C0_RTL_FILES)) > $(C0_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(C0_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(C0_SYNTH_DIR)/slider_decap.area.rpt

equiv-c0-synth: $(C0_NETLIST)
	$(call prove_equal,$(C0_SYNTH_DIR))

# Layout stages
# The router reads one functional SDC, so C0's is func.sdc and B0's
# additions in one file.
C0_SDC := $(C0_DIR)/func.sdc
$(C0_SDC): constraints/func.sdc $(B0_SDC_FILE)
	@mkdir -p $(@D)
	{ echo "# Generated by make from constraints/func.sdc and $(B0_SDC_FILE)"; cat $^; } > $@

# $(call c0_stage,STAGE,SCRIPT,SCRIPTS,INPUT)
define c0_stage
$(C0_DIR)/$(1).sha256: $(if $(filter $(C0_NETLIST),$(4)),$(4),$(C0_DIR)/$(4).def) $(C0_SDC) FORCE
	$$(call hash_inputs,$(if $(filter $(C0_NETLIST),$(4)),$(4),$(C0_DIR)/$(4).odb) $(C0_SDC) constraints/shift.sdc $(3) $(C0_SETTINGS) $(FLOW_HOOKS_FILE),THREADS=$$(THREADS) CORE_PERIOD_PS=$(B0_PERIOD_PS),$$(place_and_route_version))

$(C0_DIR)/$(1).def: $(C0_DIR)/$(1).sha256
	$(C0_FLOW) SDC=$(C0_SDC) $$(call place_and_route,flow/$(2).tcl,$(C0_DIR)/$(1).log)
endef

$(eval $(call c0_stage,1_floorplan,floorplan,$(FLOORPLAN_SCRIPTS),$(C0_NETLIST)))
$(eval $(call c0_stage,2_place,place,$(PLACE_SCRIPTS),1_floorplan))
$(eval $(call c0_stage,3_cts,cts,$(CTS_SCRIPTS),2_place))
$(eval $(call c0_stage,4_route,route,$(ROUTE_SCRIPTS),3_cts))
$(eval $(call c0_stage,5_repair,repair,$(REPAIR_SCRIPTS),4_route))
$(eval $(call c0_stage,final,finish,$(FINISH_SCRIPTS),5_repair))

c0-floorplan: $(C0_DIR)/1_floorplan.def
c0-place: $(C0_DIR)/2_place.def
c0-cts: $(C0_DIR)/3_cts.def
c0-route: $(C0_DIR)/4_route.def
c0-repair: $(C0_DIR)/5_repair.def
c0: $(C0_DIR)/final.def

gds-c0: $(C0_DIR)/final.gds

$(C0_DIR)/final_gds.sha256: $(C0_DIR)/final.def FORCE
	$(call gds_inputs,$(C0_DIR))

$(C0_DIR)/final.gds: $(C0_DIR)/final_gds.sha256
	$(call merge_gds,$(C0_DIR))

# Revision D0
# New base layers on A0's outline, pins and grid at 1.6 GHz. Its RTL is C0's
# with the pipeline cuts of eco/d0_speed.patch on top, and its bench is C0's.
# The layout runs the same stage scripts as A0 with D0's netlist, period and
# settings.
D0_PERIOD_PS := 625.0
D0_SDC_FILE := constraints/d0.sdc
D0_SRC_DIR := build/d0_src
D0_DESIGN := $(D0_SRC_DIR)/design.json
D0_PATCHES = $(C0_PATCHES) eco/d0_speed.patch eco/d0_reset.patch
D0_RTL_FILES = $(call design_value,$(D0_DESIGN),files)
D0_SYNTH_DIR := build/d0_synth
D0_NETLIST := $(D0_SYNTH_DIR)/slider_decap.synth.v
D0_DIR := build/d0
D0_DFT_DIR := build/dft_d0
D0_SIGNOFF_CONFIG := signoff/slider_decap_d0.toml
D0_SIGNOFF_DIR := build/signoff/slider_decap_d0
D0_SETTINGS := flow/d0_settings.tcl
D0_FLOW = NETLIST=$(D0_NETLIST) BUILD=$(D0_DIR) CORE_PERIOD_PS=$(D0_PERIOD_PS) FLOW_SETTINGS=$(D0_SETTINGS) \
  FLOW_HOOKS=$(FLOW_HOOKS_FILE)

d0-src: $(D0_DESIGN)

$(D0_SRC_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,design.json $(sort $(shell find rtl tb -type f)) $(D0_PATCHES) $(C0_GATED_MODEL) scripts/relocate_design.py,patches=$(strip $(D0_PATCHES)),patch --version | sed -n 1p)

$(D0_DESIGN): $(D0_SRC_DIR)/inputs.sha256
	rm -rf $(D0_SRC_DIR)/rtl $(D0_SRC_DIR)/tb $(D0_SRC_DIR)/gated_models $@
	cp -R rtl tb design.json $(D0_SRC_DIR)/
	for patch_file in $(D0_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(D0_SRC_DIR) < $$patch_file || exit 1; \
	done
	cp -R $(D0_SRC_DIR)/tb/models $(D0_SRC_DIR)/gated_models
	cp $(C0_GATED_MODEL) $(D0_SRC_DIR)/gated_models/
	python3 scripts/relocate_design.py $(D0_SRC_DIR) $@ $(D0_SRC_DIR)/tb/*.f

# Synthesis at D0's period
d0-synth: $(D0_NETLIST)

$(D0_SYNTH_DIR)/inputs.sha256: $(D0_DESIGN) FORCE
	$(call hash_inputs,$(D0_DESIGN) $(D0_RTL_FILES) constraints/func.sdc tools/synth.tcl,ENGINES=$(ENGINES) CORE_PERIOD_PS=$(D0_PERIOD_PS),$(synthesis_version))

$(D0_NETLIST): $(D0_SYNTH_DIR)/inputs.sha256
	CORE_PERIOD_PS=$(D0_PERIOD_PS) $(call synthesize,$(D0_SYNTH_DIR),$(D0_RTL_FILES)) > $(D0_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(D0_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(D0_SYNTH_DIR)/slider_decap.area.rpt

equiv-d0-synth: $(D0_NETLIST)
	$(call prove_equal,$(D0_SYNTH_DIR))

# Layout stages
# The router reads one functional SDC, so D0's is func.sdc and D0's
# additions in one file.
D0_SDC := $(D0_DIR)/func.sdc
$(D0_SDC): constraints/func.sdc $(D0_SDC_FILE)
	@mkdir -p $(@D)
	{ echo "# Generated by make from constraints/func.sdc and $(D0_SDC_FILE)"; cat $^; } > $@

# $(call d0_stage,STAGE,SCRIPT,SCRIPTS,INPUT)
define d0_stage
$(D0_DIR)/$(1).sha256: $(if $(filter $(D0_NETLIST),$(4)),$(4),$(D0_DIR)/$(4).def) $(D0_SDC) FORCE
	$$(call hash_inputs,$(if $(filter $(D0_NETLIST),$(4)),$(4),$(D0_DIR)/$(4).odb) $(D0_SDC) constraints/shift.sdc $(3) $(D0_SETTINGS) $(FLOW_HOOKS_FILE),THREADS=$$(THREADS) CORE_PERIOD_PS=$(D0_PERIOD_PS),$$(place_and_route_version))

$(D0_DIR)/$(1).def: $(D0_DIR)/$(1).sha256
	$(D0_FLOW) SDC=$(D0_SDC) $$(call place_and_route,flow/$(2).tcl,$(D0_DIR)/$(1).log)
endef

$(eval $(call d0_stage,1_floorplan,floorplan,$(FLOORPLAN_SCRIPTS),$(D0_NETLIST)))
$(eval $(call d0_stage,2_place,place,$(PLACE_SCRIPTS),1_floorplan))
$(eval $(call d0_stage,3_cts,cts,$(CTS_SCRIPTS),2_place))
$(eval $(call d0_stage,4_route,route,$(ROUTE_SCRIPTS),3_cts))
$(eval $(call d0_stage,5_repair,repair,$(REPAIR_SCRIPTS),4_route))
$(eval $(call d0_stage,final,finish,$(FINISH_SCRIPTS),5_repair))

d0-floorplan: $(D0_DIR)/1_floorplan.def
d0-place: $(D0_DIR)/2_place.def
d0-cts: $(D0_DIR)/3_cts.def
d0-route: $(D0_DIR)/4_route.def
d0-repair: $(D0_DIR)/5_repair.def
d0: $(D0_DIR)/final.def

gds-d0: $(D0_DIR)/final.gds

$(D0_DIR)/final_gds.sha256: $(D0_DIR)/final.def FORCE
	$(call gds_inputs,$(D0_DIR))

$(D0_DIR)/final.gds: $(D0_DIR)/final_gds.sha256
	$(call merge_gds,$(D0_DIR))

# Project checks of C0's layout, as for A0's, with C0's chains, models and
# settings

layout-check-c0: $(C0_DIR)/2_place.def
	python3 scripts/check_layout.py --floorplan $(C0_DIR)/1_floorplan.def --placed $(C0_DIR)/2_place.def \
	  --chains $(C0_DIR)/2_scan_chains.txt --spares-on-chains

route-check-c0: $(C0_DIR)/5_repair.def
	python3 scripts/check_route.py $(C0_DIR)/reports/4_route.txt
	python3 scripts/check_route.py $(C0_DIR)/reports/5_repair.txt --electrical

# Flow against sign-off timing
# timing-correlation-c0 times C0's release layout as the routing stage does
# and as sign-off does, and compares both with the endpoint slacks of C0's
# sign-off. The second must agree within 1 ps. Shift setup at SS is shown but
# not held to it, because the router's timer reads the output ports' budgets
# 31 to 53 ps worse there, at 5.4 ns of slack.
C0_CORRELATION_DIR := build/correlation_c0

timing-correlation-c0: $(C0_DIR)/final.def
	@mkdir -p $(C0_CORRELATION_DIR)
	for style in flow signoff; do \
	  $(C0_FLOW) SDC=$(C0_SDC) CORRELATION_STYLE=$$style CORRELATION_DB=$(C0_DIR)/final.odb CORRELATION_OUT=$(C0_CORRELATION_DIR)/$$style \
	    CORRELATION_THREADS=$(CHECK_THREADS) $(call place_and_route,scripts/timing_correlation.tcl,$(C0_CORRELATION_DIR)/$$style.log) || exit 1; \
	done
	python3 scripts/timing_correlation.py $(C0_CORRELATION_DIR)/flow $(C0_SIGNOFF_DIR)/timing --summary --title "C0 as the routing stage times it"
	python3 scripts/timing_correlation.py $(C0_CORRELATION_DIR)/signoff $(C0_SIGNOFF_DIR)/timing --title "C0 timed as sign-off"
	python3 scripts/timing_correlation.py $(C0_CORRELATION_DIR)/signoff $(C0_SIGNOFF_DIR)/timing --summary \
	  --lists func:setup,func:hold,shift:hold --limit-ps 1.0 --title "C0 timed as sign-off, held to 1 ps"

# The comparison's bad case, whose hold endpoint reads 2 ps apart, must fail
timing-correlation-check:
	! python3 scripts/timing_correlation.py tests/cases/bad_correlation/flow tests/cases/bad_correlation/signoff --limit-ps 1.0 \
	  > build/checks_bad_correlation.log 2>&1

scan-shift-c0: $(C0_DIR)/final.def $(C0_DESIGN)
	@mkdir -p $(C0_DFT_DIR)
	python3 scripts/scan_shift.py --netlist $(C0_DIR)/final.v --chains $(C0_DIR)/scan_chains.txt \
	  --models $(C0_SRC_DIR)/tb/models --work $(C0_DFT_DIR)/scan_shift --simulate '$(call simulate_gates,{top},{sources})' \
	  --self-test 2>&1 | tee $(C0_DFT_DIR)/scan_shift.log

reset-check-c0: $(C0_NETLIST) $(C0_DIR)/final.def $(C0_DESIGN)
	@mkdir -p $(C0_DFT_DIR)
	python3 scripts/reset_check.py --netlist synth_c0=$(C0_NETLIST) --netlist final_c0=$(C0_DIR)/final.v \
	  --models $(C0_SRC_DIR)/tb/models --work $(C0_DFT_DIR)/reset_check \
	  --simulate '$(call simulate_gates,{top},{sources})' --self-test 2>&1 | tee $(C0_DFT_DIR)/reset_check.log

# Equivalence of C0's final netlist with its RTL, scan held off
equiv-c0: $(C0_DIR)/final.def $(C0_NETLIST)
	$(call prove_layout,build/equiv_c0,$(C0_DIR)/final.v,$(C0_RTL_FILES),$(C0_SYNTH_DIR)/stages)

# Spares of C0: every likely fix must be met, with no listed miss, and the
# spare flops stand on the scan chains. The bad case lists a spare flop
# one place off in its chain, which must fail the input and output checks.
spare-check-c0: $(C0_DIR)/final.spares.txt
	! python3 scripts/spare_cells.py $(C0_DIR)/final.def $(SPARE_LEFS) --chains tests/cases/bad_spare_chains.txt \
	  > build/checks_bad_spare_chains.log 2>&1
	grep -q '^FAIL  a .*flops on scan chains' build/checks_bad_spare_chains.log
	grep -q 'not on its chain predecessor' build/checks_bad_spare_chains.log
	grep -q "not only its chain successor" build/checks_bad_spare_chains.log

$(C0_DIR)/final.spares.txt: $(C0_DIR)/final.def scripts/spare_cells.py flow/spare_fixes.txt
	$(call spare_table,$<,$@,$(C0_DIR)/reports/spares.txt,--chains $(C0_DIR)/scan_chains.txt --no-misses)

decap-check-c0: $(C0_DIR)/final.def
	python3 scripts/decap_map.py --def $< --report $(C0_DIR)/reports/4_route_decap.txt $(SPARE_LEFS) \
	  $(foreach macro,$(call design_field,macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef) --out $(C0_DIR)/reports/decap_map.png

# C0's decap need with the corrections of the review (both rails, one current
# model, the SRAMs' charge, a bound on the quiet credit, the worst cycle),
# tile by tile against what is placed, on the layout and power of C0's
# sign-off run. The check takes the measured drops and the flow's own reach
# of three tiles. The bad case takes every decap cell out and must fail.
C0_DECAP_SETTINGS = $(SPARE_LEFS) $(foreach macro,$(call design_field,macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
  --power $(C0_SIGNOFF_DIR)/power/instances.tsv --ir-vdd $(C0_SIGNOFF_DIR)/ir/VDD.voltage.csv \
  --ir-vss $(C0_SIGNOFF_DIR)/ir/VSS.voltage.csv --capacitance flow/cell_capacitance.csv --period-ps $(B0_PERIOD_PS) \
  --fast-over-slow clock=1.09,sequential=1.05,combinational=1.01 --insertion-ps 194 \
  --wake-up clock=1.22,sequential=1.60,combinational=2.22 --read-duty 0.387 --write-duty 0.118

decap-need-c0: $(C0_SIGNOFF_DIR)/report.json
	python3 scripts/decap_need.py --def $(C0_SIGNOFF_DIR)/layout/final.def $(C0_DECAP_SETTINGS) \
	  --case measured --share-reach 3 --check | tee $(C0_DIR)/reports/decap_need.txt
	python3 tests/cases/strip_decap_tiles.py $(C0_SIGNOFF_DIR)/layout/final.def build/checks_bad_decap_need.def \
	  $(foreach column,0 1 2 3 4 5 6 7,$(foreach row,0 1 2 3,$(column),$(row)))
	! python3 scripts/decap_need.py --def build/checks_bad_decap_need.def $(C0_DECAP_SETTINGS) \
	  --case measured --share-reach 3 --check > build/checks_bad_decap_need.log 2>&1

hold-classes-c0: $(C0_DIR)/final.def
	HOLD_DB=$(C0_DIR)/final.odb HOLD_OUT=$(C0_DIR)/reports \
	  $(call place_and_route,scripts/hold_classes.tcl,$(C0_DIR)/reports/hold_classes.log)

# Whole sign-off of C0, then the project's own checks of it
signoff-c0: gds-c0 c0-synth
	signoff run $(C0_SIGNOFF_CONFIG) -j $(THREADS) $(RECORD)
	python3 scripts/ir_map.py build/signoff/slider_decap_c0/ir/VDD.voltage.csv --out $(C0_DIR)/reports/ir_vdd.png
	python3 scripts/ir_map.py build/signoff/slider_decap_c0/ir/VSS.voltage.csv --ground --out $(C0_DIR)/reports/ir_vss.png
	$(MAKE) model-check-c0 gate-checks-c0 equiv-c0-synth equiv-c0 layout-check-c0 route-check-c0 scan-shift-c0 reset-check-c0 \
	  spare-check-c0 decap-check-c0 decap-need-c0 power-c0 abstract-check-c0 port-timing-c0 slvt-check-c0

# Power by class and phase
# The duty of each SRAM port by phase from an RTL run, the sign-off figure
# split by class, and the power of the whole run, the traffic phases and
# configuration from gate-level runs of the final netlist with the typical
# corner's parasitics. Each reads the sign-off run of its revision.
# $(call power_record,WORK,DESIGN,NETLIST,SIGNOFF_DIR,MODELS[,DUTY_OPTIONS[,RUN_OPTIONS]])
# RUN_OPTIONS give the workload's plusargs and period where they are not C0's.
define power_record
python3 scripts/power_duty.py --design $(2) --models $(5) $(6) $(7) \
  --simulate '$(call simulate,{top},1,{sources},{plusargs})' --work $(1)/duty --self-test
python3 scripts/power_breakdown.py --instances $(4)/power/instances.tsv --netlist $(3) \
  --edges $(1)/duty/edges_whole_run.json --models $(5) \
  --reference-mw $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(4)/report.json) \
  --json $(1)/signoff_classes.json --self-test
for window in whole traffic configuration; do \
  python3 scripts/power_window.py --netlist $(3) --spef $(4)/parasitics/TT.spef --design $(2) --models $(5) \
    --duty $(1)/duty/duty.json --window $$window $(7) $(8) \
    --simulate '$(call simulate_gates,{top},{sources} {plusargs})' \
    --route '$(call place_and_route,{script},{log})' --work $(1)/$$window \
    $$([ $$window = whole ] && echo --self-test --reference-mw \
      $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(4)/report.json)) || exit 1; \
done
endef

power-b1: $(A1_DESIGN)
	$(call power_record,build/power_b1,$(A1_DESIGN),$(B1_DIR)/final.v,build/signoff/slider_decap_b1,$(A1_SRC_DIR)/tb/models)

power-c0: $(C0_DESIGN)
	$(call power_record,build/power_c0,$(C0_DESIGN),$(C0_DIR)/final.v,$(C0_SIGNOFF_DIR),$(C0_SRC_DIR)/gated_models,--gated)

# The patched bench on C0's RTL with the buffer's gate checks bound in
# (tests/c0_buffer_checks.sv), in its traffic and random runs
GATE_CHECK_FILES = $(C0_RTL_FILES) $(C0_SRC_DIR)/gated_models/*.sv $(C0_SRC_DIR)/tb/decap_model_pkg.sv \
  $(C0_SRC_DIR)/tb/slider_decap_tb.sv tests/c0_buffer_checks.sv

gate-checks-c0: $(C0_DESIGN)
	@mkdir -p build/bench
	for run in "+test=traffic" "+test=random +seed=4"; do \
	  $(call simulate,slider_decap_tb,1,$(GATE_CHECK_FILES),$$run +period_ns=0.7092) > build/bench/gate_checks.log 2>&1 \
	    || { grep -m 3 'BENCH FAIL' build/bench/gate_checks.log; exit 1; }; \
	  grep -q 'BENCH PASS' build/bench/gate_checks.log || exit 1; \
	done

# Register file model for gated port clocks, one clock gate a port. The good
# case must pass, and each bad case must fail on its rule for each port.
GATED_MODEL_CHECK = $(call simulate,gated_regfile_tb,1,tests/cases/gated_regfile_tb.sv tb/models/ICGx1_ASAP7_75t_L.sv \
  tests/models/fakeregfile_128x64.sv,+period_ns=0.7092 $(1))

model-check-c0:
	@mkdir -p build/bench
	$(call GATED_MODEL_CHECK,+case=good) > build/bench/gated_good.log 2>&1
	grep -q 'BENCH PASS' build/bench/gated_good.log
	! $(call GATED_MODEL_CHECK,+case=moving_input +port=read) > build/bench/gated_moving_read.log 2>&1
	grep -q 'read inputs changed at .*(R1 grid)' build/bench/gated_moving_read.log
	! $(call GATED_MODEL_CHECK,+case=moving_input +port=write) > build/bench/gated_moving_write.log 2>&1
	grep -q 'write inputs changed at .*(R1 grid)' build/bench/gated_moving_write.log
	! $(call GATED_MODEL_CHECK,+case=late_gate +port=read) > build/bench/gated_late_read.log 2>&1
	grep -qE 'read (access|inputs) presented at .*\((R2 late gate|R3 lost access)\)' build/bench/gated_late_read.log
	! $(call GATED_MODEL_CHECK,+case=late_gate +port=write) > build/bench/gated_late_write.log 2>&1
	grep -qE 'write (access|inputs) presented at .*\((R2 late gate|R3 lost access)\)' build/bench/gated_late_write.log
	! $(call GATED_MODEL_CHECK,+case=shut_gate +port=read) > build/bench/gated_shut_read.log 2>&1
	grep -q 'read access presented at .*(R3 lost access)' build/bench/gated_shut_read.log
	! $(call GATED_MODEL_CHECK,+case=shut_gate +port=write) > build/bench/gated_shut_write.log 2>&1
	grep -q 'write access presented at .*(R3 lost access)' build/bench/gated_shut_write.log

# C0 timed at D0's period (run d0_measure_01): C0's RTL synthesized and
# placed at 625 ps with C0's settings and repair aimed at 625 ps, and C0's routed layout with its
# sign-off parasitics at SS, each as a slack histogram by unit and the worst
# paths of each unit
D0_MEASURE_DIR := build/d0_measure
D0_MEASURE_FLOW = NETLIST=$(D0_MEASURE_DIR)/synth/slider_decap.synth.v BUILD=$(D0_MEASURE_DIR)/pnr CORE_PERIOD_PS=$(D0_PERIOD_PS) \
  FLOW_SETTINGS=$(D0_MEASURE_DIR)/settings.tcl FLOW_HOOKS=$(FLOW_HOOKS_FILE) SDC=$(D0_SDC)
# $(call timing_profile,DATABASE,OUT_DIR,SETTINGS)
timing_profile = mkdir -p $(2) && PROFILE_DB=$(1) PROFILE_OUT=$(2) $(3) CORE_PERIOD_PS=$(D0_PERIOD_PS) SDC=$(D0_SDC) BUILD=$(2) \
  $(call place_and_route,scripts/timing_profile.tcl,$(2)/profile.log) > /dev/null

measure-c0-at-d0: $(C0_DESIGN) $(D0_SDC) $(C0_DIR)/final.def $(C0_SIGNOFF_DIR)/report.json
	mkdir -p $(D0_MEASURE_DIR)/pnr
	{ echo "# Generated by make: C0's layout settings, with repair aimed at D0's period"; \
	  cat $(C0_SETTINGS); echo "set b0_period $(D0_PERIOD_PS)"; } > $(D0_MEASURE_DIR)/settings.tcl
	CORE_PERIOD_PS=$(D0_PERIOD_PS) $(call synthesize,$(D0_MEASURE_DIR)/synth,$(C0_RTL_FILES)) > $(D0_MEASURE_DIR)/synth.log 2>&1
	$(D0_MEASURE_FLOW) $(call place_and_route,flow/floorplan.tcl,$(D0_MEASURE_DIR)/pnr/1_floorplan.log) > /dev/null
	$(D0_MEASURE_FLOW) $(call place_and_route,flow/place.tcl,$(D0_MEASURE_DIR)/pnr/2_place.log) > /dev/null
	$(call timing_profile,$(D0_MEASURE_DIR)/pnr/2_place.odb,$(D0_MEASURE_DIR)/placed,PROFILE_IDEAL=1)
	$(call timing_profile,$(C0_DIR)/final.odb,$(D0_MEASURE_DIR)/c0_routed,PROFILE_SPEF=$(C0_SIGNOFF_DIR)/parasitics/SS.spef)
	python3 scripts/timing_profile.py placed=$(D0_MEASURE_DIR)/placed routed=$(D0_MEASURE_DIR)/c0_routed \
	  | tee $(D0_MEASURE_DIR)/profile.rst

# Project checks of D0's layout, as for C0's

layout-check-d0: $(D0_DIR)/2_place.def
	python3 scripts/check_layout.py --floorplan $(D0_DIR)/1_floorplan.def --placed $(D0_DIR)/2_place.def \
	  --chains $(D0_DIR)/2_scan_chains.txt --spares-on-chains

# D0's routing stage leaves the hold ends that detailed routing took below
# the margin to the repair stage, which mends them on the extracted wires, so
# only the repair stage's timing counts, as sign-off reads it too
route-check-d0: $(D0_DIR)/5_repair.def
	python3 scripts/check_route.py $(D0_DIR)/reports/4_route.txt --no-timing
	python3 scripts/check_route.py $(D0_DIR)/reports/5_repair.txt --electrical
	! python3 scripts/check_route.py tests/cases/bad_route_summary_signoff.txt --pending /dev/null --electrical \
	  > build/checks_bad_route_signoff.log 2>&1
	grep -q '^FAIL     route_signoff_hold_func_ff_ps' build/checks_bad_route_signoff.log

scan-shift-d0: $(D0_DIR)/final.def $(D0_DESIGN)
	@mkdir -p $(D0_DFT_DIR)
	python3 scripts/scan_shift.py --netlist $(D0_DIR)/final.v --chains $(D0_DIR)/scan_chains.txt \
	  --models $(D0_SRC_DIR)/tb/models --work $(D0_DFT_DIR)/scan_shift --simulate '$(call simulate_gates,{top},{sources})' \
	  --self-test 2>&1 | tee $(D0_DFT_DIR)/scan_shift.log

reset-check-d0: $(D0_NETLIST) $(D0_DIR)/final.def $(D0_DESIGN)
	@mkdir -p $(D0_DFT_DIR)
	python3 scripts/reset_check.py --netlist synth_d0=$(D0_NETLIST) --netlist final_d0=$(D0_DIR)/final.v \
	  --models $(D0_SRC_DIR)/tb/models --work $(D0_DFT_DIR)/reset_check \
	  --simulate '$(call simulate_gates,{top},{sources})' --self-test 2>&1 | tee $(D0_DFT_DIR)/reset_check.log

# Equivalence of D0's final netlist with its RTL, scan held off
equiv-d0: $(D0_DIR)/final.def $(D0_NETLIST)
	$(call prove_layout,build/equiv_d0,$(D0_DIR)/final.v,$(D0_RTL_FILES),$(D0_SYNTH_DIR)/stages)

spare-check-d0: $(D0_DIR)/final.spares.txt

$(D0_DIR)/final.spares.txt: $(D0_DIR)/final.def scripts/spare_cells.py flow/spare_fixes.txt
	$(call spare_table,$<,$@,$(D0_DIR)/reports/spares.txt,--chains $(D0_DIR)/scan_chains.txt --no-misses $(SRAM_LEFS) --macro-outline 1.0)

decap-check-d0: $(D0_DIR)/final.def
	python3 scripts/decap_map.py --def $< --report $(D0_DIR)/reports/4_route_decap.txt $(SPARE_LEFS) \
	  $(foreach macro,$(call design_field,macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef) --out $(D0_DIR)/reports/decap_map.png

hold-classes-d0: $(D0_DIR)/final.def
	HOLD_DB=$(D0_DIR)/final.odb HOLD_OUT=$(D0_DIR)/reports \
	  $(call place_and_route,scripts/hold_classes.tcl,$(D0_DIR)/reports/hold_classes.log)

# Whole sign-off of D0, then the project's own checks of it
signoff-d0: gds-d0 d0-synth
	signoff run $(D0_SIGNOFF_CONFIG) -j $(THREADS) $(RECORD)
	python3 scripts/ir_map.py build/signoff/slider_decap_d0/ir/VDD.voltage.csv --out $(D0_DIR)/reports/ir_vdd.png
	python3 scripts/ir_map.py build/signoff/slider_decap_d0/ir/VSS.voltage.csv --ground --out $(D0_DIR)/reports/ir_vss.png
	$(MAKE) gate-checks-d0 d0-bench equiv-d0-synth equiv-d0 layout-check-d0 route-check-d0 scan-shift-d0 reset-check-d0 \
	  spare-check-d0 decap-check-d0 timing-correlation-d0 power-d0 current-step-d0 abstract-check-d0 port-timing-d0 \
	  slvt-check-d0

power-d0: $(D0_DESIGN)
	$(call power_record,build/power_d0,$(D0_DESIGN),$(D0_DIR)/final.v,$(D0_SIGNOFF_DIR),$(D0_SRC_DIR)/gated_models,--gated,\
	  --plusargs '+test=workload +period_ns=0.625',--core-period-ns 0.625)

# The patched bench on D0's RTL with the buffer's gate checks bound in
D0_GATE_CHECK_FILES = $(D0_RTL_FILES) $(D0_SRC_DIR)/gated_models/*.sv $(D0_SRC_DIR)/tb/decap_model_pkg.sv \
  $(D0_SRC_DIR)/tb/slider_decap_tb.sv tests/c0_buffer_checks.sv

gate-checks-d0: $(D0_DESIGN)
	@mkdir -p build/bench
	for run in "+test=traffic" "+test=random +seed=4"; do \
	  $(call simulate,slider_decap_tb,1,$(D0_GATE_CHECK_FILES),$$run +period_ns=0.625) > build/bench/gate_checks_d0.log 2>&1 \
	    || { grep -m 3 'BENCH FAIL' build/bench/gate_checks_d0.log; exit 1; }; \
	  grep -q 'BENCH PASS' build/bench/gate_checks_d0.log || exit 1; \
	done

signoff-function-d0: $(D0_DESIGN)
	signoff run $(D0_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_function_d0

# D0's final layout timed as sign-off does, against D0's sign-off tables,
# held to 1 ps on the worst 100 setup ends at SS and hold ends at FF. Port
# paths over it stand as the open item of signoff/pending lists them, and
# other ends only where its ends row names them. Without those rows the
# same tables must fail, and so must a row that names an end within 1 ps.
D0_CORRELATION_DIR := build/correlation_d0

timing-correlation-d0: $(D0_DIR)/final.def $(D0_SIGNOFF_DIR)/report.json
	@mkdir -p $(D0_CORRELATION_DIR)
	$(D0_FLOW) SDC=$(D0_SDC) CORRELATION_STYLE=signoff CORRELATION_DB=$(D0_DIR)/final.odb CORRELATION_OUT=$(D0_CORRELATION_DIR)/signoff \
	  CORRELATION_THREADS=$(CHECK_THREADS) $(call place_and_route,scripts/timing_correlation.tcl,$(D0_CORRELATION_DIR)/signoff.log)
	python3 scripts/timing_correlation.py $(D0_CORRELATION_DIR)/signoff $(D0_SIGNOFF_DIR)/timing --title "D0 timed as sign-off"
	python3 scripts/timing_correlation.py $(D0_CORRELATION_DIR)/signoff $(D0_SIGNOFF_DIR)/timing --summary \
	  --lists func:setup,func:hold,shift:hold --limit-ps 1.0 --pending signoff/pending --key timing_correlation_d0 \
	  --title "D0 timed as sign-off, held to 1 ps, port paths as listed"
	! python3 scripts/timing_correlation.py $(D0_CORRELATION_DIR)/signoff $(D0_SIGNOFF_DIR)/timing --summary \
	  --lists func:setup,func:hold,shift:hold --limit-ps 1.0 --pending /dev/null --key timing_correlation_d0 \
	  > build/checks_bad_correlation_d0.log 2>&1
	! python3 scripts/timing_correlation.py $(D0_CORRELATION_DIR)/signoff $(D0_SIGNOFF_DIR)/timing --summary \
	  --lists func:setup,func:hold,shift:hold --limit-ps 1.0 --pending tests/cases/bad_correlation_ends_pending \
	  --key timing_correlation_d0 > build/checks_bad_correlation_ends_d0.log 2>&1
	grep -q 'timing_correlation_d0_ends is listed .* but no end that it names is over' build/checks_bad_correlation_ends_d0.log

# Supply current by core cycle at the start of traffic (review finding 71).
# One gate-level run of D0's routed netlist over the first beats of the
# workload, with the typical parasitics of D0's sign-off run, gives the current
# of each cycle, and the step's charge is held against the decap placed. The
# bad cases give parasitics of one net only and phases without traffic, and
# each must fail.
.PHONY: current-step-d0

CURRENT_STEP_DIR := build/current_step/d0
CURRENT_STEP_SETTINGS = --netlist $(D0_DIR)/final.v --instances $(D0_SIGNOFF_DIR)/power/instances.tsv \
  --def $(D0_DIR)/final.def --decap-report $(D0_DIR)/reports/4_route_decap.txt --capacitance flow/cell_capacitance.csv \
  --design $(D0_DESIGN) --models $(D0_SRC_DIR)/gated_models --plusargs '+test=workload +period_ns=0.625' \
  --core-period-ns 0.625 --simulate '$(call simulate_gates,{top},{sources} {plusargs})' \
  --route '$(call place_and_route,{script},{log})'

# The power reports are checks, not layout stages, so they take the checks' threads
current-step-d0: private THREADS := $(CHECK_THREADS)

current-step-d0: $(D0_DESIGN)
	python3 scripts/power_duty.py --design $(D0_DESIGN) --models $(D0_SRC_DIR)/gated_models --gated \
	  --plusargs '+test=workload +period_ns=0.625' --simulate '$(call simulate,{top},1,{sources},{plusargs})' \
	  --work $(CURRENT_STEP_DIR)/duty
	python3 scripts/current_step.py $(CURRENT_STEP_SETTINGS) --spef $(D0_SIGNOFF_DIR)/parasitics/TT.spef \
	  --duty $(CURRENT_STEP_DIR)/duty/duty.json --work $(CURRENT_STEP_DIR) | tee $(CURRENT_STEP_DIR)/current_step.txt
	! python3 scripts/current_step.py $(CURRENT_STEP_SETTINGS) --spef tests/cases/bad_current_step.spef \
	  --duty $(CURRENT_STEP_DIR)/duty/duty.json --work $(CURRENT_STEP_DIR)/bad_spef > $(CURRENT_STEP_DIR)/bad_spef.log 2>&1
	grep -q '^FAIL  parasitics: .* with loads' $(CURRENT_STEP_DIR)/bad_spef.log
	! python3 scripts/current_step.py $(CURRENT_STEP_SETTINGS) --spef $(D0_SIGNOFF_DIR)/parasitics/TT.spef \
	  --duty tests/cases/bad_current_step_duty.json --work $(CURRENT_STEP_DIR)/bad_window > $(CURRENT_STEP_DIR)/bad_window.log 2>&1
	grep -q '^FAIL  empty window' $(CURRENT_STEP_DIR)/bad_window.log

# The extra bench of D0: first-copy latency, table writes and core resets in
# mid-traffic, and C0's mutant 12
include tests/d0_bench.mk

# Hand-off views of A0: abstract, netlist, parasitics, functional constraints,
# and a timing model for each corner, each corner in a session of its own, and
# the scan-shift constraints in a third
VIEW_DIR := build/views
VIEW_SCRIPTS = flow/config.tcl flow/views.tcl

views: $(VIEW_DIR)/slider_decap.fast.lib $(VIEW_DIR)/slider_decap.shift.sdc

$(VIEW_DIR)/views.sha256: $(PNR_DIR)/final.def FORCE
	$(call hash_inputs,$(PNR_DIR)/final.odb $(SDC_FILES) $(VIEW_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(VIEW_DIR)/slider_decap.slow.lib: $(VIEW_DIR)/views.sha256
	VIEW_CORNER=slow $(call place_and_route,flow/views.tcl,$(VIEW_DIR)/views_slow.log)

$(VIEW_DIR)/slider_decap.fast.lib: $(VIEW_DIR)/slider_decap.slow.lib
	VIEW_CORNER=fast $(call place_and_route,flow/views.tcl,$(VIEW_DIR)/views_fast.log)

$(VIEW_DIR)/slider_decap.shift.sdc: $(VIEW_DIR)/views.sha256
	VIEW_MODE=shift $(call place_and_route,flow/views.tcl,$(VIEW_DIR)/views_shift.log)

# The same views of B0, at its period
B0_VIEW_DIR := build/views_b0

views-b0: $(B0_VIEW_DIR)/slider_decap.fast.lib $(B0_VIEW_DIR)/slider_decap.shift.sdc

$(B0_VIEW_DIR)/views.sha256: $(B0_DIR)/final.def FORCE
	$(call hash_inputs,$(B0_DIR)/final.odb $(SDC_FILES) $(B0_SDC_FILE) $(VIEW_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(B0_VIEW_DIR)/slider_decap.slow.lib: $(B0_VIEW_DIR)/views.sha256
	BUILD=$(B0_DIR) VIEW_DIR=$(B0_VIEW_DIR) CORE_PERIOD_PS=$(B0_PERIOD_PS) EXTRA_SDC=$(B0_SDC_FILE) VIEW_CORNER=slow \
	  $(call place_and_route,flow/views.tcl,$(B0_VIEW_DIR)/views_slow.log)

$(B0_VIEW_DIR)/slider_decap.fast.lib: $(B0_VIEW_DIR)/slider_decap.slow.lib
	BUILD=$(B0_DIR) VIEW_DIR=$(B0_VIEW_DIR) CORE_PERIOD_PS=$(B0_PERIOD_PS) EXTRA_SDC=$(B0_SDC_FILE) VIEW_CORNER=fast \
	  $(call place_and_route,flow/views.tcl,$(B0_VIEW_DIR)/views_fast.log)

$(B0_VIEW_DIR)/slider_decap.shift.sdc: $(B0_VIEW_DIR)/views.sha256
	BUILD=$(B0_DIR) VIEW_DIR=$(B0_VIEW_DIR) VIEW_MODE=shift \
	  $(call place_and_route,flow/views.tcl,$(B0_VIEW_DIR)/views_shift.log)

# The same views of A1 at A0's period and of B1 at B0's
A1_VIEW_DIR := build/views_a1
B1_VIEW_DIR := build/views_b1

views-a1: $(A1_VIEW_DIR)/slider_decap.fast.lib $(A1_VIEW_DIR)/slider_decap.shift.sdc

$(A1_VIEW_DIR)/views.sha256: $(A1_DIR)/final.def FORCE
	$(call hash_inputs,$(A1_DIR)/final.odb $(SDC_FILES) $(VIEW_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(A1_VIEW_DIR)/slider_decap.slow.lib: $(A1_VIEW_DIR)/views.sha256
	BUILD=$(A1_DIR) VIEW_DIR=$(A1_VIEW_DIR) VIEW_CORNER=slow \
	  $(call place_and_route,flow/views.tcl,$(A1_VIEW_DIR)/views_slow.log)

$(A1_VIEW_DIR)/slider_decap.fast.lib: $(A1_VIEW_DIR)/slider_decap.slow.lib
	BUILD=$(A1_DIR) VIEW_DIR=$(A1_VIEW_DIR) VIEW_CORNER=fast \
	  $(call place_and_route,flow/views.tcl,$(A1_VIEW_DIR)/views_fast.log)

$(A1_VIEW_DIR)/slider_decap.shift.sdc: $(A1_VIEW_DIR)/views.sha256
	BUILD=$(A1_DIR) VIEW_DIR=$(A1_VIEW_DIR) VIEW_MODE=shift \
	  $(call place_and_route,flow/views.tcl,$(A1_VIEW_DIR)/views_shift.log)

views-b1: $(B1_VIEW_DIR)/slider_decap.fast.lib $(B1_VIEW_DIR)/slider_decap.shift.sdc

$(B1_VIEW_DIR)/views.sha256: $(B1_DIR)/final.def FORCE
	$(call hash_inputs,$(B1_DIR)/final.odb $(SDC_FILES) $(B0_SDC_FILE) $(VIEW_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(B1_VIEW_DIR)/slider_decap.slow.lib: $(B1_VIEW_DIR)/views.sha256
	BUILD=$(B1_DIR) VIEW_DIR=$(B1_VIEW_DIR) CORE_PERIOD_PS=$(B0_PERIOD_PS) EXTRA_SDC=$(B0_SDC_FILE) VIEW_CORNER=slow \
	  $(call place_and_route,flow/views.tcl,$(B1_VIEW_DIR)/views_slow.log)

$(B1_VIEW_DIR)/slider_decap.fast.lib: $(B1_VIEW_DIR)/slider_decap.slow.lib
	BUILD=$(B1_DIR) VIEW_DIR=$(B1_VIEW_DIR) CORE_PERIOD_PS=$(B0_PERIOD_PS) EXTRA_SDC=$(B0_SDC_FILE) VIEW_CORNER=fast \
	  $(call place_and_route,flow/views.tcl,$(B1_VIEW_DIR)/views_fast.log)

$(B1_VIEW_DIR)/slider_decap.shift.sdc: $(B1_VIEW_DIR)/views.sha256
	BUILD=$(B1_DIR) VIEW_DIR=$(B1_VIEW_DIR) VIEW_MODE=shift \
	  $(call place_and_route,flow/views.tcl,$(B1_VIEW_DIR)/views_shift.log)

# The same views of C0, at B0's period
C0_VIEW_DIR := build/views_c0

views-c0: $(C0_VIEW_DIR)/slider_decap.fast.lib $(C0_VIEW_DIR)/slider_decap.shift.sdc

$(C0_VIEW_DIR)/views.sha256: $(C0_DIR)/final.def FORCE
	$(call hash_inputs,$(C0_DIR)/final.odb $(SDC_FILES) $(B0_SDC_FILE) $(VIEW_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(C0_VIEW_DIR)/slider_decap.slow.lib: $(C0_VIEW_DIR)/views.sha256
	BUILD=$(C0_DIR) VIEW_DIR=$(C0_VIEW_DIR) CORE_PERIOD_PS=$(B0_PERIOD_PS) EXTRA_SDC=$(B0_SDC_FILE) VIEW_CORNER=slow \
	  $(call place_and_route,flow/views.tcl,$(C0_VIEW_DIR)/views_slow.log)

$(C0_VIEW_DIR)/slider_decap.fast.lib: $(C0_VIEW_DIR)/slider_decap.slow.lib
	BUILD=$(C0_DIR) VIEW_DIR=$(C0_VIEW_DIR) CORE_PERIOD_PS=$(B0_PERIOD_PS) EXTRA_SDC=$(B0_SDC_FILE) VIEW_CORNER=fast \
	  $(call place_and_route,flow/views.tcl,$(C0_VIEW_DIR)/views_fast.log)

$(C0_VIEW_DIR)/slider_decap.shift.sdc: $(C0_VIEW_DIR)/views.sha256
	BUILD=$(C0_DIR) VIEW_DIR=$(C0_VIEW_DIR) VIEW_MODE=shift \
	  $(call place_and_route,flow/views.tcl,$(C0_VIEW_DIR)/views_shift.log)

# The same views of D0, at its period
D0_VIEW_DIR := build/views_d0

views-d0: $(D0_VIEW_DIR)/slider_decap.fast.lib $(D0_VIEW_DIR)/slider_decap.shift.sdc

$(D0_VIEW_DIR)/views.sha256: $(D0_DIR)/final.def FORCE
	$(call hash_inputs,$(D0_DIR)/final.odb $(SDC_FILES) $(D0_SDC_FILE) $(VIEW_SCRIPTS),THREADS=$(THREADS),$(place_and_route_version))

$(D0_VIEW_DIR)/slider_decap.slow.lib: $(D0_VIEW_DIR)/views.sha256
	BUILD=$(D0_DIR) VIEW_DIR=$(D0_VIEW_DIR) CORE_PERIOD_PS=$(D0_PERIOD_PS) EXTRA_SDC=$(D0_SDC_FILE) VIEW_CORNER=slow \
	  $(call place_and_route,flow/views.tcl,$(D0_VIEW_DIR)/views_slow.log)

$(D0_VIEW_DIR)/slider_decap.fast.lib: $(D0_VIEW_DIR)/slider_decap.slow.lib
	BUILD=$(D0_DIR) VIEW_DIR=$(D0_VIEW_DIR) CORE_PERIOD_PS=$(D0_PERIOD_PS) EXTRA_SDC=$(D0_SDC_FILE) VIEW_CORNER=fast \
	  $(call place_and_route,flow/views.tcl,$(D0_VIEW_DIR)/views_fast.log)

$(D0_VIEW_DIR)/slider_decap.shift.sdc: $(D0_VIEW_DIR)/views.sha256
	BUILD=$(D0_DIR) VIEW_DIR=$(D0_VIEW_DIR) VIEW_MODE=shift \
	  $(call place_and_route,flow/views.tcl,$(D0_VIEW_DIR)/views_shift.log)

# Pin tables of every revision from its routed DEF, held to the pin order of
# the specification and the later revisions' to A0's, and the bad case with
# two pins swapped that must fail
PIN_TABLES := $(foreach dir,$(PNR_DIR) $(B0_DIR) $(A1_DIR) $(B1_DIR) $(C0_DIR) $(D0_DIR),$(dir)/final.pins.txt)

pin-table: $(PIN_TABLES)
	python3 scripts/pin_table.py check $^
	! python3 scripts/pin_table.py check tests/cases/bad_pin_table.txt > build/checks_bad_pins.log 2>&1

$(PIN_TABLES): %/final.pins.txt: %/final.def scripts/pin_table.py
	python3 scripts/pin_table.py write $< $@

# Each SDC view read back alone on its revision's netlist, with no source line,
# no path into /opt and no warning, and the bad case that must fail
SDC_VIEWS = $(foreach dir,$(VIEW_DIR) $(B0_VIEW_DIR) $(A1_VIEW_DIR) $(B1_VIEW_DIR) $(C0_VIEW_DIR) $(D0_VIEW_DIR),$(dir)/slider_decap.func.sdc $(dir)/slider_decap.shift.sdc)

sdc-check: views views-b0 views-a1 views-b1 views-c0 views-d0
	for sdc in $(SDC_VIEWS); do \
	  rm -f $${sdc%.sdc}_read.log; \
	  VIEW_SDC=$$sdc NETLIST=$$(dirname $$sdc)/slider_decap.v \
	    $(call place_and_route,flow/read_sdc_view.tcl,$${sdc%.sdc}_read.log) > /dev/null; \
	  python3 scripts/check_sdc_view.py $$sdc $${sdc%.sdc}_read.log || exit 1; \
	done
	VIEW_SDC=tests/cases/bad_view.sdc NETLIST=$(VIEW_DIR)/slider_decap.v \
	  $(call place_and_route,flow/read_sdc_view.tcl,build/checks_bad_sdc_read.log) > /dev/null 2>&1 || true
	! python3 scripts/check_sdc_view.py tests/cases/bad_view.sdc build/checks_bad_sdc_read.log > build/checks_bad_sdc.log 2>&1

# Drop-in of C0: its abstract against B0's where the chip sees it (outline,
# pins, routing blockages), with a copy of B0's that has one pin moved as
# the bad case that must fail
abstract-check-c0: $(C0_DIR)/reports/abstract.txt

$(C0_DIR)/reports/abstract.txt: $(B0_VIEW_DIR)/slider_decap.fast.lib $(C0_VIEW_DIR)/slider_decap.fast.lib scripts/abstract_compare.py
	python3 scripts/abstract_compare.py $(B0_VIEW_DIR)/slider_decap.lef $(C0_VIEW_DIR)/slider_decap.lef > $@.new
	sed '0,/^        RECT  260.352 0 260.376 0.5 ;/s//        RECT  260.544 0 260.568 0.5 ;/' $(B0_VIEW_DIR)/slider_decap.lef \
	  > build/checks_bad_abstract.lef
	! python3 scripts/abstract_compare.py $(B0_VIEW_DIR)/slider_decap.lef build/checks_bad_abstract.lef \
	  > build/checks_bad_abstract.log 2>&1
	grep -q '^FAIL    pin ahb_haddr\[0\] has other shapes' build/checks_bad_abstract.log
	mv $@.new $@
	cat $@

# C0's timing model at the ports against B1's, corner by corner, and the bad
# case of a model with no arc in common that must fail
port-timing-c0: $(C0_DIR)/reports/port_timing.slow.txt $(C0_DIR)/reports/port_timing.fast.txt

$(C0_DIR)/reports/port_timing.%.txt: $(B1_VIEW_DIR)/slider_decap.fast.lib $(C0_VIEW_DIR)/slider_decap.fast.lib \
    scripts/port_timing_compare.py
	python3 scripts/port_timing_compare.py $(B1_VIEW_DIR)/slider_decap.$*.lib $(C0_VIEW_DIR)/slider_decap.$*.lib --report $@.new
	! python3 scripts/port_timing_compare.py $(B1_VIEW_DIR)/slider_decap.$*.lib tests/cases/bad_port_timing.lib \
	  > build/checks_bad_port_timing.log 2>&1
	grep -q '^FAIL' build/checks_bad_port_timing.log
	mv $@.new $@

# Drop-in of D0: its abstract against C0's, and its timing model at the
# ports against C0's, corner by corner, with the bad cases of C0's checks
abstract-check-d0: $(D0_DIR)/reports/abstract.txt

$(D0_DIR)/reports/abstract.txt: $(C0_VIEW_DIR)/slider_decap.fast.lib $(D0_VIEW_DIR)/slider_decap.fast.lib scripts/abstract_compare.py
	python3 scripts/abstract_compare.py $(C0_VIEW_DIR)/slider_decap.lef $(D0_VIEW_DIR)/slider_decap.lef > $@.new
	sed '0,/^        RECT  260.352 0 260.376 0.5 ;/s//        RECT  260.544 0 260.568 0.5 ;/' $(C0_VIEW_DIR)/slider_decap.lef \
	  > build/checks_bad_abstract_d0.lef
	! python3 scripts/abstract_compare.py $(C0_VIEW_DIR)/slider_decap.lef build/checks_bad_abstract_d0.lef \
	  > build/checks_bad_abstract_d0.log 2>&1
	grep -q '^FAIL    pin ahb_haddr\[0\] has other shapes' build/checks_bad_abstract_d0.log
	mv $@.new $@
	cat $@

port-timing-d0: $(D0_DIR)/reports/port_timing.slow.txt $(D0_DIR)/reports/port_timing.fast.txt

$(D0_DIR)/reports/port_timing.%.txt: $(C0_VIEW_DIR)/slider_decap.fast.lib $(D0_VIEW_DIR)/slider_decap.fast.lib \
    scripts/port_timing_compare.py
	python3 scripts/port_timing_compare.py $(C0_VIEW_DIR)/slider_decap.$*.lib $(D0_VIEW_DIR)/slider_decap.$*.lib --report $@.new
	! python3 scripts/port_timing_compare.py $(C0_VIEW_DIR)/slider_decap.$*.lib tests/cases/bad_port_timing.lib \
	  > build/checks_bad_port_timing_d0.log 2>&1
	grep -q '^FAIL' build/checks_bad_port_timing_d0.log
	mv $@.new $@

# Hand-off sets
# Each revision's set is copied into a folder of its own, with a manifest that
# gives every file's size, hash and the target that builds it. Copies, not
# links, so that a set can be packed and sent as it is. B0 keeps A0's scan
# chains, and A1 and B1 carry the chains that their fix left. A1 and B1 also
# carry the fix's patches and stage script under their own names, which the
# manifest gives with the target that reads them.
HANDOFF_DIR := build/handoff
HANDOFF_VIEWS := lef slow.lib fast.lib v spef func.sdc shift.sdc

# $(call handoff_set,REVISION,LAYOUT_DIR,VIEW_DIR,LAYOUT_TARGET,GDS_TARGET,VIEWS_TARGET,SPARES_TARGET,CHAINS_DIR,CHAINS_TARGET[,SOURCE=TARGET ...])
define handoff_set
rm -rf $(HANDOFF_DIR)/$(1)
mkdir -p $(HANDOFF_DIR)/$(1)
cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/slider_decap.gds
cp $(2)/final.odb $(HANDOFF_DIR)/$(1)/slider_decap.odb
cp $(2)/final.def $(HANDOFF_DIR)/$(1)/slider_decap.def
cp $(2)/final.pins.txt $(HANDOFF_DIR)/$(1)/slider_decap.pins.txt
cp $(8)/scan_chains.txt $(HANDOFF_DIR)/$(1)/slider_decap.scan_chains.txt
cp $(2)/final.spares.txt $(HANDOFF_DIR)/$(1)/slider_decap.spares.txt
cp $(addprefix $(3)/slider_decap.,$(HANDOFF_VIEWS)) $(foreach source,$(10),$(firstword $(subst =, ,$(source)))) $(HANDOFF_DIR)/$(1)/
python3 scripts/handoff_manifest.py $(HANDOFF_DIR)/$(1) slider_decap.gds=$(5) slider_decap.odb=$(4) slider_decap.def=$(4) \
  slider_decap.pins.txt=pin-table slider_decap.scan_chains.txt=$(9) slider_decap.spares.txt=$(7) \
  $(foreach view,$(HANDOFF_VIEWS),slider_decap.$(view)=$(6)) $(notdir $(10))
endef

# $(call fix_sources,LAYOUT_TARGET)
fix_sources = eco/rtl.patch=a1-src $(addsuffix =a1-src,$(wildcard eco/bench.patch)) flow/metal_fix.tcl=$(1) \
  scripts/metal_fix_plan.py=$(1) scripts/layer_changes.py=$(1)

handoff: gds views gds-b0 views-b0 gds-a1 views-a1 gds-b1 views-b1 gds-c0 views-c0 gds-d0 views-d0 pin-table sdc-check \
  spare-check spare-check-b0 spare-check-a1 spare-check-b1 spare-check-c0 spare-check-d0 masks-a1 masks-b1 abstract-check-c0 \
  port-timing-c0 abstract-check-d0 port-timing-d0
	$(call handoff_set,a0,$(PNR_DIR),$(VIEW_DIR),finish,gds,views,spare-check,$(PNR_DIR),cts)
	$(call handoff_set,b0,$(B0_DIR),$(B0_VIEW_DIR),eco,gds-b0,views-b0,spare-check-b0,$(PNR_DIR),cts)
	$(call handoff_set,a1,$(A1_DIR),$(A1_VIEW_DIR),a1,gds-a1,views-a1,spare-check-a1,$(A1_DIR),a1,$(call fix_sources,a1) $(A1_DIR)/reports/masks.txt=masks-a1)
	$(call handoff_set,b1,$(B1_DIR),$(B1_VIEW_DIR),b1,gds-b1,views-b1,spare-check-b1,$(B1_DIR),b1,$(call fix_sources,b1) $(B1_DIR)/reports/masks.txt=masks-b1)
	$(call handoff_set,c0,$(C0_DIR),$(C0_VIEW_DIR),c0,gds-c0,views-c0,spare-check-c0,$(C0_DIR),c0-cts,eco/rtl.patch=c0-src \
	  eco/c0_power.patch=c0-src $(C0_GATED_MODEL)=c0-src $(C0_DIR)/reports/abstract.txt=abstract-check-c0 \
	  $(C0_DIR)/reports/port_timing.slow.txt=port-timing-c0 $(C0_DIR)/reports/port_timing.fast.txt=port-timing-c0)
	$(call handoff_set,d0,$(D0_DIR),$(D0_VIEW_DIR),d0,gds-d0,views-d0,spare-check-d0,$(D0_DIR),d0-cts,eco/rtl.patch=d0-src \
	  eco/c0_power.patch=d0-src eco/d0_speed.patch=d0-src $(C0_GATED_MODEL)=d0-src $(D0_DIR)/reports/abstract.txt=abstract-check-d0 \
	  $(D0_DIR)/reports/port_timing.slow.txt=port-timing-d0 $(D0_DIR)/reports/port_timing.fast.txt=port-timing-d0)

# Spare cells of each revision: the table from its routed DEF, the checks of
# ties, loads, reach, units, share and the likely fixes' gates within reach,
# and two bad cases that must fail. The first has an open input, a loaded
# output and a fix whose gates are missing, and must fail on all three. In
# the second a fix has wired two spares and lists only one of them as used,
# so the other must fail the tie check while the listed one passes as used.
# A1 and B1 list the spares that their fix took in reports/used_spares.txt.
SPARE_LEFS := $(foreach flavour,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SRAM_LEFS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef)

# $(call spare_table,DEF,TABLE,SUMMARY[,OPTIONS])
define spare_table
python3 scripts/spare_cells.py $(1) $(SPARE_LEFS) --fixes flow/spare_fixes.txt $(4) --table $(2).new --summary $(3) && mv $(2).new $(2)
endef

spare-check: $(PNR_DIR)/final.spares.txt
	! python3 scripts/spare_cells.py tests/cases/bad_spares.def $(SPARE_LEFS) --fixes tests/cases/bad_spare_fixes.txt > build/checks_bad_spares.log 2>&1
	grep -q '^FAIL  a ' build/checks_bad_spares.log && grep -q '^FAIL  b ' build/checks_bad_spares.log && grep -q '^FAIL  h ' build/checks_bad_spares.log
	! python3 scripts/spare_cells.py tests/cases/bad_used_spares.def $(SPARE_LEFS) --used tests/cases/bad_used_spares.txt \
	  > build/checks_bad_used_spares.log 2>&1
	grep -q '^FAIL  a ' build/checks_bad_used_spares.log && grep -q 'spare_c00_nand2_0 A on fix_select' build/checks_bad_used_spares.log
	grep -q '^PASS  b ' build/checks_bad_used_spares.log && grep -q '^PASS  i .* spare_c00_inv_0$$' build/checks_bad_used_spares.log

spare-check-b0: $(B0_DIR)/final.spares.txt

spare-check-a1: $(A1_DIR)/final.spares.txt

spare-check-b1: $(B1_DIR)/final.spares.txt

$(PNR_DIR)/final.spares.txt $(B0_DIR)/final.spares.txt: %/final.spares.txt: %/final.def scripts/spare_cells.py flow/spare_fixes.txt
	$(call spare_table,$<,$@,$*/reports/spares.txt)

$(A1_DIR)/final.spares.txt $(B1_DIR)/final.spares.txt: %/final.spares.txt: %/final.def scripts/spare_cells.py flow/spare_fixes.txt
	$(call spare_table,$<,$@,$*/reports/spares.txt,--used $*/reports/used_spares.txt)

# Quiet capacitance and leakage of the cells of A0's layout at each corner,
# simulated, for the decap stage. The table is committed, and this target
# writes it anew by hand only, since the routing stage reads it.
cell-capacitance:
	python3 scripts/cell_capacitance.py --def $(PNR_DIR)/final.def --output flow/cell_capacitance.csv \
	  --work build/cell_capacitance

# Decap of A0 by tile against its derived need, with its map, and the bad
# case with one tile short that must fail
decap-check: $(PNR_DIR)/final.def
	python3 scripts/decap_map.py --def $< --report $(PNR_DIR)/reports/4_route_decap.txt $(SPARE_LEFS) \
	  $(foreach macro,$(call design_field,macros),--lef $(PLATFORM_DIR)/lef/$(macro).lef) --out $(PNR_DIR)/reports/decap_map.png
	! python3 scripts/decap_map.py --def $< --report tests/cases/bad_decap_report.txt > build/checks_bad_decap.log 2>&1
	grep -q 'tiles short of their decap need' build/checks_bad_decap.log

# Hold cells of the routed layout by class, chain and cause
hold-classes: $(PNR_DIR)/final.def
	HOLD_DB=$(PNR_DIR)/final.odb HOLD_OUT=$(PNR_DIR)/reports \
	  $(call place_and_route,scripts/hold_classes.tcl,$(PNR_DIR)/reports/hold_classes.log)

# Constraints and taps before routing
early: $(PNR_DIR)/2_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $< --out build/signoff_early

early-synth: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $< --out build/signoff_early_synth

# The same for the other revisions, each into a folder of its own. C0 and D0
# run on their placed DEFs. B0, A1 and B1 are ECOs of routed databases and
# are never placed, so each runs on the synthesized netlist that its
# configuration names, where no tap is judged: A0's for B0, whose logic is
# frozen as A0's, and the patched RTL's for A1 and B1.
early-b0: $(NETLIST)
	signoff run $(B0_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $< --out build/signoff_early_b0

early-a1: $(A1_NETLIST)
	signoff run $(A1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $< --out build/signoff_early_a1

early-b1: $(A1_NETLIST)
	signoff run $(B1_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $< --out build/signoff_early_b1

early-c0: $(C0_DIR)/2_place.def
	signoff run $(C0_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $< --out build/signoff_early_c0

early-d0: $(D0_DIR)/2_place.def
	signoff run $(D0_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $< --out build/signoff_early_d0

# SLVT share of each revision's final DEF, at most 28% of cells. The bad
# cases must fail: a share over the cap, a statement that is no component,
# a DEF without cells and one without components.
SLVT_CHECK = python3 scripts/check_slvt.py $(addprefix --macro ,$(call design_field,macros)) --max-pct 28

slvt-check: $(PNR_DIR)/final.def
	$(SLVT_CHECK) --name A0 $<
	! $(SLVT_CHECK) tests/cases/bad_slvt_share.def > build/checks_bad_slvt_share.log 2>&1
	grep -q '^FAIL  slvt_share: 3 SLVT of 10 cells' build/checks_bad_slvt_share.log
	! $(SLVT_CHECK) tests/cases/bad_slvt_unparsed.def > build/checks_bad_slvt_unparsed.log 2>&1
	grep -q '^FAIL  slvt_share: unread statement' build/checks_bad_slvt_unparsed.log
	! $(SLVT_CHECK) tests/cases/bad_slvt_no_cells.def > build/checks_bad_slvt_no_cells.log 2>&1
	grep -q '^FAIL  slvt_share: no cells' build/checks_bad_slvt_no_cells.log
	! $(SLVT_CHECK) /dev/null > build/checks_bad_slvt_no_components.log 2>&1
	grep -q '^FAIL  slvt_share: .* has no COMPONENTS section' build/checks_bad_slvt_no_components.log

slvt-check-b0: $(B0_DIR)/final.def
	$(SLVT_CHECK) --name B0 $<

slvt-check-a1: $(A1_DIR)/final.def
	$(SLVT_CHECK) --name A1 $<

slvt-check-b1: $(B1_DIR)/final.def
	$(SLVT_CHECK) --name B1 $<

slvt-check-c0: $(C0_DIR)/final.def
	$(SLVT_CHECK) --name C0 $<

slvt-check-d0: $(D0_DIR)/final.def
	$(SLVT_CHECK) --name D0 $<

# Equivalence of the synthesized netlist with the RTL
equiv: $(NETLIST)
	$(call prove_equal,$(SYNTH_DIR))

# Testbench workload run
bench:
	@mkdir -p build/bench
	$(call simulate,$(BENCH_TOP),1,$(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES),$(BENCH_PLUSARGS)) 2>&1 | tee build/bench/workload.log

# Gate netlist of the layout
$(DFT_NETLIST): $(PNR_DIR)/$(DFT_STAGE).def
	@mkdir -p $(@D)
	$(call write_netlist,$(PNR_DIR)/$(DFT_STAGE).odb,$@)

# Scan shift through every chain, and a copy with two links swapped that must fail
scan-shift: $(DFT_NETLIST)
	python3 scripts/scan_shift.py --netlist $< --chains $(PNR_DIR)/scan_chains.txt --work $(DFT_DIR)/scan_shift \
	  --simulate '$(call simulate_gates,{top},{sources})' --self-test 2>&1 | tee $(DFT_DIR)/scan_shift.log

# Reset from unknown flops, synthesized and placed, and a copy without core reset that must fail
reset-check: $(NETLIST) $(DFT_NETLIST)
	python3 scripts/reset_check.py --netlist synth=$(NETLIST) --netlist $(DFT_STAGE)=$(DFT_NETLIST) \
	  --work $(DFT_DIR)/reset_check --simulate '$(call simulate_gates,{top},{sources})' --self-test 2>&1 \
	  | tee $(DFT_DIR)/reset_check.log

# Floorplan and scan targets held by the project's own check, which must also
# refuse the deliberate bad case
layout-check: $(PNR_DIR)/2_place.def
	python3 scripts/check_layout.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/2_place.def \
	  --chains $(PNR_DIR)/2_scan_chains.txt
	! python3 scripts/check_layout.py --floorplan tests/cases/bad_layout.def --placed tests/cases/bad_layout.def \
	  > build/checks_bad_layout.log 2>&1

# Routing held to zero overflow, router DRC and slack, and after the electrical
# repair to no slew, load or fanout violator, or to the project's own rows in
# signoff/pending; the deliberate bad case must fail with nothing pending
route-check: $(PNR_DIR)/5_repair.def
	python3 scripts/check_route.py $(PNR_DIR)/reports/4_route.txt
	python3 scripts/check_route.py $(PNR_DIR)/reports/5_repair.txt --electrical
	! python3 scripts/check_route.py tests/cases/bad_route_summary.txt --pending /dev/null --electrical \
	  > build/checks_bad_route.log 2>&1

# Legal placement and macros, supplies connected and every net routed with no
# short or rule violation, judged by the sign-off command on the final layout
layout-signoff: $(PNR_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only placement,macros,grid,routing --out build/signoff_layout

# Equivalence of the routed netlist with the RTL, scan held off. A miss passes
# only while signoff/pending lists it.
equiv-layout: $(PNR_DIR)/final.def
	$(call prove_layout,build/equiv_layout,$(PNR_DIR)/final.v,$(RTL_FILES)) || \
	  { grep -q '^equiv_layout ' signoff/pending && echo "PENDING equiv_layout: $$(grep '^equiv_layout ' signoff/pending)"; }

# The register file model's input check, on a copy clocked on the rising edge
# that must pass and one clocked on the falling edge that must fail on both
# ports
REGFILE_CHECK = $(call simulate,bad_regfile_clock_tb,1,tests/cases/bad_regfile_clock_tb.sv tb/models/fakeregfile_128x64.sv,$(1))

model-check:
	@mkdir -p build/bench
	$(call REGFILE_CHECK,+aligned) > build/bench/regfile_aligned.log 2>&1
	grep -q 'BENCH PASS' build/bench/regfile_aligned.log
	! $(call REGFILE_CHECK,) > build/bench/regfile_inverted.log 2>&1
	grep -q 'write inputs changed' build/bench/regfile_inverted.log
	grep -q 'read inputs changed' build/bench/regfile_inverted.log

# Testbench, coverage and mutants through the sign-off command
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_function

signoff-function-c0: $(C0_DESIGN)
	signoff run $(C0_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_function_c0

# Whole sign-off of every revision from a clean checkout: A0, B0 by its ECO
# on A0's routed database, then A1 and B1 by the fix in metal of A0 and of
# B0, each followed by the project's own checks of what the sign-off command
# does not measure. Each revision runs even when an earlier one fails, and the
# target fails if any does. The sign-off command holds the main figures to
# runs/signoff.csv, so after a change that moves them the run is made with
# RECORD=--record, which writes the file anew for commit.
RECORD ?=
REVISIONS := a0 b0 a1 b1 c0 d0

signoff:
	failed=; \
	for revision in $(REVISIONS); do $(MAKE) signoff-$$revision || failed="$$failed $$revision"; done; \
	for revision in $(REVISIONS); do \
	  echo "$${revision^^} sign-off and checks: $$([[ " $$failed " = *" $$revision "* ]] && echo FAILED || echo passed)"; \
	done; \
	[ -z "$$failed" ]

signoff-a0: gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(RECORD)
	python3 scripts/check_ir_b0.py build/signoff/slider_decap/report.json
	! python3 scripts/check_ir_b0.py tests/cases/bad_ir_report.json > build/checks_bad_ir.log 2>&1
	python3 scripts/ir_map.py build/signoff/slider_decap/ir/VDD.voltage.csv --out $(PNR_DIR)/reports/ir_vdd.png
	python3 scripts/ir_map.py build/signoff/slider_decap/ir/VSS.voltage.csv --ground --out $(PNR_DIR)/reports/ir_vss.png
	$(MAKE) layout-check route-check scan-shift reset-check equiv-layout spare-check decap-check slvt-check

# Continuous integration
# CI runs 'make test', which runs every check below, goes on after a failure
# and ends with a count of passed and failed checks. Checks marked + run in
# the background beside the layout flow, the sign-off command's, the
# simulations and the layout proofs with four threads each, so that the flow
# keeps its eight and its results stay the same. The sign-off command's
# layout checks take longest, so they start as soon as A0's last stage is
# done, and the A1, B1 and C0 work follows in the time that they take. D0's
# layout, on four threads of its own, runs in the background from the start
# beside A0's. C0's early sign-off run goes beside C0's layout, and D0's
# function checks start beside C0's routing. After that layout, a wait for
# D0's layout alone lets D0's early run start, and those of B0, A1 and B1 go
# with it, in the time that D0's function checks take. Once all of them are
# done, the masks of A1 and B1 are compared with their starts' beside D0's
# checks and every revision's views, and then the hand-off sets of the six
# revisions are built.
TEST_TARGETS = +signoff-function model-check synth d0-src +d0 +equiv floorplan place +early layout-check cts route repair route-check \
  finish +gds +layout-signoff +equiv-layout a1-src a1-synth +equiv-a1-synth a1 +equiv-a1 +gds-a1 spare-check decap-check slvt-check \
  scan-shift reset-check spare-check-a1 slvt-check-a1 +scan-shift-a1 +reset-check-a1 views eco eco-check slvt-check-b0 b1 \
  slvt-check-b1 +equiv-b1 +gds-b1 c0-src +signoff-function-c0 model-check-c0 gate-checks-c0 gate-checks-d0 d0-bench-c0 d0-bench \
  d0-bench-faults d0-bench-mutant12 c0-synth +equiv-c0-synth c0-floorplan c0-place +layout-check-c0 +early-c0 c0-cts \
  +signoff-function-d0 c0-route c0-repair +route-check-c0 timing-correlation-check c0 slvt-check-c0 :wait=d0 +early-d0 +early-b0 +early-a1 \
  +early-b1 +gds-c0 +equiv-c0 spare-check-b0 spare-check-b1 spare-check-c0 decap-check-c0 +scan-shift-b1 +reset-check-b1 +scan-shift-c0 \
  +reset-check-c0 +equiv-b0 +gds-b0 :wait +masks-a1 +masks-b1 +equiv-d0-synth +equiv-d0 +gds-d0 +scan-shift-d0 +reset-check-d0 \
  layout-check-d0 route-check-d0 spare-check-d0 decap-check-d0 slvt-check-d0 views-b0 views-a1 views-b1 views-c0 views-d0 pin-table \
  sdc-check abstract-check-c0 port-timing-c0 abstract-check-d0 port-timing-d0 :wait handoff

test:
	BACKGROUND_SETTINGS="SIGNOFF_THREADS=4 CHECK_THREADS=4" scripts/run_checks.sh $(TEST_TARGETS)

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(B0_DIR) $(DFT_DIR) $(B0_DFT_DIR) build/bench build/signoff build/signoff_early_synth $(HANDOFF_DIR) \
	  $(A1_SRC_DIR) $(A1_SYNTH_DIR) $(A1_DIR) $(B1_DIR) $(A1_DFT_DIR) $(B1_DFT_DIR)

FORCE:
