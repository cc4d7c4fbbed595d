# ==============================================================================
# PHYSICAL FLOW
# ==============================================================================
# Each stage reruns when the content of its inputs changes: scripts/stage.py keeps
# a hash of them beside the output. Outputs go to build/narooma_vnf, or to
# build/narooma_vnf_lanes3 for the three-lane trial synthesis (LANES=3).

LANES        ?= 2
RTL_FILELIST ?= rtl/files.f
OUTLINE      ?= flow/outline.tcl
BUILD        ?= build/narooma_vnf$(if $(filter-out 2,$(LANES)),_lanes$(LANES))
export FLOW_HOME ?= /opt/orfs/flow

SDC      := flow/constraints/narooma_vnf.sdc
STAGE    := python3 scripts/stage.py
OPENROAD := openroad -no_init -threads 8 -exit
FLOW_ENV := BUILD=$(BUILD) OUTLINE=$(OUTLINE) SDC=$(SDC) LANES=$(LANES)
COMMON   := flow/scripts/platform.tcl $(OUTLINE)

# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the whole list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(abspath $(BUILD))/orfs FLOW_VARIANT=base NUM_CORES=8 \
  LANES=$(LANES) RTL_FILELIST=$(RTL_FILELIST) DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/narooma_vnf/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/narooma_vnf/base

.PHONY: synth outline floorplan slices global-place place ci-flow check-floorplan utilization

synth:
	$(STAGE) --name 1_synth --output $(BUILD)/1_synth.v --filelists $(RTL_FILELIST) \
	  --inputs flow/config.mk scripts/synth_report.py --env LANES -- sh -c '\
	  $(ORFS) clean_synth >/dev/null && $(ORFS) synth && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v && \
	  python3 scripts/synth_report.py $(ORFS_REPORTS)/synth_stat.txt > $(BUILD)/1_synth.rpt'
	@cat $(BUILD)/1_synth.rpt

# Sizes the outline from the scan-swapped netlist. Run once at RTL freeze; the
# written file is committed and the outline stays fixed after that.
outline: synth
	$(FLOW_ENV) WRITE_OUTLINE=$(OUTLINE) $(OPENROAD) scripts/utilization.tcl

floorplan: synth
	$(STAGE) --name 2_floorplan --output $(BUILD)/2_floorplan.odb \
	  --inputs $(BUILD)/1_synth.v $(COMMON) flow/scripts/floorplan.tcl flow/scripts/scan.tcl \
	  flow/scripts/pins.tcl flow/scripts/macros.tcl scripts/measure.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/floorplan.tcl
	$(STAGE) --name 3_pdn --output $(BUILD)/3_pdn.odb \
	  --inputs $(BUILD)/2_floorplan.odb $(COMMON) flow/scripts/pdn.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/pdn.tcl

slices: floorplan
	$(STAGE) --name 4_slices --output $(BUILD)/4_slices.odb \
	  --inputs $(BUILD)/3_pdn.odb $(COMMON) flow/scripts/slices.tcl flow/scripts/slice_report.tcl \
	  flow/scripts/macros.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/slices.tcl

global-place: slices
	$(STAGE) --name 5_global_place --output $(BUILD)/5_global_place.odb \
	  --inputs $(BUILD)/4_slices.odb $(COMMON) $(SDC) flow/scripts/global_place.tcl flow/scripts/checks.tcl \
	  flow/scripts/pins.tcl flow/scripts/scan.tcl flow/scripts/slice_report.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/global_place.tcl

place: global-place
	$(STAGE) --name 6_place --output $(BUILD)/6_place.odb \
	  --inputs $(BUILD)/5_global_place.odb $(COMMON) $(SDC) flow/scripts/place.tcl flow/scripts/checks.tcl \
	  flow/scripts/slice_report.tcl scripts/measure.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/place.tcl

# Through global placement. The stage fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: global-place

# Holds the placed design (after detailed placement, or after global placement
# where that is the last stage run) to the floorplan and scan targets.
CHECK_DB ?= $(firstword $(wildcard $(BUILD)/6_place.odb) $(BUILD)/5_global_place.odb)
check-floorplan:
	DB=$(CHECK_DB) FLOORPLAN_DB=$(BUILD)/2_floorplan.odb $(FLOW_ENV) \
	  $(OPENROAD) scripts/check_floorplan.tcl

utilization:
	DB=$(CHECK_DB) $(FLOW_ENV) $(OPENROAD) scripts/utilization.tcl

# ==============================================================================
# TESTS AND SIGN-OFF
# ==============================================================================

SIGNOFF_CONFIG := signoff/narooma_vnf.toml

.PHONY: test model-test sram-model-test signoff-ci early-signoff layout-image

# The CI entry point: model tests, bench, coverage and mutants, the flow through
# global placement, the early sign-off on the placed database and the floorplan check.
test: model-test sram-model-test signoff-ci ci-flow early-signoff check-floorplan

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# The project's own fakeram models against the three properties the stacks rely on
sram-model-test:
	mkdir -p build/sram-model
	iverilog -g2012 -o build/sram-model/tb.vvp tb/fakeram_model_tb.sv sim/fakeram_256x128.v sim/fakeram_256x64.v
	vvp -n build/sram-model/tb.vvp | tee build/sram-model/tb.log
	grep -qx '1 passed, 0 failed' build/sram-model/tb.log

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

early-signoff: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DB) -j 8 --out build/signoff/early

# The committed picture of the placed block (doc/layout.png)
layout-image:
	DB=$(CHECK_DB) BOXES=$(BUILD)/instance_boxes.txt $(OPENROAD) scripts/instance_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_image.py $(BUILD)/instance_boxes.txt doc/layout.png \
	  $$(sed -n 's/^set notch_\(x\|y\) //p' $(OUTLINE) | head -2) $$(sed -n 's/^set die_\(width\|height\) //p' $(OUTLINE) | head -2)

# ==============================================================================
# OWN NETLIST CHECKS
# ==============================================================================
# Both write the netlist of the latest database (6_final.odb, else 6_place.odb)
# and simulate it in Icarus with the kit's cell models, read in place.

SCAN_SIM_DIR ?= $(BUILD)/scan_sim
XSIM_DIR     ?= $(BUILD)/xsim

.PHONY: scan-sim xsim own-checks

# Shift through all 16 chains against the order in scan_chains.txt
scan-sim:
	python3 scripts/scan_sim.py --build $(BUILD) --out $(SCAN_SIM_DIR)

# Four-state run through both resets: no control output unknown afterwards
xsim:
	python3 scripts/xsim.py --build $(BUILD) --out $(XSIM_DIR)

own-checks: scan-sim xsim
