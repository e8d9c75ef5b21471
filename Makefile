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
ROUTE_SCRIPTS = flow/config.tcl flow/route.tcl flow/decap.tcl flow/cell_capacitance.csv
REPAIR_SCRIPTS = flow/config.tcl flow/repair.tcl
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
	$(MAKE) eco-check equiv-b0 scan-shift-b0 reset-check-b0 spare-check-b0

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
	$(MAKE) equiv-a1-synth equiv-a1 scan-shift-a1 reset-check-a1 spare-check-a1 masks-a1

signoff-b1: gds-b1 a1-synth
	signoff run $(B1_SIGNOFF_CONFIG) -j $(THREADS) $(RECORD)
	python3 scripts/ir_map.py build/signoff/slider_decap_b1/ir/VDD.voltage.csv --out $(B1_DIR)/reports/ir_vdd.png
	python3 scripts/ir_map.py build/signoff/slider_decap_b1/ir/VSS.voltage.csv --ground --out $(B1_DIR)/reports/ir_vss.png
	$(MAKE) equiv-a1-synth equiv-b1 scan-shift-b1 reset-check-b1 spare-check-b1 masks-b1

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

# Pin tables of every revision from its routed DEF, held to the pin order of
# the specification and the later revisions' to A0's, and the bad case with
# two pins swapped that must fail
PIN_TABLES := $(foreach dir,$(PNR_DIR) $(B0_DIR) $(A1_DIR) $(B1_DIR),$(dir)/final.pins.txt)

pin-table: $(PIN_TABLES)
	python3 scripts/pin_table.py check $^
	! python3 scripts/pin_table.py check tests/cases/bad_pin_table.txt > build/checks_bad_pins.log 2>&1

$(PIN_TABLES): %/final.pins.txt: %/final.def scripts/pin_table.py
	python3 scripts/pin_table.py write $< $@

# Each SDC view read back alone on its revision's netlist, with no source line,
# no path into /opt and no warning, and the bad case that must fail
SDC_VIEWS = $(foreach dir,$(VIEW_DIR) $(B0_VIEW_DIR) $(A1_VIEW_DIR) $(B1_VIEW_DIR),$(dir)/slider_decap.func.sdc $(dir)/slider_decap.shift.sdc)

sdc-check: views views-b0 views-a1 views-b1
	for sdc in $(SDC_VIEWS); do \
	  rm -f $${sdc%.sdc}_read.log; \
	  VIEW_SDC=$$sdc NETLIST=$$(dirname $$sdc)/slider_decap.v \
	    $(call place_and_route,flow/read_sdc_view.tcl,$${sdc%.sdc}_read.log) > /dev/null; \
	  python3 scripts/check_sdc_view.py $$sdc $${sdc%.sdc}_read.log || exit 1; \
	done
	VIEW_SDC=tests/cases/bad_view.sdc NETLIST=$(VIEW_DIR)/slider_decap.v \
	  $(call place_and_route,flow/read_sdc_view.tcl,build/checks_bad_sdc_read.log) > /dev/null 2>&1 || true
	! python3 scripts/check_sdc_view.py tests/cases/bad_view.sdc build/checks_bad_sdc_read.log > build/checks_bad_sdc.log 2>&1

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

handoff: gds views gds-b0 views-b0 gds-a1 views-a1 gds-b1 views-b1 pin-table sdc-check \
  spare-check spare-check-b0 spare-check-a1 spare-check-b1 masks-a1 masks-b1
	$(call handoff_set,a0,$(PNR_DIR),$(VIEW_DIR),finish,gds,views,spare-check,$(PNR_DIR),cts)
	$(call handoff_set,b0,$(B0_DIR),$(B0_VIEW_DIR),eco,gds-b0,views-b0,spare-check-b0,$(PNR_DIR),cts)
	$(call handoff_set,a1,$(A1_DIR),$(A1_VIEW_DIR),a1,gds-a1,views-a1,spare-check-a1,$(A1_DIR),a1,$(call fix_sources,a1) $(A1_DIR)/reports/masks.txt=masks-a1)
	$(call handoff_set,b1,$(B1_DIR),$(B1_VIEW_DIR),b1,gds-b1,views-b1,spare-check-b1,$(B1_DIR),b1,$(call fix_sources,b1) $(B1_DIR)/reports/masks.txt=masks-b1)

# Spare cells of each revision: the table from its routed DEF, the checks of
# ties, loads, reach, units, share and the likely fixes' gates within reach,
# and two bad cases that must fail. The first has an open input, a loaded
# output and a fix whose gates are missing, and must fail on all three. In
# the second a fix has wired two spares and lists only one of them as used,
# so the other must fail the tie check while the listed one passes as used.
# A1 and B1 list the spares that their fix took in reports/used_spares.txt.
SPARE_LEFS := $(foreach flavour,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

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

# Whole sign-off of every revision from a clean checkout: A0, B0 by its ECO
# on A0's routed database, then A1 and B1 by the fix in metal of A0 and of
# B0, each followed by the project's own checks of what the sign-off command
# does not measure. Each revision runs even when an earlier one fails, and the
# target fails if any does. The sign-off command holds the main figures to
# runs/signoff.csv, so after a change that moves them the run is made with
# RECORD=--record, which writes the file anew for commit.
RECORD ?=
REVISIONS := a0 b0 a1 b1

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
	$(MAKE) layout-check route-check scan-shift reset-check equiv-layout spare-check decap-check

# Continuous integration
# CI runs 'make test', which runs every check below, goes on after a failure
# and ends with a count of passed and failed checks. Checks marked + run in
# the background beside the layout flow, the sign-off command's, the
# simulations and the layout proofs with four threads each, so that the flow
# keeps its eight and its results stay the same. The sign-off command's
# layout checks take longest, so they start as soon as A0's last stage is
# done, and the A1 and B1 work follows in the time that they take. Once all
# of them are done, the masks of A1 and B1 are compared with their starts',
# and then the hand-off sets of the four revisions are built.
TEST_TARGETS = +signoff-function model-check synth +equiv floorplan place +early layout-check cts route repair route-check \
  finish +gds +layout-signoff +equiv-layout a1-src a1-synth +equiv-a1-synth a1 +equiv-a1 +gds-a1 spare-check decap-check scan-shift \
  reset-check spare-check-a1 +scan-shift-a1 +reset-check-a1 views eco eco-check b1 +equiv-b1 +gds-b1 spare-check-b0 spare-check-b1 \
  +scan-shift-b1 +reset-check-b1 +equiv-b0 +gds-b0 views-b0 views-a1 views-b1 pin-table sdc-check :wait +masks-a1 masks-b1 \
  :wait handoff

test:
	BACKGROUND_SETTINGS="SIGNOFF_THREADS=4 CHECK_THREADS=4" scripts/run_checks.sh $(TEST_TARGETS)

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(B0_DIR) $(DFT_DIR) $(B0_DFT_DIR) build/bench build/signoff build/signoff_early_synth $(HANDOFF_DIR) \
	  $(A1_SRC_DIR) $(A1_SYNTH_DIR) $(A1_DIR) $(B1_DIR) $(A1_DFT_DIR) $(B1_DFT_DIR)

FORCE:
